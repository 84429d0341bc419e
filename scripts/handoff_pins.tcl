# Pin placement table

set database $::env(HANDOFF_DB)
set table_path $::env(HANDOFF_PINS)
if {![file exists $database] || [file size $database] == 0} {
  error "handoff_pins: $database is missing or empty"
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Name the die edges that a box lies on, or core for a pin inside the die
proc box_edges {box} {
  global die
  set edges {}
  if {[$box yMax] == [$die yMax]} {
    lappend edges north
  }
  if {[$box yMin] == [$die yMin]} {
    lappend edges south
  }
  if {[$box xMin] == [$die xMin]} {
    lappend edges west
  }
  if {[$box xMax] == [$die xMax]} {
    lappend edges east
  }
  if {[llength $edges] == 0} {
    return core
  }
  return [join $edges +]
}

# Write one line for every box of every pin, in port order
set rows {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set use [string tolower [$bterm getSigType]]
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lappend rows [list $name $direction $use $layer [box_edges $box] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / double($dbu)}]}]]
      incr boxes
    }
  }
  if {$boxes == 0} {
    lappend unplaced $name
  }
}
if {[llength $unplaced] > 0} {
  error "handoff_pins: [llength $unplaced] ports without a pin shape: [lrange $unplaced 0 9]"
}

set channel [open $table_path.new w]
puts $channel "name,direction,use,layer,edge,x_min,y_min,x_max,y_max"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $channel [join $row ,]
}
close $channel
file rename -force $table_path.new $table_path
puts "handoff_pins: wrote [llength $rows] pin shapes of [llength [$block getBTerms]] ports to $table_path"
