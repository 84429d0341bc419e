# deliberate test bug: 3% of the core added in buffers before placement
# level: slice
# damages: floorplan
# expect: FAIL utilization

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set count [expr {int(0.03 * [$core dx] * [$core dy] / ([$buffer getWidth] * [$buffer getHeight]))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer fault_buffer_$index
}
write_db $::env(FAULT_OUT)
