# Trim delay cells that hold more than they need
#
# The hold repairs before routing put a BUFx2 and a HB4xp67 delay cell on
# each early halo input. On the extracted wires of the routed slice those
# inputs had 28 to 36 ps of hold slack at FF, and the HB4xp67 (127 ps at SS)
# left them the slice's worst setup paths (design review S29). Each delay
# cell whose output lies on a path with less setup slack than setup_ps takes
# the next smaller cell of its family, as long as every path through it keeps
# hold_ps of hold slack; a smaller cell fits in the larger one's place.
# Cells are taken in the order of their names, so that the result repeats.
# Returns the number of cells trimmed.
proc trim_hold_cells {setup_ps hold_ps} {
  set family {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
  set trimmed 0
  # Take the cells by name: a list of the instances themselves would sort by
  # their handles, which carry memory addresses
  set by_name [dict create]
  foreach inst [get_cells *] {
    dict set by_name [get_full_name $inst] $inst
  }
  foreach name [lsort [dict keys $by_name]] {
    set inst [dict get $by_name $name]
    set master [get_property $inst ref_name]
    if {![regexp {^(HB[1-4]xp67)_(ASAP7_75t_[A-Z]+)$} $master -> kind suffix]} {
      continue
    }
    set pin [get_pins -of_objects $inst -filter "direction == output"]
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup >= $setup_ps} {
      continue
    }
    set kept $master
    foreach smaller [lrange $family [expr {[lsearch $family $kind] + 1}] end] {
      replace_cell $inst ${smaller}_$suffix
      if {[get_property $pin slack_min] < $hold_ps} {
        replace_cell $inst $kept
        break
      }
      set kept ${smaller}_$suffix
    }
    if {$kept ne $master} {
      incr trimmed
      puts [format "trim: %s %s to %s, setup %.1f to %.1f ps, hold %.1f ps" [get_name $inst] $master $kept \
        $setup [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  return $trimmed
}
