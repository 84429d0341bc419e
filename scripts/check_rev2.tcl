# Dump of macros and pins for the revision check

set database_file $::env(REV2_DB)
set dump_file $::env(REV2_DUMP)
if {![file isfile $database_file]} {
  error "check_rev2: missing database $database_file"
}
read_db $database_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check_rev2: no block in $database_file"
}
set dump [open $dump_file w]

# Write units and die
puts $dump "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write the macro instances
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lassign [$inst getOrigin] x y
  puts $dump "inst [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}

# Write every port with the boxes of its pins
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  puts $dump "port $name [$bterm getSigType] [$bterm getIoType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $dump "box $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

puts $dump "end"
close $dump
puts "check_rev2: wrote $dump_file from $database_file"
