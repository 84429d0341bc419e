# Spare cells and decap

# Sample points on the rows, one every step in x and every few rows in y
proc row_samples {step_um row_step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($step_um * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
  }
  set samples {}
  set index 0
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row y x0 x1 y1
    if {$index % $row_step == 0} {
      for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        lappend samples [list $x [expr {($y + $y1) / 2}]]
      }
    }
    incr index
  }
  return $samples
}

# Row samples that the spares must reach: every one, or where a level sets
# a logic margin, those within that margin of a functional cell as placed
# when the spares went in (noted in reports/spare_logic.txt), so that the
# clock tree and later repair buffers do not move the rule
proc spare_samples {step_um row_step} {
  global spares out
  set samples [row_samples $step_um $row_step]
  if {![info exists spares(logic_margin_um)]} {
    return $samples
  }
  set block [ord::get_db_block]
  set margin [expr {round($spares(logic_margin_um) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  if {[file exists $out/reports/spare_logic.txt]} {
    set channel [open $out/reports/spare_logic.txt]
    set boxes [split [string trim [read $channel]] \n]
    close $channel
  } else {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match spare_* [$inst getName]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
      }
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set cells [dict create]
  foreach box $boxes {
    dict lappend cells "[expr {[lindex $box 0] / $margin}],[expr {[lindex $box 1] / $margin}]" $box
  }
  set kept {}
  foreach sample $samples {
    lassign $sample x y
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$x / $margin + $dx}],[expr {$y / $margin + $dy}]"
        if {$near || ![dict exists $cells $key]} {
          continue
        }
        foreach box [dict get $cells $key] {
          lassign $box x0 y0 x1 y1
          if {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1) <= $margin} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      lappend kept $sample
    }
  }
  return $kept
}

# Largest Manhattan distance from any sample to its nearest centre, in dbu
proc largest_distance {samples centres} {
  set worst 0
  set worst_at {}
  foreach sample $samples {
    lassign $sample x y
    set nearest {}
    foreach centre $centres {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at $sample
    }
  }
  return [list $worst $worst_at]
}

# Choose cluster centres on a lattice whose diamonds of the aim's radius
# tile the core, each moved to the nearest row sample, and add centres
# farthest-first until every sample lies within the aim of one
proc spare_centres {aim_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set aim [expr {round($aim_um * $dbu)}]
  set samples [spare_samples 2.0 8]
  set core [$block getCoreArea]

  # Lattice points that have rows nearby
  set centres {}
  for {set i 0} {[$core xMin] + $i * $aim <= [$core xMax] + $aim} {incr i} {
    for {set j 0} {[$core yMin] + $j * $aim <= [$core yMax] + $aim} {incr j} {
      if {($i + $j) % 2} {
        continue
      }
      set x [expr {[$core xMin] + $i * $aim}]
      set y [expr {[$core yMin] + $j * $aim}]
      set best {}
      foreach sample $samples {
        set distance [expr {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $sample]
        }
      }
      if {$best ne "" && [lindex $best 0] <= $aim / 2 && [lindex $best 1] ni $centres} {
        lappend centres [lindex $best 1]
      }
    }
  }

  return [complete_centres $samples $centres $aim]
}

# Add the farthest sample as a centre until every sample lies within the aim
proc complete_centres {samples centres aim} {
  set nearest {}
  foreach sample $samples {
    set distance -1
    foreach centre $centres {
      set to_centre [expr {abs([lindex $sample 0] - [lindex $centre 0]) + abs([lindex $sample 1] - [lindex $centre 1])}]
      if {$distance < 0 || $to_centre < $distance} {
        set distance $to_centre
      }
    }
    lappend nearest [expr {$distance < 0 ? 1 << 40 : $distance}]
  }
  set added {}
  while 1 {
    set worst -1
    set worst_index 0
    set index 0
    foreach distance $nearest {
      if {$distance > $worst} {
        set worst $distance
        set worst_index $index
      }
      incr index
    }
    if {$worst <= $aim} {
      break
    }
    set centre [lindex $samples $worst_index]
    lappend added $centre
    set updated {}
    foreach sample $samples distance $nearest {
      set new [expr {abs([lindex $sample 0] - [lindex $centre 0]) + abs([lindex $sample 1] - [lindex $centre 1])}]
      lappend updated [expr {min($distance, $new)}]
    }
    set nearest $updated
  }
  return [concat $centres $added]
}

