# Receive leg report

# Find the centres of cells and pins in um
proc cell_center {inst} {
  set box [$inst getBBox]
  set dbu $::dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_center {name} {
  set box [[$::block findBTerm $name] getBBox]
  set dbu $::dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Measure a Manhattan distance
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find each stage's flop for every bit
# The database keeps the netlist's escapes in names, so they are dropped first.
foreach stage $receive(stages) {
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^[string map {. \\.} $stage]\\.out_(data\\\[\\d+\\\]|valid)" $name all bit]} {
      set flop($stage,$bit) $inst
    }
  }
}

# Measure the three legs of each bit
lassign $receive(stages) first second
set legs {{} {} {}}
set centers [dict create]
foreach port [concat rx_in_valid [lsort -dictionary [lmap b [$block getBTerms] {
  if {[string match rx_in_data* [$b getName]]} {$b getName} else continue
}]]] {
  set bit [string map {rx_in_ ""} $port]
  if {![info exists flop($first,$bit)] || ![info exists flop($second,$bit)]} {
    error "rx_report: no stage flops for $port"
  }
  set west [pin_center $port]
  set east [pin_center [string map {rx_in_ rx_out_} $port]]
  set one [cell_center $flop($first,$bit)]
  set two [cell_center $flop($second,$bit)]
  lset legs 0 end+1 [distance $west $one]
  lset legs 1 end+1 [distance $one $two]
  lset legs 2 end+1 [distance $two $east]
  dict lappend centers $first $one
  dict lappend centers $second $two
}

set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
dict for {stage points} $centers {
  set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
  puts [format "rx_report: %s centred at (%.1f, %.1f) um, %.3f of the die width" $stage $x $y [expr {$x / $die_width}]]
}
foreach index {0 1 2} {
  set values [lindex $legs $index]
  set total [tcl::mathop::+ {*}$values]
  puts [format "rx_report: leg %d, %d bits, Manhattan length %.1f min, %.1f mean, %.1f max um" \
    [expr {$index + 1}] [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Report each leg's worst setup slack
lassign $receive(stages) first second
set legs [list \
  [list -from [get_ports {rx_in_valid rx_in_data[*]}]] \
  [list -from [get_cells $first.*] -to [get_cells $second.*]] \
  [list -to [get_ports {rx_out_valid rx_out_data[*]}]]]
foreach leg $legs index {1 2 3} {
  set path [lindex [find_timing_paths {*}$leg -path_delay max -group_path_count 1 -sort_by_slack] 0]
  puts [format "rx_report: leg %d worst setup slack %.1f ps" $index [get_property $path slack]]
}
