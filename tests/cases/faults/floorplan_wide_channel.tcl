# deliberate test bug: the east slice moved 4.32 um further east
# level: top
# damages: floorplan
# expect: FAIL slice row

read_db $::env(FAULT_IN)
set slice [[ord::get_db_block] findInst u_slice_7]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 4320}] $y
$slice setPlacementStatus FIRM
write_db $::env(FAULT_OUT)
