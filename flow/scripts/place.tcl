# Placement repair and legalization

source flow/scripts/load.tcl
load_checkpoint 3_1_global_place

set_routing_layers -signal [join $place(routing_layers) -] -clock [join $place(clock_layers) -]
set_dont_use $place(dont_use)
estimate_parasitics -placement

# Buffer the ports, then repair slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design

# Repair setup at the slow corner
repair_timing -setup -setup_margin $place(setup_margin_ps)

# Lift the partial blockages that kept room during global placement, since
# the legalizer treats every blockage as hard
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

estimate_parasitics -placement
report_timing_summary 3_place
set slvt_share [report_cells 3_place]
puts [format "vt: SLVT share %.1f%% against at most %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $place(max_slvt_share)}]]
if {$slvt_share > $place(max_slvt_share)} {
  utl::error FLW 6 "SLVT cells exceed their share"
}
report_design_area
save_checkpoint 3_place
