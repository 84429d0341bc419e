# Slice with two cells in five swapped to SLVT

read_db $::env(FAULT_IN)
set db [ord::get_db]

# Collect the RVT and LVT cells, the spares aside as the check counts them
set candidates {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  incr cells
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    lappend candidates [list $inst $stem]
  }
}

# Swap until 40% of the cells are SLVT
set slvt [expr {$cells - [llength $candidates]}]
set target [expr {int(ceil(0.40 * $cells))}]
foreach candidate $candidates {
  if {$slvt >= $target} {
    break
  }
  lassign $candidate inst stem
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
puts "fault: $slvt of $cells cells are SLVT"
write_db $::env(FAULT_OUT)
