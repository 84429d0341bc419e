# Threshold-voltage ECO, first session: find the swaps

# A pin over its slew limit on the extracted wires gets its driver swapped to
# the next faster flavour of the same cell (R to L to SL), which has the same
# footprint and pins, so that no wire moves. In the whole run of commit
# 05dbdcd one port buffer of rx_out_data saw 322.7 ps at SS against 320 ps
# behind a BUFx12f, and the repair stage's repair_design, which times its
# candidates on estimated wires, counted the net as repaired without a change.
# This session only extracts and lists the swaps, since a database written
# after extraction loses the router's patches; the second session applies
# them to the repair stage's database.

source flow/top/libraries.tcl
read_db $out/6_eco.odb
set ::clock_tree_built 1
source flow/top/timing_setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [kit_rc_rules]
write_spef $out/6_vt.spef
foreach scene $timing(corners) {
  read_spef -corner $scene $out/6_vt.spef
}

# List the input pins over their slew limit
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# The next faster flavour of a master, or nothing
proc faster_flavour {master} {
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slow $master]} {
      return [string range $master 0 end-[string length $slow]]$fast
    }
  }
  return ""
}

set swaps {}
set violators [slew_violators]
puts "vt_eco: [llength $violators] pins over their slew limit: [join $violators {, }]"
for {set round 0} {$round < 2 && [llength $violators] > 0} {incr round} {
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "vt_eco: no pin $name"
    }
    set driver ""
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $candidate direction] eq "output"} {
        set driver [[sta::sta_to_db_pin $candidate] getInst]
      }
    }
    if {$driver eq ""} {
      error "vt_eco: $name has no driving cell"
    }
    set master [[$driver getMaster] getName]
    set faster [faster_flavour $master]
    if {$faster eq "" || [$db findMaster $faster] eq "NULL"} {
      error "vt_eco: $name is over its slew limit and its driver [$driver getName] ($master) has no faster flavour"
    }
    $driver swapMaster [$db findMaster $faster]
    dict set swaps [$driver getName] $faster
    puts "vt_eco: [$driver getName] from $master to $faster for $name"
  }
  set violators [slew_violators]
}
if {[llength $violators] > 0} {
  error "vt_eco: still [llength $violators] pins over their slew limit: [join $violators {, }]"
}

set record [open $out/reports/6_vt_swaps.txt w]
dict for {name master} $swaps {
  puts $record "$name $master"
}
close $record
puts "vt_eco: [dict size $swaps] swaps written to $out/reports/6_vt_swaps.txt"
