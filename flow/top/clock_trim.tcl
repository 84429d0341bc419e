# Clock trim on the extracted wires

source flow/top/slice_clock.tcl

# Read the rising clock edge's arrival at a pin, in ps
# It is the mean of the early and the late arrival at the repair corner, as
# the balance stage and the clock check measure it, so that the derates do not
# move the slices' pins against the groups.
proc clock_arrival_ps {pin} {
  global scene
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] core_clk $scene] * 1e12}]
}

# Size an instance to whichever master brings a pin nearest a time
proc trim_instance {inst masters pin target} {
  global db
  set best [[$inst getMaster] getName]
  set best_error [expr {abs([clock_arrival_ps $pin] - $target)}]
  set original $best
  foreach master $masters {
    $inst swapMaster [$db findMaster $master]
    set error [expr {abs([clock_arrival_ps $pin] - $target)}]
    if {$error < $best_error - 0.5} {
      set best $master
      set best_error $error
    }
  }
  $inst swapMaster [$db findMaster $best]
  return [expr {$best ne $original}]
}

set db [ord::get_db]
set scene $timing(report_corner)
set inner [slice_insertion_ps $slice(lib,$scene)]

# Find the trunk leaves on the slice pins
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clk_trunk_leaf_* [$inst getName]] && ![string match *_trim* [$inst getName]]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $slice(master)} {
        lappend leaves [list $inst [$iterm getName]]
      }
    }
  }
}
if {[llength $leaves] != $trunk(slices)} {
  error "clock_trim: found [llength $leaves] trunk leaves on slice pins, expected $trunk(slices)"
}

# Find the buffer put in ahead of a trunk leaf, if any
proc leaf_link {inst} {
  global block
  set link [$block findInst [$inst getName]_trim]
  return [expr {$link eq "NULL" ? "" : $link}]
}

# The pin that a trunk leaf's input net drives: the leaf's own input, or
# that of the buffer ahead of it
proc leaf_entry {inst} {
  set link [leaf_link $inst]
  if {$link ne ""} {
    return [$link getName]/A
  }
  return [$inst getName]/A
}

# Note the arrival at every trunk leaf's and tap's input before any change
# The timer drops the extracted parasitics of a net whose pins change, and
# does not get them back (probe trimprobe in runs/clock_distribution.rst):
# once a buffer goes in ahead of a leaf, the trunk net that feeds the leaf,
# its sibling and their taps counts as no wire, and every arrival below it
# reads 5 to 10 ps early. The trim adds that lost delay back, measured as the
# fall of the arrival at the input that the trunk net now drives.
set entry_before [dict create]
foreach leaf $leaves {
  set inst [lindex $leaf 0]
  dict set entry_before [$inst getName] [clock_arrival_ps [leaf_entry $inst]]
}
foreach inst [$block getInsts] {
  if {[string match clk_trunk_tap_* [$inst getName]]} {
    dict set entry_before [$inst getName] [clock_arrival_ps [$inst getName]/A]
  }
}
proc lost_ps {name entry_pin} {
  global entry_before
  return [expr {[dict get $entry_before $name] - [clock_arrival_ps $entry_pin]}]
}

# Estimate each slice pin's arrival with the lost trunk wire delay
proc slice_pin_estimates {} {
  global leaves
  set arrivals {}
  foreach leaf $leaves {
    lassign $leaf inst pin
    lappend arrivals [expr {[clock_arrival_ps $pin] + [lost_ps [$inst getName] [leaf_entry $inst]]}]
  }
  return $arrivals
}

# Measure the slice pins on the extracted wires of this round
set arrivals [slice_pin_estimates]
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "clock_trim: round %d, slice pins %.1f to %.1f ps at %s, %.1f ps apart against the aim of %g ps" \
  $trim_round [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $scene $spread $trunk(trim_aim_ps)]

# Stop once a routed round meets the aim
set trim_met [expr {$trim_round > 1 && $spread <= $trunk(trim_aim_ps)}]
if {$trim_met} {
  puts "clock_trim: round $trim_round meets the aim on the routed wires, nothing more trimmed"
  return
}
if {$trim_round > $trunk(trim_rounds)} {
  if {$spread > $trunk(trim_target_ps)} {
    error [format "clock_trim: the slice pins stay %.1f ps apart after %d rounds, over the target of %g ps" \
      $spread $trunk(trim_rounds) $trunk(trim_target_ps)]
  }
  puts [format "clock_trim: warning: the slice pins stay %.1f ps apart after %d rounds, over the aim of %g ps and within the target of %g ps" \
    $spread $trunk(trim_rounds) $trunk(trim_aim_ps) $trunk(trim_target_ps)]
  set trim_met 1
  return
}

