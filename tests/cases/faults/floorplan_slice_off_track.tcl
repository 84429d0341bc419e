# deliberate test bug: a slice moved by one site, which is off the M4/M5 track grid
# level: top
# damages: floorplan
# expect: FAIL slice pins on top tracks

read_db $::env(FAULT_IN)
set slice [[ord::get_db_block] findInst u_slice_3]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 54}] $y
$slice setPlacementStatus FIRM
write_db $::env(FAULT_OUT)
