# Clock balance against the slices

source flow/top/slice_clock.tcl

# Measure each group's mean register arrival and the slices' mean, in ps
proc group_arrivals {scene} {
  global slice group_of cts
  set slice_names [::clock_arrival::macros]
  set pins {}
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set time [expr {[dict get $corners $scene] * 1e12}]
    if {[[[$pin instance] cell] name] in $slice_names} {
      lappend pins $time
    } else {
      set name [get_full_name $pin]
      if {![dict exists $group_of $name]} {
        dict set group_of $name [group_above [sta::sta_to_db_pin $pin]]
      }
      dict lappend times [dict get $group_of $name] $time
    }
  }
  set means {}
  dict for {group values} $times {
    dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set target [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [slice_insertion_ps $slice(lib,$scene)] + $cts(balance_bias_ps)}]
  return [list $target $means]
}

# Extra bias of a clock gate's group
proc gate_bias {name} {
  global cts
  return [expr {[string match clk_group_gate_* $name] ? $cts(gate_bias_ps) : 0.0}]
}

# Put a chain buffer in front of a group root
proc lengthen_chain {group_root} {
  global trunk
  set input [$group_root findITerm A]
  set feed [$input getNet]
  set box [$group_root getBBox]
  set count [llength [dict get $::chains [$group_root getName]]]
  set link [trunk_buffer [$group_root getName]_delay_$count $trunk(chain_buffer) [$box xMin] [$box yMin]]
  trunk_connect $link $input
  [$link findITerm A] connect $feed
  dict lappend ::chains [$group_root getName] $link
}

# Lengthen each group's delay chain until it meets the slices' mean, plus the
# bias that centres the groups at FF as well (cts(balance_bias_ps))
# The chains sit between the trunk leaves and the group roots, so the slices
# keep their own arrival. Each round adds one buffer to every group that is
# still more than half a buffer early.
set scene $timing(report_corner)
set group_of {}
set chains {}
foreach group_root $group_roots {
  dict set chains [$group_root getName] {}
}
set step 24.0
for {set round 0} {$round < $trunk(max_chain)} {incr round} {
  estimate_parasitics -placement
  lassign [group_arrivals $scene] target means
  set added 0
  foreach group_root $group_roots {
    set name [$group_root getName]
    if {![dict exists $means $name]} {
      error "clock_balance: no register below $name"
    }
    if {[dict get $means $name] < $target + [gate_bias $name] - $step / 2} {
      lengthen_chain $group_root
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}
if {$added > 0} {
  error "clock_balance: a chain reached $trunk(max_chain) buffers"
}

# Size each chain's last two buffers to the pair of sizes that comes nearest
# the group's target, which gives finer steps than the last buffer alone. A
# group whose chain is already at its slowest sizes and still early by less
# than half a chain buffer stays so; the repair stage's trim, which sizes
# every buffer of a chain and can add a small one, closes the rest.
set errors {}
foreach last $trunk(trim_buffers) {
  foreach second $trunk(trim_buffers) {
    foreach group_root $group_roots {
      set chain [dict get $chains [$group_root getName]]
      if {[llength $chain] > 0} {
        [lindex $chain end] swapMaster [$db findMaster $last]
      }
      if {[llength $chain] > 1} {
        [lindex $chain end-1] swapMaster [$db findMaster $second]
      }
    }
    estimate_parasitics -placement
    lassign [group_arrivals $scene] target means
    dict for {name mean} $means {
      dict set errors $name [list $last $second] [expr {abs($mean - $target - [gate_bias $name])}]
    }
  }
}
foreach group_root $group_roots {
  set name [$group_root getName]
  set chain [dict get $chains $name]
  set best {}
  dict for {pair error} [dict get $errors $name] {
    if {$best eq "" || $error < [dict get $errors $name $best]} {
      set best $pair
    }
  }
  if {[llength $chain] > 0} {
    [lindex $chain end] swapMaster [$db findMaster [lindex $best 0]]
  }
  if {[llength $chain] > 1} {
    [lindex $chain end-1] swapMaster [$db findMaster [lindex $best 1]]
  }
}
estimate_parasitics -placement
lassign [group_arrivals $scene] target means
foreach group_root $group_roots {
  set name [$group_root getName]
  set offset [expr {[dict get $means $name] - $target - [gate_bias $name]}]
  puts [format "clock_balance: %s, %d chain buffers, %.1f ps off the slices' mean register arrival plus %.1f ps at %s" \
    $name [llength [dict get $chains $name]] $offset [expr {$cts(balance_bias_ps) + [gate_bias $name]}] $scene]
  if {abs($offset) > $cts(balance_tolerance_ps)} {
    error "clock_balance: $name is [format %.1f $offset] ps off the slices' mean, over $cts(balance_tolerance_ps) ps"
  }
}
