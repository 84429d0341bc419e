# Slice clock insertion and clock groups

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

# Find the group root above a register clock pin
proc group_above {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clk_group_* [$driver getName]]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}