# Clock net of a register, before the tree: its clock pin's net, or the net
# ahead of the clock gate that drives it
proc register_clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  return $net
}

# Functional registers with their places
proc functional_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[$master isSequential] && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend registers [list $x $y $inst]
    }
  }
  return $registers
}

# Functional registers clocked straight from their tree's net, ahead of any
# clock gate. A spare flop takes that net, so it goes beside one of these:
# beside a gated register it would hang on a leaf of another group.
proc ungated_registers {} {
  set registers {}
  foreach register [functional_registers] {
    set inst [lindex $register 2]
    if {[[$inst findITerm CLK] getNet] eq [register_clock_net $inst]} {
      lappend registers $register
    }
  }
  return $registers
}

# Create one cluster at a centre: a tie cell, the mix's gates with every
# input on the tie net, and flops clocked from the given net. Flops go to
# flop_site where one is given, else with the gates about the centre.
proc spare_cluster {index centre mix tie_master clock_net {flop_site ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set name [format "spare_c%02d" $index]
  lassign $centre x y

  set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie_lo]
  set tie_net [odb::dbNet_create $block ${name}_lo]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set cells [list $tie]
  foreach {kind master_name count} $mix {
    if {$kind eq "dff" && $clock_net eq ""} {
      continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 60 "spare master $master_name not found"
    }
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$i]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
          continue
        }
        if {$kind eq "dff" && [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  # Stack the cells in three rows about the centre
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set widths {0 0 0}
  foreach inst $cells position [lrange [lsearch -all $cells *] 0 end] {
    lset widths [expr {$position % 3}] [expr {[lindex $widths [expr {$position % 3}]] + [[$inst getMaster] getWidth]}]
  }
  set offsets [lmap width $widths {expr {-$width / 2}}]
  set flop_offset 0
  foreach inst $cells position [lrange [lsearch -all $cells *] 0 end] {
    set row [expr {$position % 3}]
    if {$flop_site ne "" && [string match *_dff_* [$inst getName]]} {
      # Beside the register, one flop after the other along its row
      $inst setLocation [expr {[lindex $flop_site 0] + $flop_offset}] [lindex $flop_site 1]
      set flop_offset [expr {$flop_offset + [[$inst getMaster] getWidth]}]
    } else {
      $inst setLocation [expr {$x + [lindex $offsets $row]}] [expr {$y + ($row - 1) * $row_height}]
    }
    $inst setPlacementStatus PLACED
    lset offsets $row [expr {[lindex $offsets $row] + [[$inst getMaster] getWidth]}]
  }
  return $cells
}

# Insert every cluster
# Flops go only where a functional register lies within the flop reach of
# the centre, and take that register's clock, since a change that needs a
# flop lands beside registers of its own domain. With spares(flop_beside) set
# to 1, the flops are placed beside the nearest such register instead of at
# the centre, so that the tree builder hangs them on that register's leaf
# without a wire of their own.
proc insert_spares {{centres_file ""}} {
  global spares out
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  file delete $out/reports/spare_logic.txt
  set flop_reach [expr {([info exists spares(flop_reach_um)] ? $spares(flop_reach_um) : $spares(reach_um)) * $dbu}]

  # Take the centres and clocks of another layout's clusters, each moved to
  # the nearest row here, and add clusters where its logic lies beyond their
  # reach, or choose every centre afresh. A moved cluster keeps its flops
  # only if a register still lies within the flop reach, or, with flops
  # placed beside a register, if any register of their net is left.
  set planned {}
  set centres {}
  if {$centres_file ne ""} {
    set samples [row_samples 2.0 8]
    set beside [expr {[info exists spares(flop_beside)] && $spares(flop_beside)}]
    set registers [expr {$beside ? [ungated_registers] : [functional_registers]}]
    set channel [open $centres_file]
    foreach line [split [string trim [read $channel]] \n] {
      lassign $line name x y clock_name
      set best {}
      foreach sample $samples {
        set distance [expr {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $sample]
        }
      }
      set clock_net [expr {$clock_name eq "-" ? "" : [$block findNet $clock_name]}]
      if {$clock_net eq "NULL"} {
        utl::error FLW 65 "clock net $clock_name of $name not found"
      }
      lassign [lindex $best 1] moved_x moved_y
      set nearest {}
      foreach register $registers {
        if {$beside && $clock_net ne "" && [[[lindex $register 2] findITerm CLK] getNet] ne $clock_net} {
          continue
        }
        set distance [expr {abs([lindex $register 0] - $moved_x) + abs([lindex $register 1] - $moved_y)}]
        if {$distance <= $flop_reach && ($nearest eq "" || $distance < [lindex $nearest 0])} {
          set nearest [list $distance [lrange $register 0 1]]
        }
      }
      # Flops placed beside a register keep their clock and go beside the
      # nearest register of that net even beyond the flop reach, so that
      # the revision carries the same spares
      if {$nearest eq "" && $beside && $clock_net ne ""} {
        foreach register $registers {
          if {[[[lindex $register 2] findITerm CLK] getNet] ne $clock_net} {
            continue
          }
          set distance [expr {abs([lindex $register 0] - $moved_x) + abs([lindex $register 1] - $moved_y)}]
          if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [lrange $register 0 1]]
          }
        }
      }
      if {$nearest eq ""} {
        set clock_net ""
      }
      lappend planned [list [lindex $best 1] $clock_net [lindex $nearest 1]]
      lappend centres [lindex $best 1]
    }
    close $channel
    set taken [llength $centres]
    set centres [lrange [complete_centres [spare_samples 2.0 8] $centres [expr {round($spares(aim_um) * $dbu)}]] $taken end]
    puts "spares: $taken cluster centres from $centres_file, [llength $centres] added"
  } else {
    set centres [spare_centres $spares(aim_um)]
  }
  if {[llength $centres] > 0} {
    set registers [expr {[info exists spares(flop_beside)] && $spares(flop_beside) ? [ungated_registers] : [functional_registers]}]
    foreach centre $centres {
      lassign $centre x y
      set nearest {}
      foreach register $registers {
        set distance [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}]
        if {$distance <= $flop_reach && ($nearest eq "" || $distance < [lindex $nearest 0])} {
          set nearest [list $distance [lindex $register 2] [lrange $register 0 1]]
        }
      }
      lappend planned [list $centre [expr {$nearest eq "" ? "" : [register_clock_net [lindex $nearest 1]]}] \
        [lindex $nearest 2]]
    }
  }

  set index 0
  set total 0
  set flops 0
  set record [open $out/reports/spare_centres.txt w]
  foreach cluster $planned {
    lassign $cluster centre clock_net register_site
    lassign $centre x y
    puts $record [format "spare_c%02d %d %d %s" $index $x $y [expr {$clock_net eq "" ? "-" : [$clock_net getName]}]]
    set flop_site [expr {[info exists spares(flop_beside)] && $spares(flop_beside) ? $register_site : ""}]
    set cells [spare_cluster $index $centre $spares(mix) $spares(tie) $clock_net $flop_site]
    incr total [llength $cells]
    foreach inst $cells {
      if {[string match *_dff_* [$inst getName]]} {
        incr flops
      }
    }
    puts [format "spares: cluster spare_c%02d of %d cells at (%.2f, %.2f) um%s" $index [llength $cells] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {$clock_net eq "" ? ", no flop" : ", flops on [$clock_net getName]"}]]
    incr index
  }
  close $record
  puts "spares: $index clusters, $total cells with their tie cells, $flops flops"

  # Note the logic that the clusters serve
  set record [open $out/reports/spare_logic.txt w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    puts $record "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $record

  # Tie the supplies, then keep every spare but the flops from repair. A
  # flop stays free, since the tree builder cannot clock a dont_touch flop.
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_dff_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  # Note every spare, so that later stages can tell that none was lost or resized
  set record [open $out/reports/spares_inserted.txt w]
  foreach inst [lsort -command compare_names [[ord::get_db_block] getInsts]] {
    if {[string match spare_* [$inst getName]]} {
      puts $record "[$inst getName] [[$inst getMaster] getName]"
    }
  }
  close $record
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Spare clusters as placed: name, cell count, centroid
proc placed_clusters {} {
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} {
      lassign [$inst getLocation] x y
      dict lappend clusters $cluster [list $x $y [[$inst getMaster] getName] [string match *_dff_* [$inst getName]]]
    }
  }
  return $clusters
}

