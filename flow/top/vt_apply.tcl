# Threshold-voltage ECO, second session: apply the swaps

# The swaps that the first session found (flow/top/vt_find.tcl) go onto the
# repair stage's database as routed. A swap keeps the cell's footprint and
# pins, so no wire is touched. Without swaps the database is passed on.

source flow/scripts/platform.tcl
source $::env(FLOW_CONFIG)
set out $::env(FLOW_OUT)

set channel [open $out/reports/6_vt_swaps.txt]
set swaps [split [string trim [read $channel]] \n]
close $channel
if {[llength $swaps] == 0} {
  # The copy keeps the source's date, which is older than the stage's stamp,
  # and make would then run the stage again at every call, also in the
  # concurrent makes of one sign-off step, where the runs overwrote each
  # other's files. The copy is dated now, as the repair stage does.
  file copy -force $out/6_eco.odb $out/6_vt.odb
  file mtime $out/6_vt.odb [clock seconds]
  puts "vt_eco: no swaps, $out/6_eco.odb passed on"
  exit 0
}

foreach path [kit_lef_files $design(vt) {}] {
  read_lef $path
}
read_lef $slice(lef)
read_db $out/6_eco.odb
set db [ord::get_db]
set block [ord::get_db_block]
foreach line $swaps {
  lassign $line name master
  set inst [$block findInst $name]
  set new [$db findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    error "vt_eco: cannot swap $name to $master"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "vt_eco: $master has another footprint than [$old getName]"
  }
  $inst swapMaster $new
  puts "vt_eco: $name is $master"
}
write_db $out/6_vt.odb
puts "vt_eco: wrote $out/6_vt.odb with [llength $swaps] swaps"
