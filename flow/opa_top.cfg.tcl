# Top flow settings

# Design
set design(name) opa_top
set design(rtl) {
  rtl/opa_clock_gate.sv
  rtl/opa_sync.sv
  rtl/opa_reset_sync.sv
  rtl/opa_ahb_slave.sv
  rtl/opa_access_bridge.sv
  rtl/opa_access_fabric.sv
  rtl/opa_cmd_port.sv
  rtl/opa_sequencer.sv
  rtl/opa_rx_stage.sv
  rtl/opa_top.sv
}
set design(vt) {LVT RVT SLVT}
set design(threads) 4

# Hardened slice
set slice(master) opa_slice
set slice(count) 8
set slice(prefix) u_slice_
set slice(views) [expr {[info exists ::env(OPA_SLICE_VIEWS)] ? $::env(OPA_SLICE_VIEWS) : "build/opa_slice/views"}]
set slice(lef) $slice(views)/opa_slice.lef
set slice(lib,slow) $slice(views)/opa_slice_slow.lib
set slice(lib,fast) $slice(views)/opa_slice_fast.lib
set slice(gds) [expr {[info exists ::env(OPA_SLICE_GDS)] ? $::env(OPA_SLICE_GDS) : "build/opa_slice/final.gds"}]

# Timing
set timing(sdc) {flow/opa_top.func.sdc}
set timing(corners) {slow fast}
set timing(report_corner) slow
set timing(hold_corner) fast
set timing(clock_period_ps) 943

