# Floorplan

source flow/scripts/load.tcl
load_checkpoint 1_synth

# Swap flops for scan flops first, so that the outline is sized on the
# cells that placement will see
if {$scan(swap)} {
  source scripts/scan_swap.tcl
}

# Outline, rows, tracks and macros
source $floorplan(script)
check_macros

# Taps, rows cut around the macros' halos
lassign $floorplan(macro_halo) halo_x halo_y
tapcell \
  -distance $floorplan(tap_distance) \
  -tapcell_master $floorplan(tap_cell) \
  -endcap_master $floorplan(tap_cell) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Give every row that tapcell left bare a tap at its west end. Short rows
# beside a macro get none by default, yet cells may still be placed there.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $floorplan(tap_cell)]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set tap [$inst getBBox]
    dict lappend taps [$tap yMin] [list [$tap xMin] [$tap xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach span [dict get $taps [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {$tapped} {
    continue
  }
  set tap [odb::dbInst_create $block $tap_master TAP_ROW_[incr added]]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
}
puts "taps: $added rows without a tap got one"

report_cells 2_1_floorplan
save_checkpoint 2_1_floorplan