# Put a buffer in ahead of a trunk leaf, or take it out again
proc insert_link {inst master} {
  global block db
  set feed [[$inst findITerm A] getNet]
  set link [odb::dbInst_create $block [$db findMaster $master] [$inst getName]_trim]
  $link setLocation {*}[$inst getLocation]
  $link setPlacementStatus PLACED
  set link_net [odb::dbNet_create $block [$inst getName]_trim_net]
  $link_net setSigType CLOCK
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $link_net
  [$link findITerm Y] connect $link_net
  [$link findITerm A] connect $feed
  return $link
}
proc remove_link {inst link} {
  set feed [[$link findITerm A] getNet]
  set link_net [[$link findITerm Y] getNet]
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $link
  odb::dbNet_destroy $link_net
  [$inst findITerm A] connect $feed
}

# Time a leaf's slice pin as it is and with each choice ahead of it
# A buffer that an earlier round put in is sized, and bypassed for the
# choice of none, in place, so that its nets and their guides stay.
proc leaf_choices {inst pin arrival} {
  global db trunk
  set name [$inst getName]
  set link [leaf_link $inst]
  if {$link eq ""} {
    set choices [list [list none $arrival]]
    set link [insert_link $inst [lindex $trunk(leaf_trim_buffers) 0]]
    foreach master $trunk(leaf_trim_buffers) {
      $link swapMaster [$db findMaster $master]
      lappend choices [list $master [expr {[clock_arrival_ps $pin] + [lost_ps $name [$link getName]/A]}]]
    }
    remove_link $inst $link
    return $choices
  }

  set current [[$link getMaster] getName]
  set choices [list [list $current $arrival]]
  foreach master $trunk(leaf_trim_buffers) {
    if {$master ne $current} {
      $link swapMaster [$db findMaster $master]
      lappend choices [list $master [expr {[clock_arrival_ps $pin] + [lost_ps $name [$link getName]/A]}]]
    }
  }
  $link swapMaster [$db findMaster $current]
  set feed [[$link findITerm A] getNet]
  set link_net [[$link findITerm Y] getNet]
  [$link findITerm A] disconnect
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $feed
  lappend choices [list none [expr {[clock_arrival_ps $pin] + [lost_ps $name $name/A]}]]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $link_net
  [$link findITerm A] connect $feed
  return $choices
}

