# Top placement

source flow/top/libraries.tcl
read_db $out/2_floorplan.odb
source flow/top/timing_setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check that every endpoint is constrained
if {![check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
  error "place: check_setup found unconstrained endpoints, unclocked registers or loops"
}

# Fence the receive stages
source flow/top/rx_stages.tcl

# Place globally
set_routing_layers -signal [join $place(routing_layers) -] -clock [join $place(clock_layers) -]
global_placement -density $place(density) -timing_driven -skip_io

# Put the distribution copies over their slices
source flow/top/north_copies.tcl

# Stitch the top's scan chains
source flow/top/scan_stitch.tcl

estimate_parasitics -placement
set corner $timing(report_corner)
puts [format "place: after global placement, %s corner setup WNS %.1f ps, TNS %.1f ps" $corner \
  [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max]]

# Buffer the ports and split the tie cells
buffer_ports -inputs -outputs
foreach tie [list $synth(tie_high) $synth(tie_low)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}

# Repair slew, capacitance and fanout
# The margins make repair meet the limits as the reports measure them; without
# them it leaves the broadcast nets to all eight slices about 30 ps over.
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin_pct) -cap_margin $place(cap_margin_pct)

# Insert the spare clusters
# They go in once the repeaters stand legalized, since the clusters cover
# the sites beside the top's logic. A revision that names the base's
# clusters places the same ones in its own rows.
detailed_placement
insert_spares [expr {[info exists ::env(OPA_SPARE_CENTRES)] ? $::env(OPA_SPARE_CENTRES) : ""}]

# Repair setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin_ps)

# Legalize. No optimize_mirroring: the cells it flips change with the
# thread interleaving and with the length of HOME or of the clone's path,
# so a rebuild would not repeat (design review S14).
detailed_placement
check_placement -verbose
report_spares 3_place

# Report the slow corner
estimate_parasitics -placement
set wns [sta::worst_slack -corner $corner -max]
set tns [sta::total_negative_slack -corner $corner -max]
set hold [sta::worst_slack -corner $timing(hold_corner) -min]
puts [format "place: after detailed placement, %s corner setup WNS %.1f ps, TNS %.1f ps, %s corner hold WNS %.1f ps before the clock tree" \
  $corner $wns $tns $timing(hold_corner) $hold]
report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/reports/3_place_setup.txt
report_checks -path_delay max -corner $corner -fields {slew cap fanout} -digits 1
report_design_area

# Count the placed cells and the SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {double($slvt) / $cells}]
puts [format "place: %d placed cells besides taps and slices, %d SLVT (%.1f%%, at most %.0f%%)" \
  $cells $slvt [expr {100 * $share}] [expr {100 * $place(max_slvt_share)}]]
set record [open $out/reports/3_place.txt w]
puts $record "cells $cells\nslvt $slvt\nsetup_wns_ps [format %.1f $wns]\nsetup_tns_ps [format %.1f $tns]\nhold_wns_ps [format %.1f $hold]"
close $record
if {$share > $place(max_slvt_share)} {
  error "place: SLVT cells exceed their share"
}
write_db $out/3_place.odb
puts "place: wrote $out/3_place.odb"

# Report the receive legs
source flow/top/rx_report.tcl
