# Abstract and timing view

# Read the SDC without any driving cell, because write_timing_model adds a
# port driver's delay to every arc of the view. Inputs are driven by the
# level above, which times its own drivers.
set ::write_views 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}

# A routed database is timed with its propagated tree and its extracted
# parasitics, which are read before the SDC so that the port budgets find
# their mean clock arrival on the routed tree
set stage $::env(FLOW_VIEW_STAGE)
set routed [expr {$stage eq "6_final"}]
if {$routed} {
  set ::clock_tree_built 1
}
source flow/scripts/load.tcl
read_db $out/$stage.odb
if {$routed} {
  read_spef $out/final.spef
}
read_constraints
if {!$routed} {
  estimate_parasitics -placement
}
puts "load: $out/$stage.odb at the $corner corner"

set view_dir $out/views
file mkdir $view_dir

# Report the corner's timing and tree, which the views carry to the top
if {$routed} {
  report_timing_summary views_$corner
  report_clock_tree views_$corner
}

# The model counts from the clock port, so the clock's source latency is zero
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $design(name)_$corner -cell_name $design(name) $view_dir/$design(name)_$corner.lib
puts "views: wrote $view_dir/$design(name)_$corner.lib from $stage"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design(name).lef
  puts "views: wrote $view_dir/$design(name).lef from $stage"
}
