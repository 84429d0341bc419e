# Global route

source $::env(FLOW_CONFIG)
set stage_corners $cts(corners)
set ::clock_tree_built 1
source flow/scripts/load.tcl
load_checkpoint 4_cts

set_routing_layers -signal [join $place(routing_layers) -] -clock [join $place(clock_layers) -]
foreach {layer adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Stop on any overflow: detailed routing does not start from a congested guide
global_route \
  -congestion_iterations $route(congestion_iterations) \
  -congestion_report_file $out/reports/5_1_global_route_congestion.rpt \
  -verbose

# Repair on the routed wires' parasitics at both corners, then route the
# changed nets again
estimate_parasitics -global_routing
report_timing_summary 5_1_global_route_before_repair
set_dont_use $place(dont_use)
global_route -start_incremental
repair_timing -setup -setup_margin $cts(setup_margin_ps) -skip_buffer_removal
repair_timing -hold -hold_margin $cts(last_hold_margin_ps) -max_buffer_percent $cts(hold_buffer_percent)
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_1_global_route_incremental_congestion.rpt

estimate_parasitics -global_routing
report_timing_summary 5_1_global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_1_global_route_electrical.txt
save_checkpoint 5_1_global_route
