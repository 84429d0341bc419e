# Stage setup

source flow/scripts/platform.tcl
source $::env(FLOW_CONFIG)
read_design_file $design(file)

source flow/scripts/spares.tcl
set out $::env(FLOW_OUT)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
file mkdir $out/reports
set_thread_count $::env(FLOW_THREADS)

# Silence the kit's known Liberty warnings: an output timing group, arcs
# that one corner's file has and another's lacks, and the SRAMs' single
# view read again for a second corner
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# Read the kit, at one corner or, where a stage sets stage_corners before
# this file, at each of those
foreach lef [kit_lef_files $design(vt) $design(macros)] {
  read_lef $lef
}
if {[info exists stage_corners]} {
  define_corners {*}$stage_corners
  foreach stage_corner $stage_corners {
    foreach lib [kit_lib_files $design(vt) $stage_corner $design(macros)] {
      read_liberty -corner $stage_corner $lib
    }
  }
} else {
  foreach lib [kit_lib_files $design(vt) $corner $design(macros)] {
    read_liberty $lib
  }
}

# Read constraints and wire models
proc read_constraints {} {
  global timing kit_dir
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer $timing(clock_wire_layer)

  set sdc_files $timing(sdc)
  if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
    set sdc_files $::env(FLOW_SDC)
  }
  foreach sdc $sdc_files {
    # Stop on any STA warning while the SDC is read, so that a command whose
    # objects match nothing fails the stage instead of passing silently.
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
    if {[llength $warnings] > 0} {
      utl::error FLW 1 "[llength $warnings] warnings while reading $sdc:\n[join $warnings \n]"
    }
    puts "constraints: read $sdc"
  }
}

# Read a checkpoint and its constraints. Once the tree is built, give the
# wires their estimated parasitics first, so that the port budgets find
# their mean register clock arrival on the tree as placed.
proc load_checkpoint {name} {
  global out
  read_db $out/$name.odb
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    source $::kit_dir/setRC.tcl
    estimate_parasitics -placement
  }
  read_constraints
  puts "load: $out/$name.odb"
}

proc save_checkpoint {name} {
  global out
  write_db $out/$name.odb
  puts "save: $out/$name.odb"
}

# Count cells by kind and threshold flavour, and the SLVT share
proc report_cells {stage} {
  global out
  set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 physical 0 vt_L 0 vt_R 0 vt_SL 0]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr counts physical
      continue
    }
    dict incr counts cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
    dict incr counts vt_$flavour
    if {[regexp {^(DFF|SDF|ASYNC)} $name]} {
      dict incr counts flops
    }
    if {[string match ICG* $name]} {
      dict incr counts clock_gates
    }
  }
  set cells [dict get $counts cells]
  set share [expr {$cells ? double([dict get $counts vt_SL]) / $cells : 0}]
  set lines [list "stage $stage"]
  dict for {key value} $counts {
    lappend lines "$key $value"
    if {$key eq "cells"} {
      lappend lines "cell_area_um2 [format %.1f $area]"
    }
  }
  lappend lines "slvt_share [format %.3f $share]"
  set channel [open $out/reports/${stage}_cells.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts "cells: [join $lines {, }]"
  return $share
}

# Fail on a macro that is unplaced, off the manufacturing grid, outside the
# core or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 2 "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] placed, inside the core, no overlap"
}

# Fail on an endpoint that no constraint reaches
proc check_constrained {} {
  if {![check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
    utl::error FLW 5 "check_setup found unconstrained endpoints, unclocked registers or loops"
  }
  puts "constraints: every endpoint is constrained"
}

# Skew, insertion delay and clock-pin slew of a built tree. Latencies are
# the SDC helper's, midway between early and late, over the register clock
# pins that set the port budgets' mean, at each corner of the session.
# Slews and the SRAMs' arrivals are the worst over the session's corners.
proc report_clock_tree {stage} {
  global out
  set block [ord::get_db_block]
  set lines [list "stage $stage"]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set by_corner {}
  dict for {pin corners} $latencies {
    dict for {corner seconds} $corners {
      dict lappend by_corner $corner [expr {$seconds * 1e12}]
    }
  }

  # Walk the tree from the clock port for its buffers, gates and sinks
  set nets [list [[$block findBTerm core_clk] getNet]]
  set sinks {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|ICG|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }

  # Summarize each corner
  foreach scene_corner [dict keys $by_corner] {
    set values [lsort -real [dict get $by_corner $scene_corner]]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    lappend lines [format "corner %s registers %d latency_min_ps %.1f latency_mean_ps %.1f latency_max_ps %.1f skew_ps %.1f" \
      $scene_corner $count [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  set worst [dict create tree {0.0 -} sink {0.0 -}]
  foreach sink $sinks {
    set pin [get_pins $sink]
    set value [get_property $pin slew_max]
    set kind [expr {[get_property $pin is_register_clock] || [string match */clk $sink] ? "sink" : "tree"}]
    if {$value > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $value $sink]
    }
  }
  lappend lines [format "clock_pins %d sink_slew_max_ps %.1f at %s tree_slew_max_ps %.1f at %s" [llength $sinks] \
    {*}[dict get $worst sink] {*}[dict get $worst tree]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set name [$inst getName]/clk
      lappend lines [format "macro %s latency_max_ps %.1f" $name [get_property [get_pins $name] arrival_max_rise]]
    }
  }
  set channel [open $out/reports/${stage}_clock.txt w]
  puts $channel [join $lines \n]
  close $channel
  foreach line [lrange $lines 1 end] {
    if {![string match "macro *" $line]} {
      puts "clock: $line"
    }
  }
}

proc report_timing_summary {stage} {
  global out
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set channel [open $out/reports/${stage}_timing.txt w]
  puts $channel "stage $stage"
  puts $channel "setup_wns_ps [format %.1f $wns]"
  puts $channel "setup_tns_ps [format %.1f $tns]"
  puts $channel "hold_wns_ps [format %.1f $hold]"
  close $channel
  set clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated clock" : "ideal clock"}]
  puts [format "timing: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (%s)" $stage $wns $tns $hold $clocks]
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/reports/${stage}_setup.txt
}
