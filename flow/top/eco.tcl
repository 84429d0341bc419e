# Top repair on the routed database

source flow/top/libraries.tcl
read_db $out/6_route.odb
set ::clock_tree_built 1
source flow/top/timing_setup.tcl

set block [ord::get_db_block]
set corner $timing(report_corner)
set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]

# Time the routed wires at both corners
proc report_eco {stage} {
  global corner timing
  set values [list [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $timing(hold_corner) -min] \
    [sta::worst_slack -corner $corner -min]]
  puts [format "eco: %s, setup WNS %.1f ps at %s, hold WNS %.1f ps at %s and %.1f ps at %s" \
    $stage [lindex $values 0] $corner [lindex $values 1] $timing(hold_corner) [lindex $values 2] $corner]
  return $values
}
# List the input pins over their slew limit whose driver is a slice
# A slice's output driver has no faster flavour, so the threshold-voltage
# stage cannot mend such a net, and this stage buffers it.
proc slice_slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $candidate direction] eq "output"
          && [[[[sta::sta_to_db_pin $candidate] getInst] getMaster] isBlock]} {
        lappend pins $name
      }
    }
  }
  return [lsort -unique $pins]
}

# Read the extracted wires at each corner
# No placement estimate is made, since the repairs below then stop on an
# inconsistent parasitics state (EST-0104) once global routing is incremental.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [kit_rc_rules]
write_spef $out/6_eco_routed.spef
foreach scene $timing(corners) {
  read_spef -corner $scene $out/6_eco_routed.spef
}
lassign [report_eco "routed"] setup hold slow_hold
report_checks -path_delay min -corner $timing(hold_corner) -group_path_count 5 -digits 1 > $out/reports/6_eco_before_hold.txt

# Trim, repair and route again until the slice pins meet the trim's aim
# Each round's routed wires are extracted and measured again by the trim,
# which stops the stage once the rounds in trunk(trim_rounds) are spent. A
# round whose routed wires meet the aim but miss setup or hold repairs them
# again without trimming, up to one round past the trim's.
for {set trim_round 1} {1} {incr trim_round} {
  # Note each cell's master and place
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Trim the slice leaves and the group chains on the extracted wires
  # The trim takes the fill out and turns global routing incremental once it
  # has timed its choices.
  source flow/top/clock_trim.tcl
  set timing_met [expr {$setup >= 0 && $hold >= 0 && $slow_hold >= 0}]
  if {$trim_met && $timing_met} {
    break
  }
  if {$trim_met} {
    # The slice pins meet the aim but the routed wires miss timing: repair
    # again in this round without trimming, at most one round past the
    # trim's
    if {$trim_round > $trunk(trim_rounds) + 1} {
      error [format "eco: setup %.1f ps, hold %.1f ps at %s and %.1f ps at %s after round %d" \
        $setup $hold $timing(hold_corner) $slow_hold $corner [expr {$trim_round - 1}]]
    }
    puts [format "eco: round %d repairs the routed wires again (setup %.1f ps, hold %.1f ps and %.1f ps)" \
      $trim_round $setup $hold $slow_hold]
    set trimmed 0
    remove_filler_cells
    global_route -start_incremental
  }
  if {$trimmed > 0} {
    lassign [report_eco "trimmed"] setup hold slow_hold
  }

  # Pass the routed database on when nothing fails and no clock buffer changed
  # A repair keeps margins that cover the few ps that flat timing reads worse
  # than the top's own view of the slices.
  set eco(hold_margin_ps) 8
  set eco(setup_margin_ps) 10
  set slice_violators [slice_slew_violators]
  if {$trim_round == 1 && $setup >= 0 && $hold >= 0 && $slow_hold >= 0 && $trimmed == 0
      && [llength $slice_violators] == 0} {
    file copy -force $out/6_route.odb $out/6_eco.odb
    file mtime $out/6_eco.odb [clock seconds]
    puts "eco: nothing to repair, $out/6_route.odb passed on"
    exit 0
  }

  # Repair hold, then setup, with the fill taken out
  repair_timing -hold -hold_margin $eco(hold_margin_ps) -setup_margin $eco(setup_margin_ps)
  repair_timing -setup -setup_margin $eco(setup_margin_ps) -skip_buffer_removal

  # Buffer each slice output over its slew limit next to the slice's pin
  # In the build of commit ba369a2 the routed wire from slice 1's
  # acc_rsp_rdata[24] to the read multiplexer in the north strip reached
  # 340.6 ps at SS against 320 ps.
  set buffered 0
  foreach name $slice_violators {
    set net [get_nets -of_objects [get_pins $name]]
    foreach candidate [get_pins -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} {
        set driver [sta::sta_to_db_pin $candidate]
      }
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -location [list $x $y] \
      -buffer_name slice_slew_buffer_$buffered -net_name slice_slew_net_$buffered
    puts "eco: $name over its slew limit, buffered next to [[$driver getInst] getName]/[[$driver getMTerm] getName]"
    incr buffered
  }

  # Legalize only the new and resized cells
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
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      incr changed
    }
  }
  fill_rows $final(fill_cells)
  global_connect
  check_placement -verbose
  report_spares 6_eco

  # Route every signal and clock net again along the updated guides
  # A route over the kept wires of the other nets does not converge in
  # OpenROAD's router (see the slice's repair stage), so every wire goes.
  set rewired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "eco: round $trim_round, $changed new, resized or moved cells, $rewired nets to route again"
  # Only the first round writes the congestion report: a second
  # -end_incremental with a report in one session wrote it under a garbled
  # name into the working folder
  if {$trim_round == 1} {
    global_route -end_incremental -congestion_report_file $out/reports/6_eco_congestion.rpt
  } else {
    global_route -end_incremental
  }

  set route_threads [expr {[info exists ::env(FLOW_ROUTE_THREADS)] ? $::env(FLOW_ROUTE_THREADS) : $design(threads)}]
  set_thread_count $route_threads
  detailed_route -output_drc $out/reports/6_eco_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
  set_thread_count $design(threads)
  set violations [detailed_route_num_drvs]
  puts "eco: round $trim_round, $violations violations after detailed routing"
  if {$violations > 0 || ![design_is_routed -verbose]} {
    error "eco: $violations router violations or unrouted nets after the repair"
  }

  # Save before extraction, which drops the router's patches
  write_db $out/6_eco_round.odb

  # Read the new wires for the next round's measurement
  extract_parasitics -ext_model_file [kit_rc_rules]
  write_spef $out/6_eco_round.spef
  foreach scene $timing(corners) {
    read_spef -corner $scene $out/6_eco_round.spef
  }
  lassign [report_eco "round $trim_round, routed"] setup hold slow_hold
}
file rename -force $out/6_eco_round.odb $out/6_eco.odb
puts "eco: wrote $out/6_eco.odb as routed in round [expr {$trim_round - 1}]"
