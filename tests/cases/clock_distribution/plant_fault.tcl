# Weak leaf buffer ahead of one slice's clock pin

set source_db $::env(CLOCK_FAULT_SOURCE_DB)
set faulted_db $::env(CLOCK_FAULT_DB)
set slice_name $::env(CLOCK_FAULT_SLICE)
set weak_name $::env(CLOCK_FAULT_CELL)

read_db $source_db
set block [ord::get_db_block]

# Find the buffer that drives the slice's clock pin alone
set slice_inst [$block findInst $slice_name]
if {$slice_inst eq "NULL"} {
  error "plant_fault: no instance $slice_name"
}
set clock_net [[$slice_inst findITerm core_clk] getNet]
if {$clock_net eq "NULL"} {
  error "plant_fault: $slice_name/core_clk is not connected"
}
set driver {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "" || [llength [$clock_net getITerms]] != 2 || [llength [$clock_net getBTerms]] != 0} {
  error "plant_fault: [$clock_net getName] is not a leaf net from one buffer to $slice_name/core_clk"
}
set strong_name [[$driver getMaster] getName]
if {![string match BUF* $strong_name]} {
  error "plant_fault: [$driver getName] is a $strong_name, not a buffer"
}

# Swap in the weak cell
# Only the master changes, so every net keeps its name and the base SPEF
# still covers the copy. The copy is for timing alone: its layout is not legal.
set weak [[ord::get_db] findMaster $weak_name]
if {$weak eq "NULL" || ![$driver swapMaster $weak]} {
  error "plant_fault: cannot swap [$driver getName] to $weak_name"
}
write_db $faulted_db
set channel [open [file rootname $faulted_db].net w]
puts $channel [$clock_net getName]
close $channel
puts "plant_fault: [$driver getName] ahead of $slice_name/core_clk swapped from $strong_name to $weak_name on net [$clock_net getName], written to $faulted_db"
