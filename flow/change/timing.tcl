# Change timing and repair plan

package require json
package require json::write
set change_db $::env(CHANGE_TIMING_DB)
set label $::env(CHANGE_LABEL)
source flow/change/load.tcl

# Read the constraints as the level's final stage does
if {$level eq "opa_slice"} {
  read_constraints
} else {
  set ::clock_tree_built 1
  source flow/top/timing_setup.tcl
}

# Extract the routed wires and read them at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $change(rc_rules)
write_spef_repeatable $out/$label.spef
foreach corner $change(corners) {
  read_spef -corner $corner $out/$label.spef
}
puts "timing: extracted $label, wrote $out/$label.spef"

# Time the whole level at both corners
set figures [dict create \
  setup_slow_ps [sta::worst_slack -corner $change(slow) -max] \
  setup_fast_ps [sta::worst_slack -corner $change(fast) -max] \
  hold_fast_ps [sta::worst_slack -corner $change(fast) -min] \
  hold_slow_ps [sta::worst_slack -corner $change(slow) -min] \
  setup_tns_slow_ps [sta::total_negative_slack -corner $change(slow) -max] \
  slew_violators [sta::max_slew_violation_count] \
  capacitance_violators [sta::max_capacitance_violation_count]]
puts [format "timing: %s, setup WNS %.1f ps at %s and %.1f ps at %s, TNS %.1f ps, hold WNS %.1f ps at %s and %.1f ps at %s, %d slew and %d capacitance violators" \
  $label [dict get $figures setup_slow_ps] $change(slow) [dict get $figures setup_fast_ps] $change(fast) \
  [dict get $figures setup_tns_slow_ps] [dict get $figures hold_fast_ps] $change(fast) \
  [dict get $figures hold_slow_ps] $change(slow) [dict get $figures slew_violators] [dict get $figures capacitance_violators]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${label}_electrical.txt

# Read the changed nets
set changed_names {}
if {[file exists $out/changed_nets.txt]} {
  set channel [open $out/changed_nets.txt]
  set changed_names [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
}

# Key the timer's nets by their database names
# The timer drops the escapes of bracketed names, so that
# u_mac.lane\[0\].partial\[0\] would not be found by its own name.
set timer_nets [dict create]
foreach net [get_nets *] {
  dict set timer_nets [[sta::sta_to_db_net $net] getName] $net
}

# Time every path through a changed net
# Each path group gives its worst paths up to ten endpoints, so that every
# register that a changed net reaches can be repaired on its own. The
# searches warn at every call that core_clk and hclk share no period, which
# they need not, since the two are asynchronous.
suppress_message STA 1010
set net_slacks [dict create]
set hold_misses [dict create]
set setup_misses [dict create]
set paths_report [open $out/reports/${label}_changed_paths.txt w]
file delete $out/reports/${label}_changed_setup.txt $out/reports/${label}_changed_hold.txt
foreach name $changed_names {
  if {[string match spare_c*_lo $name]} {
    continue
  }
  if {![dict exists $timer_nets $name]} {
    if {$label eq "base"} {
      continue
    }
    error "timing: changed net $name is not in the timer"
  }
  set net [dict get $timer_nets $name]
  set slacks {}
  foreach {check side corner} [list setup max $change(slow) setup max $change(fast) hold min $change(fast) hold min $change(slow)] {
    set worst ""
    foreach path [find_timing_paths -through $net -path_delay $side -corner $corner -group_path_count 10 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set endpoint [get_property $path endpoint]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0 && $check eq "hold"} {
        dict lappend hold_misses [get_full_name $endpoint] [list $slack $endpoint]
      }
      if {$slack < 0 && $check eq "setup"} {
        dict set setup_misses $name [expr {[dict exists $setup_misses $name] ? min($slack, [dict get $setup_misses $name]) : $slack}]
      }
    }
    lappend slacks $worst
  }
  if {[join $slacks ""] eq ""} {
    puts $paths_report "$name no timed path"
    continue
  }
  dict set net_slacks $name $slacks
  set shown [lmap slack $slacks {expr {$slack eq "" ? "-" : [format %.1f $slack]}}]
  puts $paths_report [format "%s setup_%s_ps %s setup_%s_ps %s hold_%s_ps %s hold_%s_ps %s" $name \
    $change(slow) [lindex $shown 0] $change(fast) [lindex $shown 1] $change(fast) [lindex $shown 2] $change(slow) [lindex $shown 3]]
  report_checks -through $net -path_delay max -corner $change(slow) -format full_clock_expanded -digits 1 >> $out/reports/${label}_changed_setup.txt
  report_checks -through $net -path_delay min -corner $change(fast) -format full_clock_expanded -digits 1 >> $out/reports/${label}_changed_hold.txt
}
close $paths_report

# Worst slack over the changed paths
set changed_worst [dict create]
foreach key {setup_slow_ps setup_fast_ps hold_fast_ps hold_slow_ps} index {0 1 2 3} {
  set values {}
  dict for {name slacks} $net_slacks {
    if {[lindex $slacks $index] ne ""} {
      lappend values [lindex $slacks $index]
    }
  }
  if {[llength $values] > 0} {
    dict set changed_worst $key [tcl::mathfunc::min {*}$values]
    puts [format "timing: %s, changed paths %s %.1f ps over %d nets" $label [string map {_ps ""} $key] \
      [dict get $changed_worst $key] [llength $values]]
  }
}

# Record the figures
set channel [open $out/reports/${label}_timing.txt w]
dict for {key value} $figures {
  puts $channel "$key [expr {[string match *_ps $key] ? [format %.1f $value] : $value}]"
}
dict for {key value} $changed_worst {
  puts $channel "changed_$key [format %.1f $value]"
}
close $channel
if {$label eq "base"} {
  exit 0
}

# Judge the change against its base
# The changed paths must meet setup and hold at both corners, and the level
# as a whole may miss only where its base missed, and by no more.
set base [dict create]
if {[file exists $out/reports/base_timing.txt]} {
  set channel [open $out/reports/base_timing.txt]
  foreach line [split [string trim [read $channel]] \n] {
    dict set base {*}$line
  }
  close $channel
}
set misses {}
dict for {key value} $changed_worst {
  if {$value < 0} {
    lappend misses [format "changed paths miss %s by %.1f ps" [string map {_ps ""} $key] [expr {-$value}]]
  }
}
foreach key {setup_slow_ps setup_fast_ps hold_fast_ps hold_slow_ps} {
  set value [dict get $figures $key]
  set floor [expr {[dict exists $base $key] ? min(0.0, [dict get $base $key]) : 0.0}]
  if {$value < $floor} {
    lappend misses [format "%s is %.1f ps, base %s" [string map {_ps ""} $key] $value \
      [expr {[dict exists $base $key] ? [dict get $base $key] : "not timed"}]]
  }
}
foreach key {slew_violators capacitance_violators} {
  set floor [expr {[dict exists $base $key] ? [dict get $base $key] : 0}]
  if {[dict get $figures $key] > $floor} {
    lappend misses "[dict get $figures $key] [string map {_ " "} $key], base $floor"
  }
}
set verdict [open $out/reports/verdict.txt w]
if {[llength $misses] == 0} {
  puts $verdict "closed"
  close $verdict
  puts "timing: closed in metal, every changed path meets setup and hold at $change(slow) and $change(fast)"
  exit 0
}
foreach miss $misses {
  puts "timing: $miss"
}

# Plan a repair with the reserve spares that are still tied
proc spare_is_free {inst} {
  regexp {^spare_c(\d+)_} [$inst getName] -> cluster
  set tie_net [[ord::get_db_block] findNet spare_c${cluster}_lo]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {([$iterm isInputSignal] && [$iterm getNet] ne $tie_net) || ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL")} {
      return 0
    }
  }
  return 1
}
set channel [open $::env(CHANGE)]
set description [json::json2dict [read $channel]]
close $channel
set reserve {}
if {[dict exists $description reserve]} {
  foreach name [dict get $description reserve] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "timing: reserve spare $name is not in the database"
    }
    if {[spare_is_free $inst]} {
      lappend reserve $inst
    }
  }
}

