# Repair on the routed database
#
# The routed wires are extracted and read at both corners, and the last
# hold, slew and setup misses are repaired on them. Cells that the repair
# leaves alone are locked while the new and resized cells are legalized;
# the global route is updated for the changed nets, and the detailed
# router then routes the block again along the updated guides.

source $::env(FLOW_CONFIG)
set stage_corners $cts(corners)
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/trim_hold.tcl
read_db $out/5_route.odb

set block [ord::get_db_block]
set_routing_layers -signal [join $place(routing_layers) -] -clock [join $place(clock_layers) -]

# Extract the routed wires with the kit's rules, one set for both corners
define_process_corner -ext_model_index 0 X
proc read_routed_parasitics {name} {
  global out final stage_corners
  extract_parasitics -ext_model_file [kit_rc_rules]
  write_spef $out/$name.spef
  foreach stage_corner $stage_corners {
    read_spef -corner $stage_corner $out/$name.spef
  }
}

# Read the SDC once the routed wires are extracted, so that each port
# budget's reference is the register nearest the mean clock arrival of the
# routed tree, as at sign-off. Read on the placement estimate, as before,
# the stage timed the halo inputs 10 ps better than sign-off (design review
# S29).
read_routed_parasitics 5_2_eco_routed
read_constraints
puts "load: $out/5_route.odb, constraints read on its extracted wires"

# Count the slew and capacitance violators at both corners. (The fanout
# count, sta::max_fanout_violation_count, crashes OpenROAD here; fanout
# violators stand in the electrical report.)
proc eco_summary {stage} {
  global out
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  report_timing_summary $stage
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${stage}_electrical.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $out/reports/${stage}_hold.txt
  puts "eco: $stage slew violators $slew, capacitance violators $cap"
  return [list [sta::worst_slack -max] [sta::worst_slack -min] $slew $cap]
}

lassign [eco_summary 5_2_eco_before] setup hold slew cap
set need [expr {$setup < $eco(trim_setup_ps) || $hold < $eco(hold_margin_ps) || $slew > 0 || $cap > 0}]

# Pass the routed database on as it is when nothing needs repair, because
# extract_parasitics drops the router's patches from the database in memory
if {!$need} {
  file copy -force $out/5_route.odb $out/5_2_eco.odb
  file mtime $out/5_2_eco.odb [clock seconds]
  puts "eco: nothing to repair, $out/5_route.odb passed on"
  exit 0
}

# Each round repairs on the extracted wires and then routes every net again.
# That second routing moves hold by up to 14 ps and slew by up to 10 ps
# (design review S12), more than the repair's margins cover, so a round
# whose own routed wires miss setup, hold or the slew or capacitance limit
# is repaired and routed again, up to eco(rounds) rounds. Each round's
# database is saved before its extraction; the last one saved is the stage's.
for {set round 1} {1} {incr round} {
  # Note each cell's master and place before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # Repair slew, then hold with the kit's delay cells freed, then setup
  set_dont_use $place(dont_use)
  global_route -start_incremental
  repair_design -slew_margin $eco(slew_margin_pct) -cap_margin $eco(slew_margin_pct)
  unset_dont_use $cts(hold_cells)
  repair_timing -hold -hold_margin $eco(hold_margin_ps) -setup_margin $eco(setup_margin_ps) \
    -max_buffer_percent $cts(hold_buffer_percent)
  set_dont_use $cts(hold_cells)
  repair_timing -setup -setup_margin $eco(setup_margin_ps) -skip_buffer_removal
  set trimmed [trim_hold_cells $eco(trim_setup_ps) $eco(trim_hold_ps)]
  puts [format "eco: round %d trimmed %d delay cells, setup %.1f ps, hold %.1f ps on the extracted wires" \
    $round $trimmed [sta::worst_slack -max] [sta::worst_slack -min]]

  # Legalize only the new and resized cells: lock the others meanwhile
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Count the cells that the repair added, resized, moved or removed
  set changed_cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      incr changed_cells
    }
  }
  set removed_cells 0
  dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed_cells
    }
  }

  # Take the wires off every signal and clock net and route them again along
  # the updated guides. A detailed route over the kept wires of the other nets
  # did not converge here: OpenROAD's router assigned tracks to every net again
  # with the old wires in place, its first pass stood at 776,794 markers at
  # 80%, and the trial was stopped. A route from the guides alone starts as
  # the first detailed route did.
  set rewired 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  puts "eco: round $round, $changed_cells new, resized or moved cells, $removed_cells removed, $rewired nets to route again"

  # Only the first round writes the congestion report: a second
  # -end_incremental with a report in one session wrote it under a garbled
  # name into the working folder (seen at the top's repair stage)
  if {$round == 1} {
    global_route -end_incremental -congestion_report_file $out/reports/5_2_eco_congestion.rpt
  } else {
    global_route -end_incremental
  }
  detailed_route \
    -droute_end_iter $route(end_iteration) \
    -output_drc $out/reports/5_2_eco_drc.rpt \
    -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco: round $round, $violations violations after detailed routing"
  if {$violations > 0} {
    utl::error FLW 60 "$violations router violations after the repair on the routed database"
  }

  # Save before extraction, which drops the router's patches
  report_spares 5_2_eco
  save_checkpoint 5_2_eco
  report_cells 5_2_eco

  # Judge the result on its own extracted wires
  read_routed_parasitics 5_2_eco_rerouted
  lassign [eco_summary 5_2_eco] setup hold slew cap
  if {$setup >= 0 && $hold >= 0 && $slew == 0 && $cap == 0} {
    puts "eco: round $round meets setup, hold, slew and capacitance on its routed wires"
    break
  }
  if {$round >= $eco(rounds)} {
    puts [format "eco: round %d still misses (setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violators); no round is left, and sign-off judges the saved database" \
      $round $setup $hold $slew $cap]
    break
  }
  puts [format "eco: round %d misses (setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violators), so its routed wires are repaired again" \
    $round $setup $hold $slew $cap]
}
