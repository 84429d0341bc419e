# South pin moved by one track

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set name {drv_valid[3]}
set bterm [$block findBTerm $name]
if {$bterm eq "NULL"} {
  error "fault: no port $name in $::env(FAULT_IN)"
}
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]

# Take the step from the layer's own tracks
set tracks [[$block findTrackGrid $layer] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

set shape [list [expr {[$box xMin] + $pitch}] [$box yMin] [expr {[$box xMax] + $pitch}] [$box yMax]]
puts "fault: moved $name on [$layer getName] from x [$box xMin] to [lindex $shape 0] (one track, $pitch dbu) east"
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$shape
write_db $::env(FAULT_OUT)
