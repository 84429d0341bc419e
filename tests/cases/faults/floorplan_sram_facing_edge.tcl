# deliberate test bug: the calibration SRAM mirrored, its pins against the east edge
# level: slice
# damages: placed
# expect: FAIL macro orientation

read_db $::env(FAULT_IN)
set sram [[ord::get_db_block] findInst u_calibration.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setPlacementStatus FIRM
write_db $::env(FAULT_OUT)
