# Clock tree

source $::env(FLOW_CONFIG)
set stage_corners $cts(corners)
source flow/scripts/load.tcl
load_checkpoint 3_place

set_routing_layers -signal [join $place(routing_layers) -] -clock [join $place(clock_layers) -]
set_dont_use $place(dont_use)
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net. The tree builder would give
# them a macro tree of their own, balanced against the flops only coarsely.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $cts(macro_clock_pin)]
    $pin disconnect
    lappend sram_clocks $pin
  }
}

# Build the register tree
clock_tree_synthesis \
  -root_buf $cts(root_buffer) \
  -buf_list $cts(buffers) \
  -sink_clustering_enable \
  -repair_clock_nets \
  {*}$cts(options)

# Time the tree before the SRAMs join it
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk slow]
set target [expr {$mean - $cts(macro_lead_ps)}]

# Candidate taps: outputs of the tree's buffers above any clock gate
set taps {}
set level [list [[$block findBTerm core_clk] getNet]]
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
        lappend next [$output getNet]
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        lassign [$inst getLocation] x y
        lappend taps [list [$output getNet] $arrival $x $y]
      }
    }
  }
  set level $next
}

# Pick the tap within reach of a pin whose arrival comes closest to a
# target, and none later than a bound
proc nearest_tap {pin target latest} {
  global taps cts block
  set reach [expr {round($cts(tap_reach) * [$block getDbUnitsPerMicron])}]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) > $reach || $arrival > $latest} {
      continue
    }
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $arrival]
    }
  }
  if {$best eq ""} {
    utl::error FLW 40 "no clock tree tap within $cts(tap_reach) um of [[$pin getInst] getName]"
  }
  return [lrange $best 1 2]
}

# Move the clock gates of the halo input registers to an earlier tap. Their
# ports arrive from -40 to 620 ps about the register mean, and the 5%
# derate on the whole tree is not credited back against the reference
# register, so the window at these registers is too narrow for hold delay
# unless they are clocked a little ahead of the mean.
foreach gate_name $cts(early_gates) {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    utl::error FLW 41 "clock gate $gate_name not found"
  }
  set clock_pin [$gate findITerm CLK]
  set now [get_property [get_pins $gate_name/CLK] arrival_max_rise]
  lassign [nearest_tap $clock_pin [expr {$now - $cts(early_gate_lead_ps)}] $now] net arrival
  $clock_pin disconnect
  $clock_pin connect $net
  puts [format "cts: %s moved from %.1f ps to %s at %.1f ps at the slow corner" $gate_name $now [$net getName] $arrival]
}

# Hang each SRAM on the nearby tap whose arrival comes closest to the
# register mean less the lead. Clocked that much ahead, an SRAM gains hold
# at its inputs, which need about 30 ps more at the fast corner, and gives
# it up on its outputs, which have about 90 ps to spare.
foreach pin $sram_clocks {
  lassign [nearest_tap $pin $target $mean] net arrival
  $pin connect $net
  puts [format "cts: %s clocked from %s at %.1f ps, register mean %.1f ps at the slow corner" \
    [[$pin getInst] getName] [$net getName] $arrival $mean]
}

# Drive each SRAM clock pin from a buffer of its own beside the SRAM's
# west edge, so that the long tap wire does not set the clock-pin slew
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set name [[$pin getInst] getName]
  insert_buffer \
    -buffer_cell $cts(macro_buffer) \
    -load_pins [get_pins $name/$cts(macro_clock_pin)] \
    -location [list [expr {double($x) / $dbu - $cts(macro_buffer_offset)}] [expr {double($y) / $dbu}]] \
    -buffer_name [string map {. _} $name]_clock_buffer \
    -net_name [string map {. _} $name]_clock
}

# Time with the built tree. The SDC places the port budgets on the mean
# register clock arrival once clock_tree_built is set.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
report_clock_tree 4_1_cts
report_timing_summary 4_1_cts
save_checkpoint 4_1_cts
