# deliberate test bug: acc_req_valid moved half an M5 pitch off its track
# level: slice
# damages: placed
# expect: FAIL pins on tracks

read_db $::env(FAULT_IN)
set bpin [lindex [[[ord::get_db_block] findBTerm acc_req_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [expr {[$box xMin] + 24}] [$box yMin] [expr {[$box xMax] + 24}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$shape
write_db $::env(FAULT_OUT)