# Pick a choice for each leaf inside a window of arrivals
# A leaf stays as it is where that lies inside, and otherwise takes the
# choice nearest the window's middle. Returns the spread, the number of
# leaves that change and the picks, or nothing where a leaf has no choice
# inside.
proc pick_window {choices low high} {
  set middle [expr {($low + $high) / 2.0}]
  set picks {}
  set changes 0
  foreach options $choices {
    set pick ""
    foreach option $options {
      set time [lindex $option 1]
      if {$time < $low || $time > $high} {
        continue
      }
      if {$option eq [lindex $options 0]} {
        set pick $option
        break
      }
      if {$pick eq "" || abs($time - $middle) < abs([lindex $pick 1] - $middle)} {
        set pick $option
      }
    }
    if {$pick eq ""} {
      return {}
    }
    if {$pick ne [lindex $options 0]} {
      incr changes
    }
    lappend picks $pick
  }
  set times [lmap pick $picks {lindex $pick 1}]
  return [list [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $changes $picks]
}

# Choose the leaves' trim where the slice pins spread over the aim
# A sized buffer goes in ahead of an early leaf, which keeps its size, since
# the slice's clock pin needs the largest leaf for its slew. Even the fastest
# buffer adds 12 to 15 ps at SS, so a pin less early than that stays as it
# is, or the pins above it are delayed past it as well. Every trunk net whose
# pins change is routed afresh, so the fewest changes that bring the estimate
# within trunk(trim_goal_ps) win, and failing that the narrowest spread.
# The choices are timed before global routing turns incremental, so that
# only the nets of the chosen changes are routed again.
set trimmed 0
set choices {}
if {$spread > $trunk(trim_aim_ps)} {
  foreach leaf $leaves arrival $arrivals {
    lappend choices [leaf_choices {*}$leaf $arrival]
  }
  set times [lsort -real -unique [concat {*}[lmap options $choices {lmap option $options {lindex $option 1}}]]]
  set windows {}
  foreach low $times {
    foreach high $times {
      if {$high >= $low} {
        set window [pick_window $choices $low $high]
        if {$window ne ""} {
          lappend windows $window
        }
      }
    }
  }
  set meeting {}
  foreach window $windows {
    if {[lindex $window 0] <= $trunk(trim_goal_ps)} {
      lappend meeting $window
    }
  }
  if {[llength $meeting] > 0} {
    set best [lindex [lsort -integer -index 1 [lsort -real -index 0 $meeting]] 0]
  } else {
    set best [lindex [lsort -real -index 0 [lsort -integer -index 1 $windows]] 0]
  }
  puts [format "clock_trim: round %d, %d of %d leaves to change for an estimated spread of %.1f ps (goal %g ps)" \
    $trim_round [lindex $best 1] [llength $leaves] [lindex $best 0] $trunk(trim_goal_ps)]
}

# Take the fill out and turn global routing incremental
# The few short nets that the trim adds have no parasitics until the
# extraction after routing, and get guides this way.
remove_filler_cells
global_route -start_incremental

# Put in, size or take out the buffers ahead of the leaves
if {[llength $choices] > 0} {
  foreach leaf $leaves pick [lindex $best 2] options $choices {
    lassign $leaf inst pin
    set name [$inst getName]
    set current [lindex $options 0 0]
    set master [lindex $pick 0]
    if {$master eq $current} {
      continue
    }
    if {$current eq "none"} {
      set link [insert_link $inst $master]
      set change "$master put in ahead of it"
      set entry [$link getName]/A
    } elseif {$master eq "none"} {
      remove_link $inst [leaf_link $inst]
      set change "$current taken out ahead of it"
      set entry $name/A
    } else {
      [leaf_link $inst] swapMaster [$db findMaster $master]
      set change "$current ahead of it sized to $master"
      set entry [leaf_entry $inst]
    }
    incr trimmed
    puts [format "clock_trim: %s, %s, %.1f ps of trunk wire delay lost to the timer and added back" \
      $name $change [lost_ps $name $entry]]
  }
  set timed [lmap leaf $leaves {clock_arrival_ps [lindex $leaf 1]}]
  set arrivals [slice_pin_estimates]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "clock_trim: round %d, slice pins %.1f to %.1f ps at %s with the lost trunk wire delay, %.1f ps apart (%.1f to %.1f ps as timed)" \
    $trim_round [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $scene $spread \
    [tcl::mathfunc::min {*}$timed] [tcl::mathfunc::max {*}$timed]]
  if {$spread > $trunk(trim_target_ps)} {
    error [format "clock_trim: the closest trim leaves the slice pins %.1f ps apart, over the target of %g ps" \
      $spread $trunk(trim_target_ps)]
  } elseif {$spread > $trunk(trim_aim_ps)} {
    puts [format "clock_trim: warning: the closest trim leaves the slice pins %.1f ps apart, over the aim of %g ps" \
      $spread $trunk(trim_aim_ps)]
  }
}
set pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Size up each tree buffer below a group root whose registers see too much
# slew on the extracted wires. Its group's chain is sized afterwards, so the
# group's mean stays on the target.
proc sink_slews {} {
  set worst {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} {
        error "clock_trim: no $property at [get_full_name $pin]"
      }
      set slew [expr {max($slew, $value)}]
    }
    if {![dict exists $worst $net] || [dict get $worst $net] < $slew} {
      dict set worst $net $slew
    }
  }
  return $worst
}
set sized_up 0
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  dict for {net slew} [sink_slews] {
    if {$slew <= $trunk(sink_slew_ps)} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match clk_trunk_* [$driver getName]]} {
      continue
    }
    set master [[$driver getMaster] getName]
    set index [lsearch -exact $trunk(sink_buffers) $master]
    if {$index < 0} {
      puts [format "clock_trim: %s (%s) drives %.1f ps of slew and is no tree buffer" [$driver getName] $master $slew]
      continue
    }
    if {$index == [llength $trunk(sink_buffers)] - 1} {
      puts [format "clock_trim: %s drives %.1f ps of slew and is the largest buffer" [$driver getName] $slew]
      continue
    }
    set larger [lindex $trunk(sink_buffers) [expr {$index + 1}]]
    $driver swapMaster [$db findMaster $larger]
    puts [format "clock_trim: %s from %s to %s, %.1f ps of slew at its registers" [$driver getName] $master $larger $slew]
    incr changed
  }
  incr sized_up $changed
  if {$changed == 0} {
    break
  }
}
incr trimmed $sized_up
puts "clock_trim: $sized_up tree buffers sized up for their registers' slew"

