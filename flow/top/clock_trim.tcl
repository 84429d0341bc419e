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

# Delay the early slice pins toward the latest one, where they spread too far
# A sized buffer goes in ahead of the leaf, which keeps its size, since the
# slice's clock pin needs the largest leaf for its slew. It comes out again
# where even the smallest delay would overshoot.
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
# Note the arrival at every trunk leaf's and tap's input before any change
# The timer drops the extracted parasitics of a net whose pins change, and
# does not get them back (probe trimprobe in runs/clock_distribution.rst):
# once a buffer goes in ahead of a leaf, the trunk net that feeds the leaf,
# its sibling and their taps counts as no wire, and every arrival below it
# reads 5 to 10 ps early. The trim adds that lost delay back, measured as the
# fall of the arrival at the input that the trunk net now drives.
set entry_before [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match clk_trunk_leaf_* $name] || [string match clk_trunk_tap_* $name]) && ![string match *_trim* $name]} {
    dict set entry_before $name [clock_arrival_ps $name/A]
  }
}
proc lost_ps {name entry_pin} {
  global entry_before
  return [expr {[dict get $entry_before $name] - [clock_arrival_ps $entry_pin]}]
}

# The pin that a trunk leaf's input net drives now: the leaf's own input, or
# that of the buffer put in ahead of it
proc leaf_entry {inst} {
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [$driver getName] eq "[$inst getName]_trim"} {
    return [$driver getName]/A
  }
  return [$inst getName]/A
}

set trimmed 0
set arrivals [lmap leaf $leaves {clock_arrival_ps [lindex $leaf 1]}]
set latest [tcl::mathfunc::max {*}$arrivals]
if {$latest - [tcl::mathfunc::min {*}$arrivals] > $trunk(trim_spread_ps)} {
  foreach leaf $leaves arrival $arrivals {
    lassign $leaf inst pin
    if {$latest - $arrival <= $trunk(trim_spread_ps) / 2.0} {
      continue
    }
    set feed [[$inst findITerm A] getNet]
    set link [odb::dbInst_create $block [$db findMaster [lindex $trunk(trim_buffers) end]] [$inst getName]_trim]
    $link setLocation {*}[$inst getLocation]
    $link setPlacementStatus PLACED
    set link_net [odb::dbNet_create $block [$inst getName]_trim_net]
    $link_net setSigType CLOCK
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $link_net
    [$link findITerm Y] connect $link_net
    [$link findITerm A] connect $feed
    set loss [lost_ps [$inst getName] [$link getName]/A]
    trim_instance $link $trunk(trim_buffers) $pin [expr {$latest - $loss}]
    set loss [lost_ps [$inst getName] [$link getName]/A]
    puts [format "clock_trim: %s, %.1f ps of trunk wire delay lost to the timer and added back" [$inst getName] $loss]
    if {abs([clock_arrival_ps $pin] + $loss - $latest) < $latest - $arrival} {
      incr trimmed
      continue
    }
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $feed
    odb::dbInst_destroy $link
    odb::dbNet_destroy $link_net
  }
}
set timed [lmap leaf $leaves {clock_arrival_ps [lindex $leaf 1]}]
set arrivals {}
foreach leaf $leaves arrival $timed {
  set inst [lindex $leaf 0]
  lappend arrivals [expr {$arrival + [lost_ps [$inst getName] [leaf_entry $inst]]}]
}
set pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock_trim: slice pins %.1f to %.1f ps at %s with the lost trunk wire delay (%.1f to %.1f ps as timed)" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $scene \
  [tcl::mathfunc::min {*}$timed] [tcl::mathfunc::max {*}$timed]]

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
    set link [odb::dbInst_create $block [$db findMaster [lindex $trunk(trim_buffers) 0]] ${name}_trim_$attempt]
    $link setLocation {*}[$inst getLocation]
    $link setPlacementStatus PLACED
    set link_net [odb::dbNet_create $block ${name}_trim_${attempt}_net]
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
