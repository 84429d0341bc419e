# Metal-only change

package require json
set change_db $::env(CHANGE_INPUT)
source flow/change/load.tcl
set round $::env(CHANGE_ROUND)
set change_file $::env(CHANGE_FILE)

# Read the change description
set channel [open $change_file]
set description [json::json2dict [read $channel]]
close $channel

# Refuse unknown keys, which are most often misspelt ones
proc check_keys {what entry allowed required} {
  foreach key [dict keys $entry] {
    if {$key ni $allowed} {
      error "change: unknown key \"$key\" in $what"
    }
  }
  foreach key $required {
    if {![dict exists $entry $key]} {
      error "change: $what has no \"$key\""
    }
  }
}
check_keys "the description" $description {level release title patch new_nets spares moves reroute reserve} {level spares}
foreach spare [dict get $description spares] {
  check_keys "a spare entry" $spare {instance kind pins} {instance kind pins}
}
if {[dict exists $description moves]} {
  foreach move [dict get $description moves] {
    check_keys "a move entry" $move {instance pin from to} {instance pin from to}
  }
}
if {[dict get $description level] ne $level} {
  error "change: $change_file is written for [dict get $description level], not for $level"
}
set new_nets [expr {[dict exists $description new_nets] ? [dict get $description new_nets] : {}}]
set moves [expr {[dict exists $description moves] ? [dict get $description moves] : {}}]
set reroute [expr {[dict exists $description reroute] ? [dict get $description reroute] : {}}]
set spare_entries [dict get $description spares]
puts "change: round $round, $change_file, [llength $spare_entries] spares, [llength $moves] moved pins, [llength $new_nets] new nets"
if {[dict exists $description title]} {
  puts "change: [dict get $description title]"
}

# Check the spares against the naming convention and their ties
set spare_kinds {dff nand2 nor2 inv buf aoi21 oai21 xor2 mux drv}
set faults {}
foreach spare $spare_entries {
  set name [dict get $spare instance]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name is not in the database"
    continue
  }
  if {![regexp {^spare_c(\d{2,3})_([a-z0-9]+)_\d+$} $name -> cluster kind] || $kind ni $spare_kinds} {
    lappend faults "$name is not a spare cell"
    continue
  }
  if {[dict get $spare kind] ne $kind} {
    lappend faults "$name is a $kind spare, the change asks for a [dict get $spare kind]"
  }
  set tie_net [$block findNet spare_c${cluster}_lo]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [$iterm getNet] ne $tie_net)} {
      lappend faults "[$iterm getName] is not on the tie net spare_c${cluster}_lo: the spare is in use"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend faults "[$iterm getName] already drives [[$iterm getNet] getName]: the spare is in use"
    }
  }
  dict set tie_nets $name $tie_net
  foreach pin [dict keys [dict get $spare pins]] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      lappend faults "$name has no signal pin $pin"
    }
  }
}
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    lappend faults "new net $name already exists"
  }
}
foreach name $reroute {
  if {[$block findNet $name] eq "NULL"} {
    lappend faults "net $name to route again is not in the database"
  }
}
foreach move $moves {
  set inst [$block findInst [dict get $move instance]]
  if {$inst eq "NULL"} {
    lappend faults "[dict get $move instance] is not in the database"
    continue
  }
  set iterm [$inst findITerm [dict get $move pin]]
  if {$iterm eq "NULL"} {
    lappend faults "[dict get $move instance] has no pin [dict get $move pin]"
  } elseif {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [dict get $move from]} {
    lappend faults "[$iterm getName] is not on [dict get $move from]"
  }
}
if {[llength $faults] > 0} {
  error "change: the change does not fit this database:\n[join $faults \n]"
}

# Note every instance's master, place and status
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
puts "change: [dict size $before] instances noted"

# Lock every placed instance for the whole stage
set locked 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "change: $locked instances locked"

# Let the global router follow the edits
global_route -start_incremental

# Free the spares and nets that change from dont_touch meanwhile
set touched_insts {}
set touched_nets [dict create]
proc note_net {net} {
  global touched_nets
  if {$net ne "NULL" && ![dict exists $touched_nets [$net getName]]} {
    dict set touched_nets [$net getName] [list $net [$net isDoNotTouch]]
    $net setDoNotTouch 0
  }
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "change: net $name is not in the database and not a new net"
  }
  return $net
}

# Create the new nets
foreach name $new_nets {
  note_net [odb::dbNet_create $block $name]
}

# Untie the spares and connect them
foreach spare $spare_entries {
  set inst [$block findInst [dict get $spare instance]]
  lappend touched_insts [list $inst [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  set tie_net [dict get $tie_nets [$inst getName]]
  note_net $tie_net
  set kept {}
  dict for {pin net_name} [dict get $spare pins] {
    set iterm [$inst findITerm $pin]
    if {$net_name eq "tie"} {
      lappend kept $pin
      continue
    }
    set net [find_net $net_name]
    note_net [$iterm getNet]
    note_net $net
    $iterm disconnect
    $iterm connect $net
  }
  set connections [lmap {pin net_name} [dict get $spare pins] {string cat $pin = $net_name}]
  puts "change: [$inst getName] ([dict get $spare kind]) takes [join $connections {, }]"

  # Refuse an input left on the tie net that the change does not name
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $tie_net && [[$iterm getMTerm] getName] ni $kept} {
      error "change: [$iterm getName] stays tied low; name its net, or \"tie\" to keep it so"
    }
  }
}

