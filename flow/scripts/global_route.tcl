# Global route

source $::env(FLOW_CONFIG)
set stage_corners $cts(corners)
set ::clock_tree_built 1
source flow/scripts/load.tcl
load_checkpoint 4_cts

set_routing_layers -signal [join $place(routing_layers) -] -clock [join $place(clock_layers) -]

# Keep the top routing layer off the SRAMs' pin columns
# The pins are 36 nm deep on the layer below. A via dropped onto one from
# above puts its enclosure into the SRAM's obstruction, which gave one short
# in the matrix SRAMs' column in each routed run, so the pins are reached
# from outside the SRAM only.
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer [lindex $place(routing_layers) end]]
set half_width [expr {[$top_layer getWidth] / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set column {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$column eq {}} {
      set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $column x0 y0 x1 y1
      set column [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  lassign $column x0 y0 x1 y1
  odb::dbObstruction_create $block $top_layer $x0 $y0 [expr {$x1 + $half_width}] $y1
  puts [format "route: %s kept off %s's pin column (%.3f %.3f) to (%.3f %.3f) um" [$top_layer getName] [$inst getName] \
    [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {($x1 + $half_width) / 1000.0}] [expr {$y1 / 1000.0}]]
}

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
repair_design -slew_margin $route(slew_margin_pct) -cap_margin $route(cap_margin_pct)
repair_timing -setup -setup_margin $cts(setup_margin_ps) -skip_buffer_removal
repair_timing -hold -hold_margin $cts(last_hold_margin_ps) -max_buffer_percent $cts(hold_buffer_percent)
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_1_global_route_incremental_congestion.rpt

# Place decap ahead of detailed routing
insert_decap_cells $decap(cells) $decap(bin_um) $decap(min_density) $decap(max_density)
check_placement -verbose
report_spares 5_1_global_route

estimate_parasitics -global_routing
report_timing_summary 5_1_global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_1_global_route_electrical.txt
save_checkpoint 5_1_global_route