# Synthesis
# SLVT stays out of mapping, so that only timing repair spends it.
set synth(vt) {LVT RVT}
set synth(abc_delay_ps) 800
set synth(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set synth(tie_high) {TIEHIx1_ASAP7_75t_L H}
set synth(tie_low) {TIELOx1_ASAP7_75t_L L}
set synth(scan_exclude_modules) {opa_sync opa_reset_sync}
set synth(copy_registers) {
  opa_top slice_reset_n
  opa_sequencer seq_start opa_sequencer seq_step opa_sequencer seq_base
  opa_access_fabric acc_req_write opa_access_fabric acc_req_addr opa_access_fabric acc_req_wdata
}

# Floorplan
set floorplan(site) asap7sc7p5t
set floorplan(row_height) 0.27
set floorplan(site_width) 0.054
set floorplan(track_pitch) 0.048
set floorplan(west_margin) 6.0
set floorplan(east_margin) 6.0
set floorplan(channel) 8.0
set floorplan(channel_max) 12.0
set floorplan(south_rows) 24
set floorplan(core_inset_rows) 1
set floorplan(north_strip) 27.0
set floorplan(revision_shift_pct) 6
set floorplan(revision) [expr {[info exists ::env(OPA_REVISION)] ? $::env(OPA_REVISION) : 1}]
set floorplan(slice_halo) 1.08
set floorplan(tap_cell) TAPCELL_ASAP7_75t_L
set floorplan(tap_distance) 25
set floorplan(tracks) $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Pins
set pins(north_layer) M5
set pins(south_layer) M5
set pins(receive_layer) M6
set pins(north_pitch) 0.576
set pins(receive_pitch) 0.128
set pins(receive_top_clearance) 1.0
set pins(south_edge_clearance) 2.0
set pins(strap_clearance) 0.048

# Power grid
set pdn(nets) {VDD VSS}
set pdn(rail_width) 0.018
set pdn(M5) {width 0.12 spacing 0.072 pitch 2.16 offset 1.5}
set pdn(M6) {width 0.288 spacing 0.096 pitch 10.8 offset 2.7}
set pdn(M7) {width 0.544 spacing 0.16 pitch 10.8 offset 5.4}
set pdn(pin_layer) M7
set pdn(M6_M7_cut_pitch) {0.34 0.08}
# Keep the core straps only 0.27 um off the slices' north and south edges.
# With the placement halo of 1.08 um the M5 straps began above the first
# row's VDD rail, which then drew its current along 30 um of rail from the
# channels (1.48% of VDD above slice 5).
set pdn(slice_halo_y) 0.27

# Scan
set scan(swap) 1
set scan(enable_port) scan_en
set scan(exclude) {*.first_stage* *.second_stage* u_core_reset_sync.*}
# Chains 0 to 7 run through the slices in the RTL; the top stitches its own two.
set scan(top_chains) {{index 8 clock core_clk} {index 9 clock hclk}}

# Receive stages
set receive(stages) {u_rx_stage_0 u_rx_stage_1}
set receive(fraction,u_rx_stage_0) [expr {1.0 / 3.0}]
set receive(fraction,u_rx_stage_1) [expr {2.0 / 3.0}]
set receive(utilization) 0.5

# Placement
set place(density) 0.55
set place(routing_layers) {M2 M7}
set place(clock_layers) {M4 M7}
set place(slew_margin_pct) 20
set place(cap_margin_pct) 10
set place(setup_margin_ps) 0
set place(max_slvt_share) 0.32

# Spare cells
# Clusters reach every site within 3 um of the top's own logic as placed
# when they go in. A detour from there runs 2 x 26 um on M4 to M7, the first
# leg driven by the original cell (taken as an x1 gate, 5.1 kohm at SS) and
# the second by the cluster's BUFx4f, in 47 ps, the slice's budget. Flops go
# only where a register lies within 10 um, and stand beside the nearest
# register, whose clock they take: at the cluster's centre, they hung on
# leaves up to 26 um away, and in the second revision of the release 1.1
# stage-by-stage build two of them on one leaf of 11 sinks read 33.4 ps of
# clock slew at SS against the 33 ps target. The gates stay at the centre.
set spares(mix) {
  dff DFFHQNx1_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 1
  nor2 NOR2x1_ASAP7_75t_L 1
  inv INVx2_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  mux AO22x1_ASAP7_75t_L 1
  drv BUFx4f_ASAP7_75t_L 1
}
set spares(tie) TIELOx1_ASAP7_75t_L
set spares(logic_margin_um) 3
set spares(reach_um) 26
set spares(aim_um) 22
set spares(flop_reach_um) 10
set spares(flop_beside) 1

# Decap, as in the slice, but no bin filled beyond 70%, so that the repair
# after routing finds room in the strips
set decap(cells) {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R}
set decap(bin_um) 5.4
set decap(min_density) 0.1
set decap(max_density) 0.5
set decap(fill_to) 0.7

# Clock trees
set cts(wire_layer) M5
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root_buffer) BUFx16f_ASAP7_75t_L
# No dummy loads: the builder put one at a branch point of the tree and the
# leaf beside it, 30 um from the leaf's registers, which gave 35.7 ps of slew at
# SS in the whole run of commit 740235f, over the 33 ps target. The stage then
# moves every leaf onto its registers (cts(leaf_move_um)).
set cts(args) {-sink_clustering_enable -dont_use_dummy_load}
set cts(leaf_move_um) 8
set cts(balance_tolerance_ps) 20
# The top's groups sit this far after the slices' mean register arrival at
# SS. The groups' buffer chains speed up more from SS to FF than the slices'
# trees: in the whole run of commit 740235f the groups were 0.5 ps after the
# slices' mean at SS and 10.7 ps before it at FF, where the earliest register
# came 22.3 ps before the latest slice's registers (target 20). At 8 ps the FF
# offset comes to about -6 ps and the SS offset stays within the 20 ps target.
set cts(balance_bias_ps) 8
# A clock gate's group sits this much later again: the receive stages' gated
# groups ran about 6 ps earlier at FF than the free groups for the same SS
# arrival (the second stage's registers 273.6 ps against about 283 ps, in the
# development run base_b of runs/clock_distribution.rst), and held the
# earliest register at FF at 21.0 ps, over the 20 ps target.
set cts(gate_bias_ps) 6