# Report the spares and their reach, and stop if a cluster lost a cell or
# a site lies beyond reach
proc report_spares {stage} {
  global spares out
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clusters [placed_clusters]
  set centres {}
  set cells 0
  set masters [dict create]
  dict for {cluster members} $clusters {
    # The centre is that of the gates and the tie cell, since flops may
    # stand beside a register of their own (spares(flop_beside))
    set x 0
    set y 0
    set gates 0
    foreach member $members {
      dict incr masters [lindex $member 2]
      incr cells
      if {[lindex $member 3]} {
        continue
      }
      set x [expr {$x + [lindex $member 0]}]
      set y [expr {$y + [lindex $member 1]}]
      incr gates
    }
    lappend centres [list [expr {$x / $gates}] [expr {$y / $gates}]]
  }
  if {[llength $centres] == 0} {
    utl::error FLW 61 "$stage: no spare cell found"
  }
  lassign [largest_distance [spare_samples 0.5 1] $centres] worst worst_at
  set worst_um [expr {$worst / double($dbu)}]
  set report [open $out/reports/${stage}_spares.txt w]
  puts $report "stage $stage"
  puts $report "clusters [dict size $clusters]"
  puts $report "cells $cells"
  puts $report [format "reach_um %.1f" $worst_um]
  puts $report [format "reach_worst_at_um %.2f %.2f" [expr {[lindex $worst_at 0] / double($dbu)}] [expr {[lindex $worst_at 1] / double($dbu)}]]
  puts $report "reach_limit_um $spares(reach_um)"
  foreach master [lsort [dict keys $masters]] {
    puts $report "master $master [dict get $masters $master]"
  }
  close $report
  puts [format "spares: %s has %d clusters of %d cells, every site within %.1f um of one (at most %.1f um)" \
    $stage [dict size $clusters] $cells $worst_um $spares(reach_um)]
  set inserted [dict create]
  set record [open $out/reports/spares_inserted.txt]
  foreach line [split [string trim [read $record]] \n] {
    dict set inserted {*}$line
  }
  close $record
  set missing 0
  dict for {name master} $inserted {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      puts "spares: $name ($master) is gone or resized"
      incr missing
    }
  }
  if {$missing > 0 || $cells != [dict size $inserted]} {
    utl::error FLW 62 "$stage: $cells spare cells, $missing of the [dict size $inserted] inserted gone or resized"
  }
  if {$worst_um > $spares(reach_um)} {
    utl::error FLW 63 [format "%s: a site at (%.2f, %.2f) um lies %.1f um from the nearest spare cluster" $stage \
      [expr {[lindex $worst_at 0] / double($dbu)}] [expr {[lindex $worst_at 1] / double($dbu)}] $worst_um]
  }
  return $cells
}

