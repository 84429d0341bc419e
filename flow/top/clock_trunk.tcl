# Clock trunk and sink groups

set db [ord::get_db]
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]

# Make a placed clock buffer that drives a new clock net
proc trunk_buffer {name master x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Drive an input from the output of a trunk buffer
proc trunk_connect {driver iterm} {
  $iterm disconnect
  $iterm connect [[$driver findITerm Y] getNet]
}

# Build the trunk along the north strip
# A binary tree over the slice pins, west to east, with a repeater halfway
# along each of the two widest spans, gives every slice pin the same cells,
# loads and wire lengths from the port.
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice(master)} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
  }
}
set trunk_y [expr {$slice_top + round(($floorplan(slice_halo) + $trunk(row) * $floorplan(row_height)) * $dbu)}]
# Each leaf drives one slice pin alone. A tap beside it, on the same input,
# feeds the top's sink groups of that column, so that their wires do not load
# the leaf.
set row_height [expr {round($floorplan(row_height) * $dbu)}]
set leaves {}
set taps {}
foreach pin $slice_pins {
  set column [llength $leaves]
  set leaf [trunk_buffer clk_trunk_leaf_$column $trunk(leaf_buffer) [lindex $pin 0] $trunk_y]
  [lindex $pin 1] connect [[$leaf findITerm Y] getNet]
  lappend leaves $leaf
  lappend taps [trunk_buffer clk_trunk_tap_$column $trunk(leaf_buffer) [lindex $pin 0] [expr {$trunk_y - $row_height}]]
}

# Join the branches pair by pair up to two halves
set branches {}
foreach leaf $leaves tap $taps {
  lappend branches [list $leaf $tap]
}
set depth 0
while {[llength $branches] > 2} {
  set joined {}
  foreach {west east} $branches {
    set x [expr {([[[lindex $west 0] getBBox] xMin] + [[[lindex $east 0] getBBox] xMin]) / 2}]
    set node [trunk_buffer clk_trunk_${depth}_[llength $joined] $trunk(node_buffer) $x $trunk_y]
    foreach load [concat $west $east] {
      trunk_connect $node [$load findITerm A]
    }
    lappend joined [list $node]
  }
  set branches $joined
  incr depth
}
set branches [lmap branch $branches {lindex $branch 0}]

# Repeat each half midway to the root beside the port
set root_x [expr {([[[lindex $branches 0] getBBox] xMin] + [[[lindex $branches 1] getBBox] xMin]) / 2}]
set root [trunk_buffer clk_trunk_root $trunk(root_buffer) $root_x $trunk_y]
foreach half $branches side {west east} {
  set x [expr {($root_x + [[$half getBBox] xMin]) / 2}]
  set repeater [trunk_buffer clk_trunk_repeater_$side $trunk(node_buffer) $x $trunk_y]
  trunk_connect $repeater [$half findITerm A]
  trunk_connect $root [$repeater findITerm A]
}
set top_sinks [$port_net getITerms]
[$root findITerm A] connect $port_net
puts [format "clock_trunk: root at (%.2f, %.2f) um and %d leaves over the slice clock pins" \
  [expr {$root_x / double($dbu)}] [expr {$trunk_y / double($dbu)}] [llength $leaves]]

# Group the top's own sinks by the slice column that they stand over
# Each clock gate is a group of its own, since the builder does not balance
# gated branches against free ones. Every group gets a root buffer, fed from
# the trunk tap of its column, and a tree of its own below.
set groups {}
foreach iterm $top_sinks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set column 0
  set nearest {}
  foreach pin $slice_pins {
    set distance [expr {abs([lindex $pin 0] - $x)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set column [lsearch $slice_pins $pin]
    }
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend groups gate_[llength [dict keys $groups]]:$column $iterm
  } else {
    dict lappend groups column_$column:$column $iterm
  }
}
set group_roots {}
set gated_nets {}
foreach key [lsort [dict keys $groups]] {
  lassign [split $key :] name column
  set sinks [dict get $groups $key]
  set x 0
  set y 0
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    if {[string match gate_* $name]} {
      set gated [[[$iterm getInst] findITerm GCLK] getNet]
      $gated setSigType CLOCK
      lappend gated_nets [$gated getName]
    }
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set group_root [trunk_buffer clk_group_$name $trunk(group_buffer) $x $y]
  foreach iterm $sinks {
    trunk_connect $group_root $iterm
  }
  [$group_root findITerm A] connect [[[lindex $taps $column] findITerm Y] getNet]
  lappend group_roots $group_root
  puts [format "clock_trunk: group %s of %d sinks at (%.2f, %.2f) um from tap %d" \
    $name [llength $sinks] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $column]
}
global_connect
