# Slice flow settings

# Design
set design(file) designs/opa_slice.json
set design(vt) {LVT RVT SLVT}

# Timing
set timing(sdc) {flow/opa_slice.func.sdc}
set timing(clock_wire_layer) M5

# Synthesis
# ABC aims at the 943 ps period less 28 ps of uncertainty and about 70 ps of
# register overhead, with the 5% derate taken off and a tenth held back for
# placed wires.
set synth(abc_delay_ps) [expr {round((943 - 28 - 70) / 1.05 * 0.9)}]
set synth(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set synth(abc_driver) BUFx2_ASAP7_75t_L
set synth(abc_load_ff) 3.9
set synth(tie_high) {TIEHIx1_ASAP7_75t_L H}
set synth(tie_low) {TIELOx1_ASAP7_75t_L L}
set synth(scan_exclude_modules) {opa_sync}

# Floorplan
set floorplan(script) flow/slice/floorplan.tcl
set floorplan(pins_script) flow/slice/pins.tcl
set floorplan(site) asap7sc7p5t
set floorplan(utilization) 0.53
set floorplan(aspect) [expr {221.0 / 52.0}]
set floorplan(grid) {0.432 2.16}
set floorplan(core_margin) 0.54
set floorplan(macro_halo) {1.08 0.54}
set floorplan(macro_gap) 0.48
set floorplan(hold_room) {2.16 0.5}
set floorplan(pin_pitch) {0.144 0.096}
set floorplan(tap_cell) TAPCELL_ASAP7_75t_L
set floorplan(tap_distance) 25
set floorplan(tracks) $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Scan
set scan(swap) 1
set scan(enable_port) scan_en
set scan(band_height) 2.16

# Power grid
set pdn(script) flow/slice/pdn.tcl
set pdn(nets) {VDD VSS}
set pdn(rail_width) 0.018
set pdn(strap) {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}

# Placement
set place(density) 0.62
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set place(routing_layers) {M2 M5}
set place(clock_layers) {M4 M5}
set place(max_slvt_share) 0.32
set place(constant_ports) {scan_en scan_mode}
set place(setup_margin_ps) 0

# Spare cells
# Each cluster holds the kinds that the slice's logic uses most, with an
# AO22 for a 2:1 mux, since the kit has no mux cell. A change can spend
# about 5% of the period, 47 ps, on its detour to a cluster and back, and
# the weakest spare (NAND2x1, about 5.1 kohm at SS) drives 2 x 22 um of
# M2 to M5 in 44 ps. The centres are chosen to reach every site within
# 19 um, which leaves 3 um for legalization.
set spares(mix) {
  dff DFFHQNx1_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  inv INVx2_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  mux AO22x1_ASAP7_75t_L 1
  drv BUFx4f_ASAP7_75t_L 1
}
set spares(tie) TIELOx1_ASAP7_75t_L
set spares(reach_um) 22
set spares(aim_um) 19

# Clock tree
set cts(corners) {slow fast}
set cts(root_buffer) BUFx16f_ASAP7_75t_L
set cts(buffers) {BUFx12_ASAP7_75t_L}
set cts(options) {}
set cts(macro_clock_pin) clk
set cts(macro_lead_ps) 100
set cts(macro_buffer) BUFx12_ASAP7_75t_L
set cts(macro_buffer_offset) 3.0
set cts(tap_reach) 60
set cts(setup_margin_ps) 10
set cts(hold_margin_ps) 5
# The last hold repairs keep 5 ps: the routed wires came out a few ps faster
# than the global route's estimate (hold -5.3 ps at FF in the second routed
# run), and hold inside the slice reads 4 to 6 ps worse in flat timing.
set cts(last_hold_margin_ps) 5
set cts(early_gates) {u_halo.u_west_gate.u_icg u_halo.u_east_gate.u_icg}
set cts(early_gate_lead_ps) 35
set cts(hold_buffer_percent) 25
set cts(hold_cells) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing
# The vertical layers keep more of their tracks than the kit's 0.25: every
# wire between the north of the slice and its south-west logic passes the
# 21 um column beside the matrix SRAMs, which block M2 to M4 above them.
# At 0.25 that column overflowed vertically, and the router's detours over
# the SRAMs overflowed where they have no horizontal track at all.
set route(layer_adjustments) {M2 0.25 M3 0.15 M4 0.25 M5 0.15}
set route(congestion_iterations) 100
set route(end_iteration) 64
# Slew repair after global routing keeps 10% in hand: net1246 of the second
# routed run (58 loads beside the SRAM stack) came out 2.5 ps over the
# 320 ps limit at FF with no repair after the tree.
set route(slew_margin_pct) 10
set route(cap_margin_pct) 10
# Wide high-fanout nets get a second buffer at their far loads before the
# repair after global routing (design review S13): 48 loads or more, one of
# them 30 um or more from the driver. In the slice of commit ad1e42c that
# took in the access read multiplexer's select nets of 48 to 60 loads.
set route(split_min_fanout) 48
set route(split_reach_um) 30
set route(split_buffer) BUFx6f_ASAP7_75t_L

# Decap
# Decap goes only into bins of 5.4 um that the cells fill from a tenth to
# a half, beside logic that switches but clear of the dense logic's free
# sites.
set decap(cells) {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R}
set decap(bin_um) 5.4
set decap(min_density) 0.1
set decap(max_density) 0.5

# Repair on the routed database (stage 5_2_eco), with extracted parasitics
# at both corners
# Hold is repaired to 10 ps. The round's routing of every net moves hold
# (design review S12): on the routed slice of commit 2cf2d7b (proof build A)
# a round of commit 639f4d2 repaired to 5.0 ps and its routed wires gave
# 2.7 ps at FF, below release 1.1's 3.8 ps.
set eco(hold_margin_ps) 10
# Setup is repaired to no margin, as in release 1.0. The routed slice of
# release 1.1 meets setup with 11.9 ps to spare, but misses hold by 0.6 ps
# and the FF slew limit at 10 pins, so the stage repairs and routes every
# net again. With a 20 ps margin, two more setup repairs took the second
# routing elsewhere: hold -9.4 ps at a halo input and 7 FF slew misses,
# SIGNOFF FAIL in the whole run of commit 404a51e. With no margin the same
# routed database gave hold +4.8 ps and no slew miss, byte for byte the
# database of the stage-by-stage build that signed off (runs/release_1_1_build.rst).
set eco(setup_margin_ps) 0
set eco(slew_margin_pct) 5
# A round whose own routed wires still miss setup, hold or the electrical
# limits is repaired and routed again, for at most two rounds: the second
# routing moves hold by up to 14 ps and slew by up to 10 ps (design review
# S12). Each round takes about half an hour on eight threads.
set eco(rounds) 2
# Delay cells on paths with less setup slack than this take a smaller cell
# of their family while every path through them keeps the hold slack below
# (design review S29)
set eco(trim_setup_ps) 20
set eco(trim_hold_ps) 10

# Final layout
set final(fill_cells) {FILLER FILLERxp5}

# Views
set views(corners) {slow typical fast}
