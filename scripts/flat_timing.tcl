# Flat timing of one mode and corner

source flow/scripts/platform.tcl
source flow/opa_top.cfg.tcl
read_design_file designs/opa_slice.json

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc $::env(FLAT_SDC)
set out $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set slice_spef [expr {[info exists ::env(FLAT_SLICE_SPEF)] ? $::env(FLAT_SLICE_SPEF) : ""}]
set tag "$mode $corner"
file mkdir $out

proc finish {verdict {reason ""}} {
  global tag
  if {$reason ne ""} {
    puts "flat_timing: $tag: $reason"
  }
  puts "flat_timing: $tag: SESSION $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Count the loads on the net of a driver pin or port
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return -1
    }
    set pin [sta::get_port_pin $port]
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    set term [$pin term]
    if {$term eq "NULL"} {
      return 0
    }
    set net [$term net]
  }
  set loads 0
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  return $loads
}

# Check the inputs before any tool time is spent
foreach path [list $sdc $top_netlist $slice_netlist] {
  if {![file exists $path]} {
    finish FAIL "missing input $path"
  }
}
if {($top_spef ne "") != ($slice_spef ne "")} {
  finish FAIL "parasitics must be given for both levels or for none"
}
foreach path [list $top_spef $slice_spef] {
  if {$path ne "" && ![file exists $path]} {
    finish FAIL "missing parasitics $path"
  }
}

# Read the kit at this corner
# The kit's SIMPLE libraries time some output pins as inputs, so that warning is muted.
suppress_msg 1212
foreach path [kit_lib_files $design(vt) $corner $design(macros)] {
  read_liberty $path
}
puts "flat_timing: $tag: read the $corner libraries of $design(vt) and $design(macros)"

# Link the top flat, the slices as their own netlist
read_verilog $slice_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set linked [link_design opa_top]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {!$linked} {
  finish FAIL "link_design failed"
}

# Allow black boxes only for cells without function
set boxes [regexp -all -inline -line {module (\S+) not found} $messages]
set bad_boxes {}
foreach {line module} $boxes {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    lappend bad_boxes $module
  }
}
if {[llength $bad_boxes] > 0} {
  finish FAIL "cells without a timing model: [join $bad_boxes { }]"
}

set slices [get_cells -quiet -filter "ref_name == $slice(master)" *]
if {[llength $slices] != $slice(count)} {
  finish FAIL "[llength $slices] instances of $slice(master) linked, $slice(count) expected"
}
set cell_count [llength [get_cells -hierarchical -quiet *]]
puts "flat_timing: $tag: linked opa_top flat with [llength $slices] instances of $slice(master), $cell_count instances in all"

# Read the parasitics, each slice's under its own path
if {$top_spef ne ""} {
  read_spef $top_spef
  foreach instance $slices {
    read_spef -path [get_full_name $instance] $slice_spef
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set channel [open $out/${mode}_${corner}_annotation.txt w]
  puts $channel $annotation
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $annotation] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
    finish FAIL "could not read the parasitic annotation report"
  }

  # Skip drivers of nets without a load, such as unread inputs, which have no wire to extract
  set missing {}
  set unloaded {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set section [expr {$partial ne "" ? "partial" : "none"}]
    } elseif {$section ne "" && [regexp {^\s+(\S+)} $line -> name]} {
      if {[load_count $name] == 0} {
        lappend unloaded $name
      } else {
        lappend missing "$name ($section)"
      }
    }
  }
  if {[llength $unloaded] > 0} {
    set shown [join [lrange $unloaded 0 4] { }]
    puts "flat_timing: $tag: [llength $unloaded] drivers without a load have no parasitics, such as $shown (all in $out/${mode}_${corner}_annotation.txt)"
  }
  if {[llength $missing] > 0} {
    puts [join [lrange $missing 0 20] \n]
    finish FAIL "[llength $missing] loaded drivers without full parasitics, listed in $out/${mode}_${corner}_annotation.txt"
  }
  puts "flat_timing: $tag: parasitics read from $top_spef and, for each slice, $slice_spef; every loaded driver annotated"
} else {
  puts "flat_timing: $tag: PARASITICS NOT READ: wires are ideal and only pin loads count"
}

# Mark the tree as built, so that the SDC references the port budgets to it
set ideal_clocks [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]
if {!$ideal_clocks} {
  set ::clock_tree_built 1
}

