# deliberate test bug: one east halo output a track above its west partner
# level: slice
# damages: placed
# expect: FAIL pin order

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set box [lindex [[lindex [[$block findBTerm {halo_e_out_phase[0]}] getBPins] 0] getBoxes] 0]
set dbu [$block getDbUnitsPerMicron]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu + 0.048}]
place_pin -pin_name {halo_e_out_phase[0]} -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
write_db $::env(FAULT_OUT)