# Slice clock trunk
set trunk(slices) 8
# Run the trunk 40 rows above the slices' keep-out band, above the strip's
# cells, which gather along the slices' north edge
set trunk(row) 40
set trunk(root_buffer) BUFx16f_ASAP7_75t_L
set trunk(node_buffer) BUFx16f_ASAP7_75t_L
set trunk(leaf_buffer) BUFx16f_ASAP7_75t_L
set trunk(group_buffer) BUFx8_ASAP7_75t_L
set trunk(chain_buffer) BUFx4_ASAP7_75t_L
set trunk(trim_buffers) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set trunk(max_chain) 16
# Groups more than half this far from their target are trimmed after routing.
# At 16 the receive stages' gated groups stayed 5.3 ps early (base_d in
# runs/clock_distribution.rst), out of reach of the tree stage's sizing.
set trunk(trim_step_ps) 10
# The trim aims the slice pins 3 ps inside the clock check's 15 ps spread
# target, as measured on each round's routed and extracted wires, where the
# trim and the check have read within 0.4 ps of each other. Its estimate
# ahead of routing read 0.7 to 2.1 ps under the check (14.6 ps on another
# host for 12.5 ps), and 7.7 to 8.8 ps under the routed figure where a
# buffer went ahead of every leaf, since every trunk net whose pins change
# is routed afresh.
set trunk(trim_aim_ps) 12
# The clock check's target: once the rounds are spent, or where the closest
# choice of a round stays over the aim, the stage goes on within it with a
# warning and stops over it
set trunk(trim_target_ps) 15
# Each round routes the whole top again (45 to 50 minutes at 6 threads)
set trunk(trim_rounds) 2
# Within a round the trim changes as few leaves as bring its estimate to
# this, the aim less the same 3 ps
set trunk(trim_goal_ps) 9
# Buffers put in ahead of an early slice leaf, from 13 to 26 ps at SS in
# steps of at most 4 ps
set trunk(leaf_trim_buffers) {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# A tree buffer below a group root whose sinks see more slew than this on the
# extracted wires is sized up one step, up to three times, in the repair
# stage. The clock check's target is 33 ps at SS (doc/floorplan.rst, Clock
# trees); the CTS leaves reached 35.7 ps in the whole run of commit 740235f.
set trunk(sink_slew_ps) 29
set trunk(sink_buffers) {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Repair after the trees
set cts(setup_margin_ps) 10
set cts(hold_margin_ps) 15

# Routing
set route(layers) {M2 M7}
# Clock nets between buffers (the slices' trunk, the groups' delay chains and
# the trees above their leaves) route on M6 and M7; nets that reach a
# register's clock pin keep the signal layers. The trunk runs east to west
# along the north strip, where M4 carries the strip's local wiring: on M4 to
# M7, global routing gave the west half of the trunk guides that step
# between M4, M5 and M6, and the routed west repeater net hopped between M3,
# M4 and M5 in 60 segments against 7 on the east, so that its wire delay
# was 22.2 ps at SS against 13.6 ps over the same 63 um and slices 2 and 3
# became the latest pins. On M6 and M7 both halves get guides on M6 of the
# same shape.
set route(clock_layers) {M6 M7}
set route(adjustment) 0.25
# Layers whose adjustment differs from route(adjustment), by revision
# The second revision's north strip has 17.0 um of rows where the base has
# 33.2 um, for the same traffic: the middle receive leg, the slices' read data
# to the access fabric and the distribution copies' inputs. With the kit's
# 0.25 on every layer its global routing needed 27 to 37 congestion
# iterations in development runs, and the detours cost up to 43 ps of setup
# at SS and 34 ps of hold at FF after repair. M4 to M7 lie above the cells'
# pins, so the revision gives the router more of their tracks: with these
# values it converged after 8 iterations (runs/second_revision_routing.rst).
# The base revision keeps 0.25 on every layer.
set route(layer_adjustments) {}
if {$floorplan(revision) == 2} {
  set route(layer_adjustments) {M4 0.15 M5 0.15 M6 0.10 M7 0.10}
}
set route(congestion_iterations) 50
set route(setup_margin_ps) 10
set route(hold_margin_ps) 10
set route(slew_margin_pct) 35
set route(end_iteration) 64

# Fill, every row in the flavour of its cells
set final(fill_cells) {}
foreach tag {L R SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend final(fill_cells) ${cell}_ASAP7_75t_$tag
  }
}
