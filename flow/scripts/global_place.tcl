# Global placement

source flow/scripts/load.tcl
load_checkpoint 2_floorplan
check_constrained
check_macros

set_routing_layers -signal [join $place(routing_layers) -] -clock [join $place(clock_layers) -]
set_dont_use $place(dont_use)

global_placement -timing_driven -routability_driven -density $place(density)

estimate_parasitics -placement
report_timing_summary 3_1_global_place
report_cells 3_1_global_place
save_checkpoint 3_1_global_place
