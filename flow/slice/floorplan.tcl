# Slice outline and SRAMs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc place_macro_at {inst x y} {
  global dbu
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at [format {%.3f %.3f} $x $y] R0"
}

# Size the core from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.1f um2 at %.0f%%" \
  $cell_area $macro_area $core_area [expr {100 * $floorplan(utilization)}]]

# Put the outline on the common grid of rows, sites and M4/M5 tracks, so
# that every slice pin lands on a track of the top
lassign $floorplan(grid) grid_x grid_y
set margin $floorplan(core_margin)
set core_width [expr {sqrt($core_area / $floorplan(aspect))}]
set die_width [expr {round(($core_width + 2 * $margin) / $grid_x) * $grid_x}]
set core_width [expr {$die_width - 2 * $margin}]
set die_height [expr {round(($core_area / $core_width + 2 * $margin) / $grid_y) * $grid_y}]
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
initialize_floorplan -site $floorplan(site) -die_area [list 0 0 $die_width $die_height] -core_area $core
source $floorplan(tracks)
lassign $core core_x0 core_y0 core_x1 core_y1
set core_actual [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: die %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height [expr {100 * ($cell_area + $macro_area) / $core_actual}]]

# Find the SRAMs
set calibration [$block findInst u_calibration.u_macro]
set matrix_even [$block findInst u_matrix_even.u_macro]
set matrix_odd [$block findInst u_matrix_odd.u_macro]
foreach inst [list $calibration $matrix_even $matrix_odd] {
  if {$inst eq "NULL"} {
    utl::error FLW 20 "an SRAM instance is missing from the netlist"
  }
}

# Stack the SRAMs against the east edge in R0. The kit puts every SRAM pin
# on the west edge, so in R0 the pins face the logic and need no mirror.
# Origins sit on the 0.048 um grid, which puts the pins on M4 tracks.
set site_width 0.054
set track 0.048
proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Put the calibration SRAM in the north-east corner, next to the phase generator
lassign [macro_size $calibration] width height
set x [expr {$core_x0 + [snap_down [expr {$core_x1 - $width - $core_x0}] $site_width]}]
set y [snap_down [expr {$core_y1 - $height}] $track]
place_macro_at $calibration $x $y

# Stack the matrix SRAMs in the south-east corner, even rows below odd rows.
# Higher up they would leave only the narrow column beside them for the
# wiring between the phase generator and the multiply-accumulate unit.
lassign [macro_size $matrix_even] width height
set x [expr {$core_x0 + [snap_down [expr {$core_x1 - $width - $core_x0}] $site_width]}]
set y [expr {ceil($core_y0 / $track - 1e-6) * $track}]
# Leave a gap of whole M4 tracks between them: abutted, the odd SRAM's
# lowest pin sits 48 nm above the even SRAM's M4 obstruction, and its
# wire breaks the M4 spacing rule there.
place_macro_at $matrix_even $x $y
place_macro_at $matrix_odd $x [expr {$y + $height + $floorplan(macro_gap)}]
set matrix_west $x
set matrix_bottom $y
set matrix_top [expr {$y + 2 * $height + $floorplan(macro_gap)}]

# Keep placement at half density in a strip along the matrix SRAM pins, so
# that the hold buffers of about 520 SRAM inputs find room there later
lassign $floorplan(macro_halo) halo_x halo_y
lassign $floorplan(hold_room) strip_width strip_density
set strip [odb::dbBlockage_create $block \
  [expr {round(($matrix_west - $halo_x - $strip_width) * $dbu)}] [expr {round($matrix_bottom * $dbu)}] \
  [expr {round(($matrix_west - $halo_x) * $dbu)}] [expr {round($matrix_top * $dbu)}]]
$strip setMaxDensity [expr {100.0 * $strip_density}]