# Take the free reserve spare of the first kind in the list that lies nearest
proc take_spare {kinds x y} {
  global reserve
  foreach kind $kinds {
    set best ""
    foreach inst $reserve {
      if {![string match "spare_c*_${kind}_*" [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $inst $distance]
      }
    }
    if {$best ne ""} {
      set inst [lindex $best 0]
      set reserve [lsearch -all -inline -not -exact $reserve $inst]
      return [list $inst $kind]
    }
  }
  return ""
}

# Plan a buffer for each miss
# A hold miss gets a reserve buffer in front of its endpoint. A setup miss
# gets a strong reserve buffer after the driver of the changed net that
# misses most, and that buffer takes over every load of the net.
set round $::env(CHANGE_ROUND)
set tag [file rootname [file tail $::env(CHANGE)]]
set repair_spares {}
set moves {}
set new_nets {}
set shortfalls {}
set index 0
dict for {endpoint misses} $hold_misses {
  set slack [tcl::mathfunc::min {*}[lmap miss $misses {lindex $miss 0}]]
  set iterm [sta::sta_to_db_pin [lindex $misses 0 1]]
  if {$iterm eq "NULL"} {
    lappend shortfalls "hold at $endpoint, which is a port"
    continue
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set taken [take_spare {buf drv} $x $y]
  if {$taken eq ""} {
    lappend shortfalls [format "hold at %s, %.1f ps" $endpoint $slack]
    continue
  }
  lassign $taken spare kind
  set net_name [[$iterm getNet] getName]
  set new_net ${tag}_hold_${round}_[incr index]
  lappend new_nets $new_net
  lappend repair_spares [dict create instance [$spare getName] kind $kind pins [dict create A $net_name Y $new_net]]
  lappend moves [dict create instance [$inst getName] pin [[$iterm getMTerm] getName] from $net_name to $new_net]
  puts [format "timing: plan %s before %s for %.1f ps of hold" [$spare getName] $endpoint $slack]
}
if {[dict size $setup_misses] > 0} {
  set name [lindex [lsort -stride 2 -index 1 -real $setup_misses] 0]
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    lappend shortfalls "setup on $name, which a port drives"
  } else {
    lassign [[$driver getInst] getLocation] x y
    set taken [take_spare {drv buf} $x $y]
    if {$taken eq ""} {
      lappend shortfalls [format "setup on %s, %.1f ps" $name [dict get $setup_misses $name]]
    } else {
      lassign $taken spare kind
      set new_net ${tag}_drive_${round}
      lappend new_nets $new_net
      lappend repair_spares [dict create instance [$spare getName] kind $kind pins [dict create A $name Y $new_net]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend moves [dict create instance [[$iterm getInst] getName] pin [[$iterm getMTerm] getName] from $name to $new_net]
        }
      }
      puts [format "timing: plan %s to drive the loads of %s for %.1f ps of setup" [$spare getName] $name [dict get $setup_misses $name]]
    }
  }
}
set other_misses [expr {[dict size $hold_misses] == 0 && [dict size $setup_misses] == 0}]
if {[llength $shortfalls] > 0 || [llength $repair_spares] == 0 || $other_misses} {
  puts $verdict "open"
  close $verdict
  foreach shortfall $shortfalls {
    puts "timing: no reserve spare left for $shortfall"
  }
  if {$other_misses} {
    puts "timing: the misses are off the changed paths, and no reserve spare serves them"
  }
  puts "timing: the change does not close in metal alone; see $out/reports/change_changed_paths.txt"
  exit 0
}

# Write the repair as a change description of its own
set spare_objects [lmap spare $repair_spares {
  json::write object instance [json::write string [dict get $spare instance]] \
    kind [json::write string [dict get $spare kind]] \
    pins [json::write object {*}[concat {*}[lmap {pin net} [dict get $spare pins] {list $pin [json::write string $net]}]]]
}]
set move_objects [lmap move $moves {
  json::write object {*}[concat {*}[lmap {key value} $move {list $key [json::write string $value]}]]
}]
set repair_file $out/repair_[expr {$round + 1}].json
set channel [open $repair_file w]
puts $channel [json::write object level [json::write string $level] \
  new_nets [json::write array {*}[lmap name $new_nets {json::write string $name}]] \
  spares [json::write array {*}$spare_objects] \
  moves [json::write array {*}$move_objects]]
close $channel
puts $verdict "repair $repair_file"
close $verdict
puts "timing: wrote $repair_file, [llength $repair_spares] reserve spares"
