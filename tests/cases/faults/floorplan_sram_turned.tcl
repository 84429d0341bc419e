# deliberate test bug: the odd matrix SRAM turned a quarter
# level: slice
# damages: placed
# expect: FAIL macro orientation

read_db $::env(FAULT_IN)
set sram [[ord::get_db_block] findInst u_matrix_odd.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient R90
$sram setPlacementStatus FIRM
write_db $::env(FAULT_OUT)
