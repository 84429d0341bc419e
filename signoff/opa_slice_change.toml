# opa_slice sign-off, metal-only change

include = "signoff/opa_slice.limits.toml"
# The change's copy of the RTL and bench, with its patch applied (make change-synth)
design = "build/opa_slice_change/design.json"

[files]
synth = "build/opa_slice_change/synth.v"
odb = "build/opa_slice_change/final.odb"
gds = "build/opa_slice_change/final.gds"

[[mode]]
name = "func"
sdc = ["flow/opa_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/opa_slice.shift.sdc"]

# SRAMs
# The kit ships only an empty stub of these two, so the project's models stand in.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# Port budgets
# Each budget is what the top may spend outside the slice, counted from the
# mean clock arrival at the slice's registers, so the slice keeps
# 943 - 28 - budget for its own part of the path.
#
# Halo links run from an output register of one slice across a channel of at
# most 12 um into an input register of its neighbour. With 620 ps out and
# 620 ps in, each slice keeps 295 ps for a register-to-pin or pin-to-register
# leg, and the top path holds 2 x 295 = 590 ps inside the slices, which
# leaves 943 - 28 - 590 = 325 ps for the channel wire, the clock skew between
# the two slices and the spread of their port registers about the mean
# (30 ps each way). The early figures split the hold delay of a link between
# its two ends: each halo output changes at least 20 ps after its slice's
# mean register clock (output -min of -20 ps), and each input holds from
# -20 ps, so a link holds against a neighbour clocked up to 40 ps sooner
# (20 ps from the output, no credit for the channel wire, 40 ps of offset).
# With the whole 40 ps taken at the inputs, the hold delay that filled it at
# FF ran about 3.4 times slower at SS and left the inputs' setup 20 ps short.
#
# Start, command fields, host requests and the reset come from distribution
# registers in the north strip, one for each pair of slices and placed over
# that pair; ready and the host answers go back to the access fabric and
# sequencer there. 450 ps covers clock-to-output, the buffered wire of one
# leg and the skew against the top's registers, and leaves the slice 465 ps
# for its input register or output path.
# The early arrival is what the top guarantees. Its clock distribution clocks
# no top register more than 20 ps before the latest slice's mean register
# clock at FF (a target of make check-clock-distribution, without derates).
# The clock paths that a top register and a slice register do not share run
# about 150 ps each at FF, and the 5% derates take another 15 ps off the two
# together. The earliest clock-to-output of the top's flops is 21.8 ps at FF
# (SDFHx1 in SLVT, 22.9 ps, less 5%). With no credit for the wire, an input
# changes no sooner than -20 - 15 + 21.8 = -13.2 ps against the slice's mean
# register clock, so the budget's early end is -13 ps. The slice's own hold
# delay then covers only what the top's launch does not.
#
# The drive-code stream leaves the south edge through a 6.48 um strip to
# pins with the specification's 380 ps output budget. A 500 ps budget here
# keeps the slice's part at 415 ps or less, which leaves the strip's buffer,
# wire and clock offset 943 - 28 - 380 - 415 = 120 ps.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [-0.013, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "acc_*"
modes = ["func"]
input_ns = [-0.013, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [-0.013, 0.450]

[[timing.port]]
name = "slice_index*"
modes = ["func"]
input_ns = [-0.013, 0.450]

[[timing.port]]
name = "halo_*_in_*"
modes = ["func"]
input_ns = [-0.020, 0.620]

[[timing.port]]
name = "halo_*_out_*"
modes = ["func"]
output_ns = [-0.020, 0.620]

[[timing.port]]
name = "drv_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into the chain after synthesis; scan_mode only forces the clock gates open"

# Against the level's own final database
# A metal-only change keeps every cell, filler and decap cell where it is.
[frozen]
start = "build/opa_slice/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "A metal-only change rewires spare cells and moves existing pins in the metal layers, and keeps every cell, filler and decap cell of the release's final database in its place."

# Nets that the change routed again, recorded with each run
[[goal]]
figure = "nets_rerouted"
