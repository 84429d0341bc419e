# Scan chain stitching

# Find the clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Return the centre of a box in dbu
proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock
set chain_flops [dict create]
foreach chain $scan(top_chains) {
  dict set chain_flops [dict get $chain clock] {}
}
set stray {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $chain_flops $clock]} {
    lappend stray "[$inst getName] ($clock)"
    continue
  }
  dict lappend chain_flops $clock $inst
}
if {[llength $stray] > 0} {
  error "scan_stitch: [llength $stray] scan flops on no chain's clock: [lrange $stray 0 9]"
}

# Order flops by nearest neighbour from a point
proc nearest_tour {entries x y} {
  set order {}
  set length 0
  while {[llength $entries] > 0} {
    set best 0
    set best_distance {}
    set position 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    lassign [lindex $entries $best] inst x y
    lappend order $inst
    set length [expr {$length + $best_distance}]
    set entries [lreplace $entries $best $best]
  }
  return [list $order $length]
}

# Read the chain order of the base revision, where one is given
set base_orders {}
if {[info exists ::env(OPA_SCAN_ORDER)] && $::env(OPA_SCAN_ORDER) ne ""} {
  set channel [open $::env(OPA_SCAN_ORDER)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) } $line -> index]} {
      dict set base_orders $index {}
    } elseif {[string trim $line] ne ""} {
      dict lappend base_orders $index [string trim $line]
    }
  }
  close $channel
  puts "scan_stitch: chain order from $::env(OPA_SCAN_ORDER)"
}

# Stitch each chain in two tours, so that both of its ends lie beside its ports
# The west tour leaves from the scan input, the east tour is built backwards
# from the scan output. The flops at the ends are on port paths, and flops
# near the ports keep a clock arrival near the tree's mean. The flops have QN
# alone, so each link inverts the shifted bit.
set record [open $out/reports/scan_chains.txt w]
foreach chain $scan(top_chains) {
  set index [dict get $chain index]
  set clock [dict get $chain clock]
  set input_term [$block findBTerm "scan_in\[$index\]"]
  set output_term [$block findBTerm "scan_out\[$index\]"]

  lassign [box_center [$input_term getBBox]] input_x input_y
  lassign [box_center [$output_term getBBox]] output_x output_y
  set middle [expr {($input_x + $output_x) / 2}]
  set west {}
  set east {}
  foreach inst [dict get $chain_flops $clock] {
    lassign [box_center [$inst getBBox]] x y
    if {$x < $middle} {
      lappend west [list $inst $x $y]
    } else {
      lappend east [list $inst $x $y]
    }
  }
  lassign [nearest_tour $west $input_x $input_y] west_order west_length
  lassign [nearest_tour $east $output_x $output_y] east_order east_length
  set order [concat $west_order [lreverse $east_order]]
  set length [expr {$west_length + $east_length}]

  # Take the base revision's order instead, where one is given
  # The second revision keeps the base revision's logic, and the order of a
  # chain is part of it.
  if {[dict exists $base_orders $index]} {
    set names [dict get $base_orders $index]
    if {[lsort [lmap inst $order {$inst getName}]] ne [lsort $names]} {
      error "scan_stitch: chain $index holds other flops than in $::env(OPA_SCAN_ORDER)"
    }
    set order [lmap name $names {$block findInst $name}]
    set length 0
    lassign [list $input_x $input_y] x y
    foreach inst $order {
      lassign [box_center [$inst getBBox]] next_x next_y
      set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
      lassign [list $next_x $next_y] x y
    }
  }

  # Connect the scan input port to the first flop
  set input_net [$input_term getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input_term connect $input_net
  }
  set previous $input_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Drive the scan output port from the last flop
  # Synthesis left a buffer from a tie cell on the port; its input moves to the chain.
  set output_net [$output_term getNet]
  set driver {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "scan_stitch: scan_out\[$index\] has no driver to take over"
  }
  set driver_input [[$driver getInst] findITerm A]
  if {$driver_input eq "NULL"} {
    error "scan_stitch: scan_out\[$index\] is driven by [[$driver getInst] getName], not by a buffer"
  }
  set tie_net [$driver_input getNet]
  $driver_input disconnect
  $driver_input connect $previous

  # Remove the tie cell once nothing else reads it
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    puts "scan_stitch: removed [$tie getName], which tied the scan outputs low"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts [format "scan_stitch: chain %d on %s, %d flops, %.0f um between flops" \
    $index $clock [llength $order] [expr {$length / double($dbu)}]]
  puts $record "chain $index clock $clock length [llength $order]"
  foreach inst $order {
    puts $record "  [$inst getName]"
  }
}
close $record
