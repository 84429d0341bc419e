# Channel taps

# Find the rows that tapcell left without a tap
set tap_master [$db findMaster $floorplan(tap_cell)]
set tapped_rows [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} {
    continue
  }
  set box [$inst getBBox]
  dict lappend tapped_rows [$box yMin] [$box xMin]
}

# Add a tap at the west end of each such row
set added 0
set row_count 0
foreach row [$block getRows] {
  incr row_count
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tapped_rows [$box yMin]]} {
    foreach x [dict get $tapped_rows [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    continue
  }
  set inst [odb::dbInst_create $block $tap_master TAP_CHANNEL_$added]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
puts "channel_taps: $added of $row_count rows had no tap and got one"
