# Slice pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
lassign $floorplan(pin_pitch) edge_pitch side_pitch

# Pins go on track centres at the edge; the placer reports each move from
# the given centre to the edge
suppress_message PPL 70

# Bits of a port, least significant first
proc port_bits {name} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp "^${name}\\\[(\\d+)\\\]$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 30 "port $name not found"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc ports_bits {names} {
  set bits {}
  foreach name $names {
    lappend bits {*}[port_bits $name]
  }
  return $bits
}

# Collect the M5 tracks that keep clear of the supply straps
set m5 [$tech findLayer M5]
set m4 [$tech findLayer M4]
set straps {}
foreach net_name $pdn(nets) {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m5 && ![$box isVia]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set clearance [expr {round(0.06 * $dbu)}]
set free_x {}
foreach x [[$block findTrackGrid $m5] getGridX] {
  set clear 1
  foreach strap $straps {
    if {$x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free_x $x
  }
}
set m4_y [[$block findTrackGrid $m4] getGridY]
puts "pins: [llength $straps] M5 straps, [llength $free_x] free M5 tracks"

# Choose free tracks from a start, one pin pitch apart, in one direction
proc pick_tracks {tracks start count pitch direction} {
  global dbu
  set step [expr {round($pitch * $dbu)}]
  if {$direction < 0} {
    set tracks [lreverse $tracks]
  }
  set picked {}
  set last {}
  foreach track $tracks {
    if {($direction > 0 && $track < $start) || ($direction < 0 && $track > $start)} {
      continue
    }
    if {$last eq "" || abs($track - $last) >= $step} {
      lappend picked $track
      set last $track
      if {[llength $picked] == $count} {
        return $picked
      }
    }
  }
  utl::error FLW 31 "only [llength $picked] of $count free tracks"
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

proc place_edge_pin {name layer x y} {
  global dbu
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  if {[$layer getDirection] eq "VERTICAL"} {
    set size {0.024 0.192}
  } else {
    set size {0.192 0.024}
  }
  place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Place core_clk at the middle of the north edge, the start and command
# inputs and the host answer to its west, the host requests to its east
set north_west [ports_bits {scan_in scan_en scan_mode slice_index core_rst_n seq_start seq_step seq_base seq_ready acc_rsp_valid acc_rsp_rdata}]
set north_east [ports_bits {acc_req_valid acc_req_write acc_req_addr acc_req_wdata scan_out}]
set middle [nearest $free_x [expr {round($die_width / 2 * $dbu)}]]
set top [expr {round($die_height * $dbu)}]
place_edge_pin core_clk $m5 $middle $top
set west_tracks [pick_tracks $free_x [expr {$middle - round($edge_pitch * $dbu)}] [llength $north_west] $edge_pitch -1]
foreach name [lreverse $north_west] x $west_tracks {
  place_edge_pin $name $m5 $x $top
}
set east_tracks [pick_tracks $free_x [expr {$middle + round($edge_pitch * $dbu)}] [llength $north_east] $edge_pitch 1]
foreach name $north_east x $east_tracks {
  place_edge_pin $name $m5 $x $top
}
puts [format "pins: north edge %.3f to %.3f um" \
  [expr {double([lindex $west_tracks end]) / $dbu}] [expr {double([lindex $east_tracks end]) / $dbu}]]

# Centre the drive-code stream on the south edge of the column beside the
# matrix SRAMs
set south [ports_bits {drv_valid drv_index drv_code}]
set half [expr {[llength $south] / 2}]
set matrix [$block findInst u_matrix_even.u_macro]
set center [nearest $free_x [expr {[[$matrix getBBox] xMin] / 2}]]
set south_tracks [concat \
  [lreverse [pick_tracks $free_x $center $half $edge_pitch -1]] \
  [lrange [pick_tracks $free_x $center [expr {[llength $south] - $half + 1}] $edge_pitch 1] 1 end]]
foreach name $south x $south_tracks {
  place_edge_pin $name $m5 $x 0
}

# Put the halo links in the band below the calibration SRAM. Each output
# sits at the height of the input of the same index on the opposite edge,
# so the links between neighbouring slices run straight.
set calibration [$block findInst u_calibration.u_macro]
lassign $floorplan(macro_halo) halo_x halo_y
set band_top [expr {[[$calibration getBBox] yMin] - round($halo_y * $dbu)}]
set west_pins [concat [port_bits halo_w_in_phase] [port_bits halo_w_out_phase]]
set east_pins [concat [port_bits halo_e_out_phase] [port_bits halo_e_in_phase]]
if {[llength $west_pins] != [llength $east_pins]} {
  utl::error FLW 32 "halo ports differ in width between the west and east edges"
}
set band_y [pick_tracks $m4_y $band_top [llength $west_pins] $side_pitch -1]
set right [expr {round($die_width * $dbu)}]
foreach west $west_pins east $east_pins y $band_y {
  place_edge_pin $west $m4 0 $y
  place_edge_pin $east $m4 $right $y
}
puts [format "pins: halo band %.3f to %.3f um" \
  [expr {double([lindex $band_y end]) / $dbu}] [expr {double([lindex $band_y 0]) / $dbu}]]