# Size each group's chain toward the slices' mean register arrival, where it
# lies more than half a chain buffer off, plus the bias of the balance stage
# (cts(balance_bias_ps)). The tree below a group root does not
# change, so the group's mean moves with the arrival at the root's input.
set target [expr {$pin_mean + $inner + $cts(balance_bias_ps)}]
set sums {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} {
    continue
  }
  set group [group_above [sta::sta_to_db_pin $pin]]
  dict lappend sums $group [expr {[dict get $corners $scene] * 1e12}]
}
# Find the trunk tap above a group root
proc tap_above {inst} {
  while {1} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock_trim: no trunk tap above [$inst getName]"
    }
    if {[string match clk_trunk_tap_* [$driver getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clk_group_* $name] || [string match *_delay_* $name] || [string match *_trim_* $name]} {
    continue
  }
  set values [dict get $sums $name]
  set root_pin [[$inst findITerm A] getName]
  set below [expr {[tcl::mathop::+ {*}$values] / [llength $values] - [clock_arrival_ps $root_pin]}]
  # The delay that the timer lost on the trunk net above the group's tap
  set tap [tap_above $inst]
  set loss [lost_ps $tap $tap/A]
  set chain {}
  foreach candidate [$block getInsts] {
    if {[string match ${name}_delay_* [$candidate getName]] || [string match ${name}_trim_* [$candidate getName]]} {
      lappend chain $candidate
    }
  }
  set group_target [expr {$target + ([string match clk_group_gate_* $name] ? $cts(gate_bias_ps) : 0.0)}]
  set offset [expr {[clock_arrival_ps $root_pin] + $loss + $below - $group_target}]
  set attempts {}
  if {abs($offset) > $trunk(trim_step_ps) / 2.0} {
    set attempts {1 2 3}
  }
  foreach attempt $attempts {
    foreach link $chain {
      incr trimmed [trim_instance $link $trunk(trim_buffers) $root_pin [expr {$group_target - $below - $loss}]]
    }
    if {[clock_arrival_ps $root_pin] + $loss + $below - $group_target > -$trunk(trim_step_ps) / 2.0} {
      break
    }

    # Lengthen a chain that sizing alone leaves early
    # The net ahead of the root changes its pins, and its lost delay is added
    # to the group's as well.
    set root_before [clock_arrival_ps $root_pin]
    set feed [[$inst findITerm A] getNet]
    set link [odb::dbInst_create $block [$db findMaster [lindex $trunk(trim_buffers) 0]] ${name}_trim_${trim_round}_$attempt]
    $link setLocation {*}[$inst getLocation]
    $link setPlacementStatus PLACED
    set link_net [odb::dbNet_create $block ${name}_trim_${trim_round}_${attempt}_net]
    $link_net setSigType CLOCK
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $link_net
    [$link findITerm Y] connect $link_net
    [$link findITerm A] connect $feed
    set loss [expr {$loss + $root_before - [clock_arrival_ps [$link getName]/A]}]
    lappend chain $link
    incr trimmed
  }
  set offset [expr {[clock_arrival_ps $root_pin] + $loss + $below - $group_target}]
  puts [format "clock_trim: %s, %.1f ps off its target at %s, with %.1f ps of wire delay lost to the timer added back" \
    $name $offset $scene $loss]
  if {abs($offset) > $cts(balance_tolerance_ps)} {
    error "clock_trim: $name stays [format %.1f $offset] ps off the slices' mean, over $cts(balance_tolerance_ps) ps"
  }
}
puts "clock_trim: $trimmed clock buffers sized or added"
