# Timing repair after the clock tree

source $::env(FLOW_CONFIG)
set stage_corners $cts(corners)
set ::clock_tree_built 1
source flow/scripts/load.tcl
load_checkpoint 4_1_cts

set_routing_layers -signal [join $place(routing_layers) -] -clock [join $place(clock_layers) -]
set_dont_use $place(dont_use)
estimate_parasitics -placement

# Repair setup, then hold, at both corners. The kit's delay cells are
# freed for hold, since they give two to four times a buffer's delay in
# the same area. The SI checks have an arc without a condition, so the
# shift paths are repaired under the functional case analysis too.
repair_timing -setup -setup_margin $cts(setup_margin_ps) -repair_tns 100
unset_dont_use $cts(hold_cells)
repair_timing -hold -hold_margin $cts(hold_margin_ps) -max_buffer_percent $cts(hold_buffer_percent)
set_dont_use $cts(hold_cells)

# Finish hold with plain buffers and a small margin. The halo inputs'
# window between the -20 ps early and the 620 ps late arrival is too
# narrow for a second delay cell at the slow corner.
repair_timing -hold -hold_margin $cts(last_hold_margin_ps) -max_buffer_percent $cts(hold_buffer_percent)

# Legalize, then repair once more on the legal placement, where the hold
# buffers' wires are known
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts(setup_margin_ps) -skip_buffer_removal
repair_timing -hold -hold_margin $cts(last_hold_margin_ps) -max_buffer_percent $cts(hold_buffer_percent)
# No optimize_mirroring, as at placement (design review S14)
detailed_placement
check_placement -verbose
check_macros
report_spares 4_cts

estimate_parasitics -placement
report_clock_tree 4_cts
report_timing_summary 4_cts
report_cells 4_cts
report_design_area
save_checkpoint 4_cts
