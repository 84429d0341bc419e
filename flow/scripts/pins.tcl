# Pins

source flow/scripts/load.tcl
load_checkpoint 2_2_pdn

source $floorplan(pins_script)

# Fail on a signal pin that is unplaced or off its layer's tracks
set block [ord::get_db_block]
set faults {}
set placed 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend faults "[$bterm getName] is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "VERTICAL"} {
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
      } else {
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
      }
      if {[lsearch -exact -integer -sorted $tracks $center] < 0} {
        lappend faults "[$bterm getName] is off the [$layer getName] tracks"
      }
    }
  }
  incr placed
}
if {[llength $faults] > 0} {
  utl::error FLW 4 "[llength $faults] pin faults: [lrange $faults 0 9]"
}
puts "pins: $placed signal pins placed, each on a track"

save_checkpoint 2_floorplan