# Time through asynchronous clears in the functional mode
# cmd_ready falls through two clear arcs when core_rst_n falls, which
# OpenSTA skips by default. The shift mode leaves them out: its 4 ns output
# budget on cmd_ready belongs to the 10 ns shift clock, against which the
# one-period bound on core_rst_n can never be met, and no source takes
# commands while the chains shift.
set ::sta_preset_clear_arcs_enabled [expr {$mode eq "func"}]

# Read the constraints
source /opt/signoff/sdc.tcl
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [regexp -all -inline -line {^(Warning|Error).*$} $messages]
if {[llength $warnings] > 0} {
  finish FAIL "[llength $warnings] warnings while reading $sdc"
}
puts "flat_timing: $tag: read $sdc"

# Propagate the clocks through the built tree
if {$ideal_clocks} {
  puts "flat_timing: $tag: clocks are ideal"
} else {
  set_propagated_clock [all_clocks]
  puts "flat_timing: $tag: clocks are propagated"
}

# Derate the SRAMs by 10%, because the kit gives them a typical view only.
# The slice's own constraints set the same derate, which the top's do not carry.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Let the shift clock through the clock gates.
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register unclocked in shift. scan_mode is therefore
# left free here, which also times its paths to the gates.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_mode]
  puts "flat_timing: $tag: scan_mode left free, so that the clock gates pass the shift clock"
}

# Find unclocked registers and unconstrained endpoints
sta::redirect_string_begin
set clean [check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks]
set messages [sta::redirect_string_end]
if {!$clean} {
  set channel [open $out/${mode}_${corner}_check_setup.txt w]
  puts $channel $messages
  close $channel
  puts [join [lrange [split $messages \n] 0 20] \n]
  finish FAIL "check_setup found unclocked registers, unconstrained endpoints or loops, listed in $out/${mode}_${corner}_check_setup.txt"
}
puts "flat_timing: $tag: every register clocked and every endpoint constrained"

# Report slack
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -digits 1 -format full_clock_expanded > $out/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -format full_clock_expanded > $out/${mode}_${corner}_hold.txt

# Report the worst paths that cross a slice boundary
set boundary [get_pins -quiet -of_objects $slices]
sta::redirect_string_begin
report_checks -path_delay max -through $boundary -digits 1 -fields {slew}
set boundary_setup_report [sta::redirect_string_end]
sta::redirect_string_begin
report_checks -path_delay min -through $boundary -digits 1 -fields {slew}
set boundary_hold_report [sta::redirect_string_end]
set channel [open $out/${mode}_${corner}_boundary.txt w]
puts $channel $boundary_setup_report
puts $channel $boundary_hold_report
close $channel
foreach {kind text} [list setup $boundary_setup_report hold $boundary_hold_report] {
  if {[regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
    puts [format "flat_timing: %s: worst %s slack through a slice port %.1f ps" $tag $kind $slack]
  } else {
    puts "flat_timing: $tag: no $kind path through a slice port"
  }
}

# Report the fall of cmd_ready with core_rst_n
if {$mode eq "func"} {
  set ready_paths [find_timing_paths -from [get_ports core_rst_n] -to [get_ports cmd_ready] -path_delay max]
  if {[llength $ready_paths] == 0} {
    finish FAIL "no timed path from core_rst_n to cmd_ready"
  }
  sta::redirect_string_begin
  report_checks -from [get_ports core_rst_n] -to [get_ports cmd_ready] -path_delay max -digits 1 -fields {slew cap}
  set ready_report [sta::redirect_string_end]
  set channel [open $out/${mode}_${corner}_reset_to_ready.txt w]
  puts $channel $ready_report
  close $channel
  if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $ready_report -> ready_arrival]
      || ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $ready_report -> ready_slack]} {
    finish FAIL "no arrival or slack in the report of core_rst_n to cmd_ready"
  }
  puts [format "flat_timing: %s: core_rst_n to cmd_ready arrival %.1f ps, slack %.1f ps" $tag $ready_arrival $ready_slack]
}

puts [format "flat_timing: %s: RESULT setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f parasitics %s" \
  $tag $setup_wns $setup_tns $hold_wns $hold_tns [expr {$top_spef ne "" ? "read" : "none"}]]
if {$setup_wns < 0 || $hold_wns < 0} {
  finish FAIL "negative slack, worst paths in $out/${mode}_${corner}_setup.txt and _hold.txt"
}
finish PASS
