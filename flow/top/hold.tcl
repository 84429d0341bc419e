# Hold ECO on the routed database

# The repair stage repairs hold with a margin on the global routes'
# parasitics, and detailed routing can take part of that margin away. In the
# build of commit 6b033d5 the base revision's port path from scan_in[3] to
# slice 3 met hold at FF by 3.3 ps after the repair stage and by 2.1 ps in the
# final stage, missed it by 0.3 ps at sign-off, whose port budgets count from
# a register chosen at one corner alone, and by 4.4 ps in flat timing in the
# shift mode. The threshold-voltage stage cannot mend it: the slower flavour
# of its one buffer gained 2.5 ps.
#
# This stage times the threshold-voltage stage's database on its extracted
# wires. If hold meets the repair stage's margin at both corners, the database
# is passed on. Otherwise hold is repaired to that margin on the extracted
# wires, with the same setup margin, only the new cells are legalized, and
# every net is routed again from the guides.

source flow/top/libraries.tcl
read_db $out/6_vt.odb
set ::clock_tree_built 1
source flow/top/timing_setup.tcl

set block [ord::get_db_block]
set corner $timing(report_corner)
set_routing_layers -signal [join $route(layers) -] -clock [join $route(clock_layers) -]

# The repair stage's margins (flow/top/eco.tcl)
set hold_eco(hold_margin_ps) 8
set hold_eco(setup_margin_ps) 10

proc report_hold_eco {stage} {
  global corner timing
  set values [list [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $timing(hold_corner) -min] \
    [sta::worst_slack -corner $corner -min]]
  puts [format "hold_eco: %s, setup WNS %.1f ps at %s, hold WNS %.1f ps at %s and %.1f ps at %s" \
    $stage [lindex $values 0] $corner [lindex $values 1] $timing(hold_corner) [lindex $values 2] $corner]
  return $values
}

# Read the extracted wires at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [kit_rc_rules]
write_spef $out/6_hold_routed.spef
foreach scene $timing(corners) {
  read_spef -corner $scene $out/6_hold_routed.spef
}
lassign [report_hold_eco "routed"] setup hold slow_hold
report_checks -path_delay min -corner $timing(hold_corner) -group_path_count 20 -format end -digits 1 \
  > $out/reports/6_hold_before.txt

if {$hold >= $hold_eco(hold_margin_ps) && $slow_hold >= $hold_eco(hold_margin_ps)} {
  # The copy is dated now, as the repair stage's is
  file copy -force $out/6_vt.odb $out/6_hold.odb
  file mtime $out/6_hold.odb [clock seconds]
  puts "hold_eco: hold meets the margin of $hold_eco(hold_margin_ps) ps, $out/6_vt.odb passed on"
  exit 0
}

# Note each cell's master and place, the filler cells left out
set before [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# Repair hold with the fill taken out and global routing incremental
remove_filler_cells
global_route -start_incremental
repair_timing -hold -hold_margin $hold_eco(hold_margin_ps) -setup_margin $hold_eco(setup_margin_ps)

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
    puts "hold_eco: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
  }
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
if {$removed > 0} {
  error "hold_eco: the repair removed $removed cells"
}
fill_rows $final(fill_cells)
global_connect
check_placement -verbose
report_spares 6_hold

# Route every signal and clock net again along the updated guides
# A detailed route with only the changed nets' wires taken off, on the
# database of the build of commit 6b033d5 (14 hold buffers, 28 nets), routed
# every net again over the kept wires: the first pass stood at 428,321
# violations at 70% and was stopped. As in the repair stage, every wire goes,
# and the router starts from the guides, which global routing keeps for the
# nets that did not change.
set rewired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "hold_eco: [llength $changed] new or resized cells, $rewired nets to route again"
global_route -end_incremental

set route_threads [expr {[info exists ::env(FLOW_ROUTE_THREADS)] ? $::env(FLOW_ROUTE_THREADS) : $design(threads)}]
set_thread_count $route_threads
detailed_route -output_drc $out/reports/6_hold_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
set_thread_count $design(threads)
set violations [detailed_route_num_drvs]
puts "hold_eco: $violations violations after detailed routing"
if {$violations > 0 || ![design_is_routed -verbose]} {
  error "hold_eco: $violations router violations or unrouted nets after the repair"
}

# Save before extraction, which drops the router's patches
write_db $out/6_hold_eco.odb

# Time the new wires: the stage fails below zero, and reports a margin missed
extract_parasitics -ext_model_file [kit_rc_rules]
write_spef $out/6_hold_eco.spef
foreach scene $timing(corners) {
  read_spef -corner $scene $out/6_hold_eco.spef
}
lassign [report_hold_eco "repaired and routed"] setup hold slow_hold
report_checks -path_delay min -corner $timing(hold_corner) -group_path_count 20 -format end -digits 1 \
  > $out/reports/6_hold_after.txt
if {$setup < 0 || $hold < 0 || $slow_hold < 0} {
  error [format "hold_eco: setup %.1f ps, hold %.1f ps at %s and %.1f ps at %s after the repair" \
    $setup $hold $timing(hold_corner) $slow_hold $corner]
}
if {$hold < $hold_eco(hold_margin_ps) || $slow_hold < $hold_eco(hold_margin_ps)} {
  puts [format "hold_eco: warning: hold %.1f ps at %s and %.1f ps at %s, under the margin of %g ps" \
    $hold $timing(hold_corner) $slow_hold $corner $hold_eco(hold_margin_ps)]
}
file rename -force $out/6_hold_eco.odb $out/6_hold.odb
puts "hold_eco: wrote $out/6_hold.odb"
