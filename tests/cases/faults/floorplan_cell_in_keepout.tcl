# deliberate test bug: a standard cell placed against the pin edge of a matrix SRAM
# level: slice
# damages: placed
# expect: FAIL keep-outs

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set sram [[$block findInst u_matrix_even.u_macro] getBBox]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    $inst setLocation [expr {[$sram xMin] - [$master getWidth]}] [$sram yMin]
    $inst setPlacementStatus PLACED
    break
  }
}
write_db $::env(FAULT_OUT)
