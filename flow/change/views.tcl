# Timing view and abstract of a changed slice
#
# A change in the slice reaches the block through the slice's views and GDS,
# which the top's stages and its change read from OPA_SLICE_VIEWS and
# OPA_SLICE_GDS. This writes the views of the changed slice from the change's
# routed database and extracted parasitics, one corner a session, as the
# slice's own view stage writes them from its final stage: several corners
# loaded in one session give the fast view the slow clock-to-output.

# Read the SDC without any driving cell, because write_timing_model adds a
# port driver's delay to every arc of the view. Inputs are driven by the
# level above, which times its own drivers.
set ::write_views 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}

# The database is routed, so its tree is propagated and the port budgets
# find their mean clock arrival on it once the parasitics are read
set ::clock_tree_built 1
source flow/scripts/load.tcl
foreach path [list $out/final.odb $out/final.spef] {
  if {![file exists $path] || [file size $path] == 0} {
    error "change views: $path is missing or empty; run make change LEVEL=opa_slice first"
  }
}
read_db $out/final.odb
read_spef $out/final.spef
read_constraints
puts "load: $out/final.odb at the $corner corner"

set view_dir $out/views
file mkdir $view_dir
report_timing_summary change_views_$corner
report_clock_tree change_views_$corner

# The model counts from the clock port, so the clock's source latency is zero
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $design(name)_$corner -cell_name $design(name) $view_dir/$design(name)_$corner.lib
puts "change views: wrote $view_dir/$design(name)_$corner.lib from $out/final.odb"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design(name).lef
  puts "change views: wrote $view_dir/$design(name).lef from $out/final.odb"
}
