# Slice clock insertion

# Read the slice's mean insertion delay at a corner from its Liberty view
proc slice_insertion_ps {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    foreach edge {rise fall} {
      set pattern [string map [list KIND $kind EDGE $edge] \
        {timing_type : KIND_clock_tree_path;.*?cell_EDGE\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
      if {![regexp $pattern $text -> value]} {
        error "slice_clock: $path has no ${kind}_clock_tree_path $edge arc"
      }
      lappend values $value
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / 4.0}]
}
