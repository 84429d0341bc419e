# Slice placement

# Place the slices west to east
for {set index 0} {$index < $slice(count)} {incr index} {
  set inst [$block findInst $slice(prefix)$index]
  if {$inst eq "NULL"} {
    error "slices: no instance $slice(prefix)$index"
  }
  set x [expr {$west_margin + $index * $slice_pitch}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($south_strip * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "slices: %s at (%.3f, %.3f)" [$inst getName] $x $south_strip]
}

# Check that the slices lie inside the core, apart
set core [$block getCoreArea]
set previous_east [$core xMin]
for {set index 0} {$index < $slice(count)} {incr index} {
  set box [[$block findInst $slice(prefix)$index] getBBox]
  if {[$box xMin] < $previous_east || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "slices: $slice(prefix)$index overlaps its west neighbour or leaves the core"
  }
  set previous_east [$box xMax]
}

# Check that every slice pin lies on a top-level track
set tech [$db getTech]
foreach {layer direction} {M4 Y M5 X} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks($layer) [dict create]
  foreach coordinate [$grid getGrid$direction] {
    dict set tracks($layer) $coordinate 1
  }
}
set off_track 0
set pin_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    set box [$iterm getBBox]
    incr pin_count
    switch $layer {
      M4 {set center [expr {([$box yMin] + [$box yMax]) / 2}]}
      M5 {set center [expr {([$box xMin] + [$box xMax]) / 2}]}
      default {error "slices: [$inst getName]/[$iterm getName] is on $layer, not on M4 or M5"}
    }
    if {![dict exists $tracks($layer) $center]} {
      incr off_track
      puts "slices: [$inst getName]/[[$iterm getMTerm] getName] on $layer at $center dbu is off the track grid"
    }
  }
}
if {$off_track > 0} {
  error "slices: $off_track of $pin_count connected slice pins are off the top-level tracks"
}
puts "slices: all $pin_count connected slice pins lie on top-level tracks"
