# opa_top sign-off, metal-only change

include = "signoff/opa_top.limits.toml"
# The change's copy of the RTL and bench, with its patch applied (make change-synth)
design = "build/opa_top_change/design.json"

[files]
synth = "build/opa_top_change/synth.v"
odb = "build/opa_top_change/final.odb"
gds = "build/opa_top_change/final.gds"

[[mode]]
name = "func"
sdc = ["flow/opa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/opa_top.shift.sdc"]

# SRAMs inside the slices
# The kit ships only an empty stub of these two, so the project's models stand in.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# Hardened slice, placed eight times; its RTL stays in design.json
[[macro]]
name = "opa_slice"
lef = "build/opa_slice/views/opa_slice.lef"
gds = "build/opa_slice/final.gds"
lib = { slow = "build/opa_slice/views/opa_slice_slow.lib", typical = "build/opa_slice/views/opa_slice_typical.lib", fast = "build/opa_slice/views/opa_slice_fast.lib" }

# Core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-flop reset synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["shift"]
reason = "the reset synchronizer keeps its asynchronous flops out of the chains, so shift sees the same structure"

# Access bridge flags
[[crossing]]
scheme = "synchroniser"
from = ["u_access_bridge.request"]
reason = "request flag of the access bridge, held until the answer comes back"

[[crossing]]
scheme = "synchroniser"
from = ["u_access_bridge.ack"]
reason = "answer flag of the access bridge, held until the request drops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.hold_stage[1]"]
reason = "core reset status, watched by the host half so that it refuses accesses during a core reset"

# Access bridge data
[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.access_write", "u_ahb_slave.access_address", "u_ahb_slave.access_wdata"]
reason = "request fields, held by the host half while the request flag is high and taken once its synchronized copy rises"

[[crossing]]
scheme = "qualified"
from = ["u_access_fabric.response_rdata"]
reason = "read data, held by the access fabric while the answer flag is high and taken once its synchronized copy rises"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into the chains after synthesis; scan_mode only forces the clock gates open"

# AHB-Lite HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, which
# this slave treats alike, so it reads HTRANS[1] alone.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] separates SEQ from NONSEQ and BUSY from IDLE, which the slave treats alike"

# Each slice draws the power of its own routed workload run (24.0 mW, SRAMs
# included). It is stated here so that the top's drop analysis never takes a
# slice at its Liberty power alone, as it does when no slice run has judged
# the slice layout that the top was built with.
[power]
macro_mw.opa_slice = 24.0

# Against the level's own final database
# A metal-only change keeps every cell, filler and decap cell where it is.
[frozen]
start = "build/opa_top/final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "A metal-only change rewires spare cells and moves existing pins in the metal layers, and keeps every cell, filler and decap cell of the release's final database in its place. Its spare flops hang on the clock tree as sinks from the start, so the tree keeps its cells, places and sinks."

# Nets that the change routed again, recorded with each run
[[goal]]
figure = "nets_rerouted"