# Place decap in the gaps of the rows where the cells leave room
# A decap never abuts another: it keeps one site clear on each side, which
# the filler takes later. Bins fuller than the upper limit get none, so that
# the dense logic keeps its free sites for pin access and repair, bins below
# the lower limit hold no logic that the decap would serve, and no bin is
# filled beyond the fill limit. Fenced regions get none, since the decap
# belongs to no group.
proc insert_decap_cells {masters bin_um min_density max_density {fill_to 1.0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set bin [expr {round($bin_um * $dbu)}]

  # Sort the decap masters from the widest
  set decaps {}
  foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 64 "decap master $name not found"
    }
    lappend decaps [list [$master getWidth] $master]
  }
  set decaps [lsort -integer -decreasing -index 0 $decaps]
  set narrowest [lindex $decaps end 0]

  # Measure the cells' share of each bin
  set used [dict create]
  set rows_area [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      dict incr rows_area "[expr {$x / $bin}],[expr {[$box yMin] / $bin}]" $site_width
    }
  }
  set row_spans [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict incr used "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" [$master getWidth]
  }
  set share [dict create]
  dict for {key area} $rows_area {
    dict set share $key [expr {[dict exists $used $key] ? double([dict get $used $key]) / $area : 0.0}]
  }

  # Treat placement blockages and fenced regions as cells
  set keep_out {}
  foreach blockage [$block getBlockages] {
    lappend keep_out [$blockage getBBox]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend keep_out $box
    }
  }
  foreach area_box $keep_out {
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < [$area_box yMax] && [$box yMax] > [$area_box yMin]} {
        dict lappend row_spans [$box yMin] [list [$area_box xMin] [$area_box xMax]]
      }
    }
  }

  # Fill the gaps of each row, piece by piece where the row is split
  set count 0
  set area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set orient [$row getOrient]
    set spans {}
    if {[dict exists $row_spans $y]} {
      foreach span [dict get $row_spans $y] {
        if {[lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} {
          lappend spans $span
        }
      }
    }
    lappend spans [list [$box xMax] [$box xMax]]
    set start [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span next_start next_end
      set x [expr {$start + $site_width}]
      while 1 {
        set key "[expr {$x / $bin}],[expr {$y / $bin}]"
        set room [expr {min($next_start, [$box xMax]) - $site_width - $x}]
        if {$room < $narrowest} {
          break
        }
        set before [expr {[dict exists $share $key] ? [dict get $share $key] : 0.0}]
        set now [expr {[dict exists $used $key] && [dict exists $rows_area $key] ? double([dict get $used $key]) / [dict get $rows_area $key] : 0.0}]
        if {$before > $max_density || $before < $min_density || ($fill_to < 1.0 && $now >= $fill_to)} {
          set next_bin [expr {($x / $bin + 1) * $bin}]
          set x [expr {[$box xMin] + (($next_bin - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
          continue
        }
        foreach decap $decaps {
          lassign $decap width master
          if {$width <= $room} {
            break
          }
        }
        set inst [odb::dbInst_create $block $master decap_$count]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict incr used $key $width
        incr count
        set area [expr {$area + $width * [$master getHeight]}]
        set x [expr {$x + $width + $site_width}]
      }
      set start [expr {max($start, $next_end)}]
    }
  }
  global_connect
  puts [format "decap: %d cells, %.1f um2" $count [expr {$area / double($dbu * $dbu)}]]
  return $count
}

# Fill the rows around the decap
# The kit's decap cells are spacers, like the filler, and filler_placement
# fills over spacers as if the sites were free. The decap masters count as
# core cells while it runs.
proc fill_rows {fill_cells} {
  set decaps {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match DECAP* [$master getName]]} {
        $master setType CORE
        lappend decaps $master
      }
    }
  }
  filler_placement $fill_cells
  foreach master $decaps {
    $master setType CORE_SPACER
  }
}

# Take out the filler cells, and keep the decap where it is
proc remove_filler_cells {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "fill: took out $removed filler cells"
}

# Count the decap cells by master
proc report_decap {stage} {
  global out
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set masters [dict create]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DECAP* [$master getName]]} {
      dict incr masters [$master getName]
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  set report [open $out/reports/${stage}_decap.txt w]
  puts $report "stage $stage"
  puts $report "cells $count"
  puts $report [format "area_um2 %.1f" $area]
  foreach master [lsort [dict keys $masters]] {
    puts $report "master $master [dict get $masters $master]"
  }
  close $report
  puts [format "decap: %s has %d decap cells, %.1f um2" $stage $count $area]
}
