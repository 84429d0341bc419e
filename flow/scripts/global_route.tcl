# Global route

source $::env(FLOW_CONFIG)
set stage_corners $cts(corners)
set ::clock_tree_built 1
source flow/scripts/load.tcl
load_checkpoint 4_cts

set_routing_layers -signal [join $place(routing_layers) -] -clock [join $place(clock_layers) -]

# Keep the top routing layer off the SRAMs' pin columns
# The pins are 36 nm deep on the layer below. A via dropped onto one from
# above puts its enclosure into the SRAM's obstruction, which gave one short
# in the matrix SRAMs' column in each routed run, so the pins are reached
# from outside the SRAM only.
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer [lindex $place(routing_layers) end]]
set half_width [expr {[$top_layer getWidth] / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set column {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$column eq {}} {
      set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $column x0 y0 x1 y1
      set column [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  lassign $column x0 y0 x1 y1
  odb::dbObstruction_create $block $top_layer $x0 $y0 [expr {$x1 + $half_width}] $y1
  puts [format "route: %s kept off %s's pin column (%.3f %.3f) to (%.3f %.3f) um" [$top_layer getName] [$inst getName] \
    [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {($x1 + $half_width) / 1000.0}] [expr {$y1 / 1000.0}]]
}

foreach {layer adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Stop on any overflow: detailed routing does not start from a congested guide
global_route \
  -congestion_iterations $route(congestion_iterations) \
  -congestion_report_file $out/reports/5_1_global_route_congestion.rpt \
  -verbose

# Split each wide high-fanout net in two (design review S13)
# A net with at least min_fanout loads, one of them at least reach_um from
# its driver, gets a second buffer at the centre of its far group of loads,
# found by splitting the loads into two groups by place. The placement
# repair's buffers drive such nets whole: the access read multiplexer's
# select nets carry 48 to 60 loads over about 20 x 28 um, and on routed
# wires one of them read up to 355 ps of slew against the kit's 320 ps in
# every build, while the global route's estimate read 251 ps. repair_design
# leaves it whole both here and on extracted wires.
proc split_wide_nets {min_fanout reach_um buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set wide {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driver eq {} || [llength $loads] < $min_fanout} {
      continue
    }
    lassign $driver dx dy
    set far 0
    set near_load {}
    set far_load {}
    set near_distance {}
    foreach load $loads {
      lassign $load iterm x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance >= $far} {
        set far $distance
        set far_load [list $x $y]
      }
      if {$near_distance eq {} || $distance < $near_distance} {
        set near_distance $distance
        set near_load [list $x $y]
      }
    }
    if {$far >= $reach} {
      lappend wide [list $net $driver $loads $near_load $far_load]
    }
  }
  set split 0
  # insert_buffer legalizes each new buffer with the detailed placer, which
  # must have its rows read first (it stopped on signal 8 without)
  if {[llength $wide] > 0} {
    detailed_placement
  }
  foreach entry $wide {
    lassign $entry net driver loads near far
    lassign $driver dx dy
    # Two groups by place: start from the loads nearest to and farthest
    # from the driver, and move each load to the nearer centre
    set centres [list $near $far]
    for {set pass 0} {$pass < 20} {incr pass} {
      set groups [list {} {}]
      foreach load $loads {
        lassign $load iterm x y
        set best 0
        set best_distance {}
        foreach centre $centres index {0 1} {
          lassign $centre cx cy
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$best_distance eq {} || $distance < $best_distance} {
            set best_distance $distance
            set best $index
          }
        }
        lset groups $best [concat [lindex $groups $best] [list $load]]
      }
      set moved {}
      foreach group $groups centre $centres {
        if {[llength $group] == 0} {
          lappend moved $centre
          continue
        }
        set sx 0
        set sy 0
        foreach load $group {
          lassign $load iterm x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        }
        lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      }
      if {$moved eq $centres} {
        break
      }
      set centres $moved
    }
    # The group whose centre lies farther from the driver gets the buffer
    set distances {}
    foreach centre $centres {
      lassign $centre cx cy
      lappend distances [expr {abs($cx - $dx) + abs($cy - $dy)}]
    }
    set far_index [expr {[lindex $distances 1] >= [lindex $distances 0] ? 1 : 0}]
    set group [lindex $groups $far_index]
    lassign [lindex $centres $far_index] cx cy
    set pins {}
    foreach load $group {
      set iterm [lindex $load 0]
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend pins [get_pins [string map {[ \\[ ] \\]} $name]]
    }
    set net_name [$net getName]
    insert_buffer -net [get_nets [string map {[ \\[ ] \\]} $net_name]] -load_pins $pins \
      -buffer_cell $buffer_cell -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
      -buffer_name split_$split -net_name split_net_$split
    puts [format "route: split %s (%d loads) at (%.1f %.1f) um, %d loads moved to split_$split" \
      $net_name [llength $loads] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [llength $group]]
    incr split
  }
  puts "route: $split wide nets split"
}

# Repair on the routed wires' parasitics at both corners, then route the
# changed nets again
estimate_parasitics -global_routing
report_timing_summary 5_1_global_route_before_repair
set_dont_use $place(dont_use)
global_route -start_incremental
split_wide_nets $route(split_min_fanout) $route(split_reach_um) $route(split_buffer)
repair_design -slew_margin $route(slew_margin_pct) -cap_margin $route(cap_margin_pct)
repair_timing -setup -setup_margin $cts(setup_margin_ps) -skip_buffer_removal
repair_timing -hold -hold_margin $cts(last_hold_margin_ps) -max_buffer_percent $cts(hold_buffer_percent)
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_1_global_route_incremental_congestion.rpt

# Place decap ahead of detailed routing
insert_decap_cells $decap(cells) $decap(bin_um) $decap(min_density) $decap(max_density)
check_placement -verbose
report_spares 5_1_global_route

estimate_parasitics -global_routing
report_timing_summary 5_1_global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_1_global_route_electrical.txt
save_checkpoint 5_1_global_route
