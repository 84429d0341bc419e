# deliberate test bug: one scan flop put back to the plain flop
# level: slice
# damages: placed
# expect: FAIL scan flops

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^SDFHx(\d)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
    set name [$inst getName]
    set location [$inst getLocation]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$flavour] $name]
    foreach pin {D CLK QN} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    break
  }
}
write_db $::env(FAULT_OUT)
