# Top global routing

source flow/top/libraries.tcl
read_db $out/4_cts.odb
set ::clock_tree_built 1
source flow/top/timing_setup.tcl

set block [ord::get_db_block]
set corner $timing(report_corner)

# Report setup and hold at both corners
proc report_slack {stage} {
  global corner timing
  set values [list [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $timing(hold_corner) -max] \
    [sta::worst_slack -corner $timing(hold_corner) -min] [sta::worst_slack -corner $corner -min]]
  puts [format "grt: %s, setup WNS %.1f ps at %s, TNS %.1f ps, setup WNS %.1f ps at %s, hold WNS %.1f ps at %s and %.1f ps at %s" \
    $stage [lindex $values 0] $corner [lindex $values 1] [lindex $values 2] $timing(hold_corner) \
    [lindex $values 3] $timing(hold_corner) [lindex $values 4] $corner]
  return $values
}

# Route globally
# global_route stops on any overflow left after its congestion iterations.
set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]
set_global_routing_layer_adjustment [join $route(layers) -] $route(adjustment)
foreach {layer adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route(congestion_iterations) \
  -congestion_report_file $out/reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "after global routing"
report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $out/reports/5_grt_before_repair.txt

# Repair with global route parasitics
global_route -start_incremental
# Leave a wider slew margin than at placement: the broadcast nets to the
# slices came out of detailed routing up to 6% over the estimate.
repair_design -slew_margin $route(slew_margin_pct) -cap_margin $place(cap_margin_pct)
repair_timing -setup -setup_margin $route(setup_margin_ps) -repair_tns 100
repair_timing -hold -hold_margin $route(hold_margin_ps) -setup_margin $route(setup_margin_ps)
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
lassign [report_slack "after repair"] wns tns fast_wns hold slow_hold
report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $out/reports/5_grt_setup.txt
set record [open $out/reports/5_grt.txt w]
puts $record [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nfast_setup_wns_ps %.1f\nhold_wns_ps %.1f\nslow_hold_wns_ps %.1f" \
  $wns $tns $fast_wns $hold $slow_hold]
close $record

# Place decap, then fill the rows, ahead of detailed routing, so that the
# router sees both. The placer takes in the new decap cells only at its next
# legalization, and the filler would cover them without it.
insert_decap_cells $decap(cells) $decap(bin_um) $decap(min_density) $decap(max_density) $decap(fill_to)
detailed_placement
fill_rows $final(fill_cells)
global_connect
check_placement -verbose
report_spares 5_grt
report_design_area

write_db $out/5_grt.odb
puts "grt: wrote $out/5_grt.odb"
