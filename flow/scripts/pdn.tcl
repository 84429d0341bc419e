# Power grid

source flow/scripts/load.tcl
load_checkpoint 2_1_floorplan

source $pdn(script)

# Fail on a supply net that does not reach every pin
foreach net_name $pdn(nets) {
  check_power_grid -net $net_name
}

# Fail on any supply pin of an instance left without a net
set block [ord::get_db_block]
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  utl::error FLW 3 "[llength $open_pins] supply pins without a net: [lrange $open_pins 0 9]"
}
puts "supply: every supply pin is connected"

save_checkpoint 2_2_pdn
