# Top clock trees

source flow/top/libraries.tcl
read_db $out/3_place.odb
source flow/top/timing_setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner $timing(report_corner)

# Set the clock wire model
# The platform's clock model has M5's capacitance at 51 ohm/um; the trees run
# on M5 and above, at 19 ohm/um.
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal [join $place(routing_layers) -] -clock [join $place(clock_layers) -]

# Take the slice clock pins off the clock net
# The slices get a trunk of their own below, and the builder clocks only the
# top's registers and clock gates.
set port_net [[$block findBTerm core_clk] getNet]
set slice_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $slice(master)} {
    set box [$iterm getBBox]
    lappend slice_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
  }
}
set slice_pins [lsort -integer -index 0 $slice_pins]
if {[llength $slice_pins] != $trunk(slices)} {
  error "cts: found [llength $slice_pins] slice clock pins on core_clk, expected $trunk(slices)"
}
foreach pin $slice_pins {
  [lindex $pin 1] disconnect
}
puts "cts: took [llength $slice_pins] slice clock pins off core_clk"

# Build the slices' trunk and the root buffers of the top's sink groups
source flow/top/clock_trunk.tcl

# Build a tree below each group root, for the clock gates' outputs and for hclk
set tree_nets $gated_nets
foreach group_root $group_roots {
  if {![string match clk_group_gate_* [$group_root getName]]} {
    lappend tree_nets [[[$group_root findITerm Y] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) -clk_nets $tree_nets {*}$cts(args)

# Give each register on a branch net a leaf of its own
# The builder can leave a register on a net that also drives the next level's
# leaves, one buffer ahead of its group: in the second revision of the whole
# run of commit 05dbdcd, u_rx_stage_1.out_data[1] hung so from receive stage
# 1's first level and was clocked 31.5 ps before its group's mean at SS. Such
# registers get a buffer of their siblings' master, which the leaf move below
# places on them, so that they sit at the leaves' level.
proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
set branch_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set branch [$output getNet]
  set sibling ""
  set registers {}
  foreach iterm [$branch getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst} {
      continue
    }
    if {[is_clock_buffer $sink]} {
      set sibling $sink
    } else {
      lappend registers $iterm
    }
  }
  if {$sibling eq "" || [llength $registers] == 0} {
    continue
  }
  set leaf_name clkbuf_branch_${branch_leaves}_[$branch getName]
  set leaf [odb::dbInst_create $block [$sibling getMaster] $leaf_name]
  $leaf setLocation {*}[[[lindex $registers 0] getInst] getLocation]
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $branch
  [$leaf findITerm Y] connect $leaf_net
  foreach iterm $registers {
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] hung from branch [$branch getName]; it gets leaf $leaf_name"
    $iterm disconnect
    $iterm connect $leaf_net
  }
  incr branch_leaves
}
puts "cts: gave $branch_leaves branch nets' registers a leaf of their own"

# Move each leaf of the trees onto its registers
# The builder may leave a leaf at a branch point of the tree, away from the
# registers that it drives, and their clock pins then see the long wire's
# slew. A leaf that stands more than cts(leaf_move_um) from the centre of its
# sinks goes to that centre, and its parent drives the longer wire instead.
# The clock buffers are legalized below.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [[$output getNet] getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst} {
      continue
    }
    if {[string match clkbuf_* [$sink getName]] || [string match clk_* [$sink getName]]} {
      set leaf 0
      break
    }
    set box [$sink getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$leaf || [llength $xs] == 0} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set box [$inst getBBox]
  set distance [expr {(abs(($x - ([$box xMin] + [$box xMax]) / 2)) + abs(($y - ([$box yMin] + [$box yMax]) / 2))) / double($dbu)}]
  if {$distance > $cts(leaf_move_um)} {
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    incr moved
  }
}
puts "cts: moved $moved tree leaves onto their registers"

# Clock every group with the slices' mean register arrival
set_propagated_clock [all_clocks]
source flow/top/clock_balance.tcl

# Time with the built trees
# The port budgets move to the mean register arrival once the SDC is read again.
set ::clock_tree_built 1
source flow/top/timing_setup.tcl
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement
puts [format "cts: after the trees, %s corner setup WNS %.1f ps, TNS %.1f ps, %s corner hold WNS %.1f ps" \
  $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
  $timing(hold_corner) [sta::worst_slack -corner $timing(hold_corner) -min]]

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $cts(setup_margin_ps) -repair_tns 100
repair_timing -hold -hold_margin $cts(hold_margin_ps) -setup_margin $cts(setup_margin_ps)

# Legalize. No optimize_mirroring, as at placement (design review S14).
detailed_placement
check_placement -verbose
report_spares 4_cts
estimate_parasitics -placement

# Report the trees
set clock_stage 4_cts
source flow/top/clock_report.tcl

# Report timing at both corners
set wns [sta::worst_slack -corner $corner -max]
set tns [sta::total_negative_slack -corner $corner -max]
set fast_wns [sta::worst_slack -corner $timing(hold_corner) -max]
set hold [sta::worst_slack -corner $timing(hold_corner) -min]
set slow_hold [sta::worst_slack -corner $corner -min]
puts [format "cts: after repair, setup WNS %.1f ps at %s and %.1f ps at %s, TNS %.1f ps, hold WNS %.1f ps at %s and %.1f ps at %s" \
  $wns $corner $fast_wns $timing(hold_corner) $tns $hold $timing(hold_corner) $slow_hold $corner]
report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/reports/4_cts_setup.txt
report_checks -path_delay min -corner $timing(hold_corner) -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/reports/4_cts_hold.txt
report_design_area

set record [open $out/reports/4_cts.txt w]
puts $record [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nfast_setup_wns_ps %.1f\nhold_wns_ps %.1f\nslow_hold_wns_ps %.1f" \
  $wns $tns $fast_wns $hold $slow_hold]
close $record

write_db $out/4_cts.odb
puts "cts: wrote $out/4_cts.odb"
