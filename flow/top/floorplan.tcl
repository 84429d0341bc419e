# Top floorplan

source flow/top/libraries.tcl
file mkdir $out/reports
read_verilog $out/1_synth.v
link_design $design(name)
source flow/top/timing_setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap in scan flops
if {$scan(swap)} {
  source scripts/scan_swap.tcl
}

# Find the greatest common divisor of two integers
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# Round a length up to a whole number of grid steps
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Read the slice outline
set slice_master [$db findMaster $slice(master)]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
puts [format "floorplan: slice outline %.3f x %.3f um" $slice_width $slice_height]

# Set the grids that slice origins move on
# A step is a whole number of sites or rows and of M4/M5 tracks at once, so the
# slices' own pin tracks fall on the top's.
set site_nm [expr {round($floorplan(site_width) * 1000)}]
set row_nm [expr {round($floorplan(row_height) * 1000)}]
set track_nm [expr {round($floorplan(track_pitch) * 1000)}]
set x_step [expr {$site_nm / [gcd $site_nm $track_nm] * $track_nm / 1000.0}]
set y_step [expr {$row_nm / [gcd $row_nm $track_nm] * $track_nm / 1000.0}]

# Size the slice row
set west_margin [snap_up $floorplan(west_margin) $x_step]
set slice_pitch [snap_up [expr {$slice_width + $floorplan(channel)}] $x_step]
set channel [expr {$slice_pitch - $slice_width}]
if {$channel > $floorplan(channel_max) + 1e-6} {
  error "floorplan: channel of $channel um is over $floorplan(channel_max) um"
}
set row_end [expr {$west_margin + ($slice(count) - 1) * $slice_pitch + $slice_width}]
set die_width [snap_up [expr {$row_end + $floorplan(east_margin)}] $x_step]
set east_margin [expr {$die_width - $row_end}]

# Size the strips
# The first revision's height is a whole number of rows whose 6% is also whole
# rows, so that the second revision's north edge falls on a row boundary.
set south_strip [expr {$floorplan(south_rows) * $floorplan(row_height)}]
if {abs($south_strip / $y_step - round($south_strip / $y_step)) > 1e-6} {
  error "floorplan: south strip of $south_strip um is off the $y_step um grid"
}
set slice_top [expr {$south_strip + $slice_height}]
set shift $floorplan(revision_shift_pct)
set height_step [expr {100 / [gcd $shift 100] * $floorplan(row_height)}]
set die_height_1 [snap_up [expr {$slice_top + $floorplan(north_strip)}] $height_step]
set die_height_2 [expr {$die_height_1 * (100 - $shift) / 100.0}]
set die_height [expr {$floorplan(revision) == 2 ? $die_height_2 : $die_height_1}]

puts [format "floorplan: revision %d, die %.3f x %.3f um" $floorplan(revision) $die_width $die_height]
puts [format "floorplan: margins %.3f west and %.3f east, channels %.3f, slice pitch %.3f" \
  $west_margin $east_margin $channel $slice_pitch]
puts [format "floorplan: south strip %.3f, slice top %.3f, north strip %.3f or %.3f in the second revision" \
  $south_strip $slice_top [expr {$die_height_1 - $slice_top}] [expr {$die_height_2 - $slice_top}]]

# Create the die, rows and tracks
# The core stops one row short of the south and north edges, because a rail on
# the die edge loses its vias.
set core_inset [expr {$floorplan(core_inset_rows) * $floorplan(row_height)}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_inset $die_width [expr {$die_height - $core_inset}]] -site $floorplan(site)
source $floorplan(tracks)

# Place the slices
source flow/top/slices.tcl

# Cut rows and insert taps
tapcell -distance $floorplan(tap_distance) -tapcell_master $floorplan(tap_cell) \
  -endcap_master $floorplan(tap_cell) \
  -halo_width_x $floorplan(slice_halo) -halo_width_y $floorplan(slice_halo)
source flow/top/channel_taps.tcl

# Build the power grid
source flow/top/grid.tcl

# Place the pins
source flow/top/pins.tcl

# Record the floorplan
set record [open $out/reports/floorplan.txt w]
foreach {key value} [list revision $floorplan(revision) die_width $die_width die_height $die_height \
  first_north_edge $die_height_1 second_north_edge $die_height_2 west_margin $west_margin \
  east_margin $east_margin channel $channel slice_pitch $slice_pitch slice_width $slice_width \
  slice_height $slice_height south_strip $south_strip slice_top $slice_top \
  north_strip [expr {$die_height - $slice_top}] receive_low $receive_low receive_high $receive_high] {
  puts $record [format "%s %.3f" $key $value]
}
close $record

# Check and write
report_design_area
write_db $out/2_floorplan.odb
puts "floorplan: wrote $out/2_floorplan.odb"
