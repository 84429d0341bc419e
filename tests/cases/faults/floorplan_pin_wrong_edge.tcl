# deliberate test bug: drv_valid moved from the south edge to the north edge
# level: slice
# damages: placed
# expect: FAIL pin sides

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set box [lindex [[lindex [[$block findBTerm drv_valid] getBPins] 0] getBoxes] 0]
set dbu [$block getDbUnitsPerMicron]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
set y [expr {double([[$block getDieArea] yMax]) / $dbu}]
place_pin -pin_name drv_valid -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
write_db $::env(FAULT_OUT)
