# Placement repair and legalization

source flow/scripts/load.tcl
load_checkpoint 3_2_scan

set_routing_layers -signal [join $place(routing_layers) -] -clock [join $place(clock_layers) -]
set_dont_use $place(dont_use)

# Insert the spare clusters
insert_spares
estimate_parasitics -placement

# Buffer the ports, then repair slew, capacitance and fanout. The functional
# SDC holds the scan ports constant, and repair_design skips constant nets,
# which would leave every SE pin on one unbuffered net. Lift the case
# analysis for the repair and read the SDC again after it.
buffer_ports -inputs -outputs
foreach port $place(constant_ports) {
  unset_case_analysis [get_ports $port]
}
repair_design
read_constraints

# Repair setup at the slow corner
repair_timing -setup -setup_margin $place(setup_margin_ps)

# Lift the partial blockages that kept room during global placement, since
# the legalizer treats every blockage as hard
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize. No optimize_mirroring: the cells it flips change with the
# thread interleaving and with the length of HOME or of the clone's path,
# so a rebuild would not repeat (design review S14).
detailed_placement
check_placement -verbose
check_macros
report_spares 3_place

estimate_parasitics -placement
report_timing_summary 3_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/3_place_electrical.txt
puts "electrical: [expr {[file size $out/reports/3_place_electrical.txt] ? {violations, see reports/3_place_electrical.txt} : {no slew, capacitance or fanout violation}}]"
set slvt_share [report_cells 3_place]
puts [format "vt: SLVT share %.1f%% against at most %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $place(max_slvt_share)}]]
if {$slvt_share > $place(max_slvt_share)} {
  utl::error FLW 6 "SLVT cells exceed their share"
}
report_design_area
save_checkpoint 3_place