# Move the existing pins
foreach move $moves {
  set inst [$block findInst [dict get $move instance]]
  lappend touched_insts [list $inst [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm [dict get $move pin]]
  set net [find_net [dict get $move to]]
  note_net [$iterm getNet]
  note_net $net
  $iterm disconnect
  $iterm connect $net
  puts "change: [$iterm getName] moved from [dict get $move from] to [dict get $move to]"
}

# Check every changed net for one driver and its loads
foreach {name entry} $touched_nets {
  set net [lindex $entry 0]
  if {[string match spare_c*_lo $name]} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    error "change: net $name has $drivers drivers after the change"
  }
  if {$loads == 0} {
    puts "change: net $name drives nothing after the change"
  }
}

# The router reroutes neighbours of the changed nets in its later sweeps,
# and it can stop with DRT-1231 on a neighbour's pin that has no access
# point, since it finds access points only for the pins of the nets without
# wires. Each net that stopped an earlier attempt of this round is listed in
# the access file and loses its wires too. A second detailed_route in the
# same session, after one that stopped, left 6,947 markers after its first
# sweep against 339 in the first, so each attempt is a session of its own:
# this one lists the net and exits with status 3, and the make rule starts
# the round again, a few times at most.
set access_file $out/reports/change_${round}_access_nets.txt
if {[file exists $access_file]} {
  set channel [open $access_file]
  foreach name [split [string trim [read $channel]] \n] {
    note_net [find_net $name]
    puts "change: net $name stopped an earlier attempt on DRT-1231 and is routed again too"
  }
  close $channel
}

# Route again the nets that the description names, most often nets whose
# pins stopped an earlier run of the same change on DRT-1231, so that the
# run needs no second attempt
foreach name $reroute {
  note_net [find_net $name]
  puts "change: net $name is routed again, as the description asks"
}

# Take the wires off every changed net and route those nets again
set rerouted 0
foreach {name entry} $touched_nets {
  set wire [[lindex $entry 0] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "change: $rerouted nets to route: [join [dict keys $touched_nets] {, }]"
global_route -end_incremental -congestion_report_file $out/reports/change_${round}_congestion.rpt

utl::teeStringBegin
set failed [catch {
  detailed_route -droute_end_iter $route(end_iteration) -output_drc $out/reports/change_${round}_drc.rpt -verbose 1
} result]
set messages [utl::teeStringEnd]
if {$failed} {
  set access_pins [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point$} $messages]
  if {[llength $access_pins] == 0} {
    error "change: detailed routing stopped: $result"
  }
  set channel [open $access_file a]
  foreach {line pin_name} $access_pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "change: DRT-1231 names $pin_name, whose instance is not in the database"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "change: DRT-1231 names $pin_name, which is not a connected pin"
    }
    set net_name [[$iterm getNet] getName]
    if {[dict exists $touched_nets $net_name]} {
      error "change: DRT-1231 at $pin_name, whose net $net_name had lost its wires already"
    }
    puts $channel $net_name
    puts "change: detailed routing stopped on DRT-1231 at $pin_name; its net $net_name is listed in $access_file"
  }
  close $channel
  exit 3
}
set violations [detailed_route_num_drvs]
puts "change: $violations violations after detailed routing"
if {$violations > 0 || ![design_is_routed -verbose]} {
  error "change: $violations router violations or open nets; the change does not route in metal alone"
}

# Give the cells and nets their flags back
foreach {name entry} $touched_nets {
  [lindex $entry 0] setDoNotTouch [lindex $entry 1]
}
foreach entry $touched_insts {
  [lindex $entry 0] setDoNotTouch [lindex $entry 1]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 4]
  }
}

# Stop on any cell added, removed, resized or moved
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $before $name]} {
    lappend faults "$name was added"
  } elseif {[dict get $before $name] ne $now} {
    lappend faults "$name changed from [dict get $before $name] to $now"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  lappend faults "[expr {[dict size $before] - [llength [$block getInsts]]}] instances fewer than before"
}
if {[llength $faults] > 0} {
  error "change: the layout's cells changed:\n[join [lrange $faults 0 19] \n]"
}
puts "change: every instance, filler and decap cell kept its master and place"

# Write the changed layout, its netlist and the changed nets
write_db $out/change.odb
write_def $out/change.def
if {[llength $change(fill_cells)] > 0} {
  write_verilog -remove_cells $change(fill_cells) $out/change.v
} else {
  write_verilog $out/change.v
}
set channel [open $out/changed_nets.txt [expr {$round == 0 ? "w" : "a"}]]
puts $channel [join [dict keys $touched_nets] \n]
close $channel
puts "change: wrote $out/change.odb, change.def and change.v"
