# Top timing view and abstract

source flow/scripts/platform.tcl
source $::env(FLOW_CONFIG)
set corner $::env(HANDOFF_CORNER)
set view_dir $::env(HANDOFF_OUT)
set database $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
foreach path [list $database $spef $slice(views)/opa_slice_$corner.lib] {
  if {![file exists $path] || [file size $path] == 0} {
    error "handoff_views: $path is missing or empty"
  }
}
file mkdir $view_dir

# Read the corner's libraries
# The typical corner takes the kit's TT files and the slice's typical view.
suppress_message STA 1212
foreach path [kit_lib_files $design(vt) $corner {}] {
  read_liberty $path
}
read_liberty $slice(views)/opa_slice_$corner.lib

# Read the routed top and its parasitics
read_db $database
read_spef $spef
puts "handoff_views: read $database and $spef at the $corner corner"

# Read the functional constraints without any driving cell
# write_timing_model adds a port driver's delay to every arc of the view,
# and the level above times its own drivers. The tree is built, so the port
# budgets count from the mean register arrival on the routed tree.
set ::write_views 1
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
foreach path $timing(sdc) {
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $warnings] > 0} {
    error "handoff_views: [llength $warnings] warnings while reading $path:\n[join $warnings \n]"
  }
  puts "handoff_views: read $path"
}

# Report the corner's worst slacks
puts [format "handoff_views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Report the clock arrival at the top's own registers, from the clock port
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock_name [lsort [dict keys $latencies]] {
  set values {}
  dict for {pin scenes} [dict get $latencies $clock_name] {
    dict for {scene seconds} $scenes {
      lappend values [expr {$seconds * 1e12}]
    }
  }
  set values [lsort -real $values]
  puts [format "handoff_views: %s at %s, %d registers, arrival %.1f to %.1f ps, mean %.1f ps" $clock_name $corner \
    [llength $values] [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Write the model from the clock ports
# The clocks' source latency is zero, so that every arc counts from the port.
set_clock_latency -source 0 [all_clocks]
set lib_path $view_dir/$design(name)_$corner.lib
write_timing_model -library_name $design(name)_$corner -cell_name $design(name) $lib_path
puts "handoff_views: wrote $lib_path"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design(name).lef
  puts "handoff_views: wrote $view_dir/$design(name).lef"
}
