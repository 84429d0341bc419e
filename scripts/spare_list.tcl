# Spare cell list

set database $::env(HANDOFF_DB)
set list_path $::env(HANDOFF_SPARES)
if {![file exists $database] || [file size $database] == 0} {
  error "spare_list: $database is missing or empty"
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set design_name [$block getName]

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Find the spare cells and their clusters
# Only the name marks a spare. Decap (decap_<n>) and fill are left out, and
# an instance named spare_ outside the cluster naming stops the list.
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set rows {}
set clusters [dict create]
set misnamed {}
set unplaced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^(spare_c[0-9]+)_(tie_lo|[A-Za-z0-9_]+_[0-9]+)$} $name -> cluster]} {
    lappend misnamed $name
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  lassign [$inst getLocation] x y
  lappend rows [list $name [[$inst getMaster] getName] [microns $x] [microns $y] [dict get $def_orient [$inst getOrient]]]
  dict lappend clusters $cluster [$inst getBBox]
}

# Refuse a level without spares or with spares that cannot be listed
if {[llength $misnamed] > 0} {
  error "spare_list: $design_name: [llength $misnamed] instances named spare_ fit no cluster name spare_c<NN>_<kind>_<i> or spare_c<NN>_tie_lo: [lrange $misnamed 0 9]"
}
if {[llength $unplaced] > 0} {
  error "spare_list: $design_name: [llength $unplaced] spare cells are not placed: [lrange $unplaced 0 9]"
}
if {[llength $rows] == 0} {
  error "spare_list: $design_name: no spare cell in $database (no instance named spare_)"
}

# Write the cells, then each cluster's cell count and centre
# A cell's location is its lower left corner as placed, as in DEF, and a
# cluster's centre is that of the box around its cells.
set channel [open $list_path.new w]
puts $channel "instance master x_um y_um orientation"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $channel [join $row " "]
}
puts $channel ""
puts $channel "cluster cells centre_x_um centre_y_um"
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set boxes [dict get $clusters $cluster]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set line "$cluster [llength $boxes] [microns [expr {($left + $right) / 2.0}]] [microns [expr {($bottom + $top) / 2.0}]]"
  puts $channel $line
  puts "spare_list: $design_name cluster $line"
}
close $channel
file rename -force $list_path.new $list_path
puts "spare_list: $design_name: wrote [llength $rows] spare cells in [dict size $clusters] clusters to $list_path"
