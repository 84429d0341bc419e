# Stage setup

source flow/scripts/platform.tcl
source $::env(FLOW_CONFIG)
read_design_file $design(file)

set out $::env(FLOW_OUT)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
file mkdir $out/reports
set_thread_count $::env(FLOW_THREADS)

# Silence the kit's known Liberty warning (an output timing group)
suppress_message STA 1212

# Read the kit
foreach lef [kit_lef_files $design(vt) $design(macros)] {
  read_lef $lef
}
foreach lib [kit_lib_files $design(vt) $corner $design(macros)] {
  read_liberty $lib
}

# Read constraints and wire models
proc read_constraints {} {
  global timing kit_dir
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

  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer $timing(clock_wire_layer)
}

proc load_checkpoint {name} {
  global out
  read_db $out/$name.odb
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
  puts [format "timing: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clock)" $stage $wns $tns $hold]
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/reports/${stage}_setup.txt
}
