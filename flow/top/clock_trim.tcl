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
    trim_instance $link $trunk(trim_buffers) $pin $latest
    if {abs([clock_arrival_ps $pin] - $latest) < $latest - $arrival} {
      incr trimmed
      continue
    }
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $feed
    odb::dbInst_destroy $link
    odb::dbNet_destroy $link_net
  }
}
set arrivals [lmap leaf $leaves {clock_arrival_ps [lindex $leaf 1]}]
set pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock_trim: slice pins %.1f to %.1f ps at %s" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $scene]

# Size each group's chain toward the slices' mean register arrival, where it
# lies more than half a chain buffer off. The tree below a group root does not
# change, so the group's mean moves with the arrival at the root's input.
set target [expr {$pin_mean + $inner}]
set sums {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} {
    continue
  }
  set group [group_above [sta::sta_to_db_pin $pin]]
  dict lappend sums $group [expr {[dict get $corners $scene] * 1e12}]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clk_group_* $name] || [string match *_delay_* $name] || [string match *_trim_* $name]} {
    continue
  }
  set values [dict get $sums $name]
  set root_pin [[$inst findITerm A] getName]
  set below [expr {[tcl::mathop::+ {*}$values] / [llength $values] - [clock_arrival_ps $root_pin]}]
  set chain {}
  foreach candidate [$block getInsts] {
    if {[string match ${name}_delay_* [$candidate getName]] || [string match ${name}_trim_* [$candidate getName]]} {
      lappend chain $candidate
    }
  }
  set offset [expr {[clock_arrival_ps $root_pin] + $below - $target}]
  set attempts {}
  if {abs($offset) > $trunk(trim_step_ps) / 2.0} {
    set attempts {1 2 3}
  }
  foreach attempt $attempts {
    foreach link $chain {
      incr trimmed [trim_instance $link $trunk(trim_buffers) $root_pin [expr {$target - $below}]]
    }
    if {[clock_arrival_ps $root_pin] + $below - $target > -$trunk(trim_step_ps) / 2.0} {
      break
    }

    # Lengthen a chain that sizing alone leaves early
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
    lappend chain $link
    incr trimmed
  }
  set offset [expr {[clock_arrival_ps $root_pin] + $below - $target}]
  puts [format "clock_trim: %s, %.1f ps off the slices' mean register arrival at %s" $name $offset $scene]
  if {abs($offset) > $cts(balance_tolerance_ps)} {
    error "clock_trim: $name stays [format %.1f $offset] ps off the slices' mean, over $cts(balance_tolerance_ps) ps"
  }
}
puts "clock_trim: $trimmed clock buffers sized or added"
