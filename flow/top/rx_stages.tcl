# Receive stage placement

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set row_height [expr {$floorplan(row_height)}]

# Find the rows above the slices that the second revision keeps
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice(master)} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set region_bottom [expr {$slice_top + $floorplan(slice_halo)}]
set region_bottom [expr {ceil($region_bottom / $row_height - 1e-6) * $row_height}]
set second_die_height [expr {[$die yMax] / double($dbu)}]
if {$floorplan(revision) == 1} {
  set second_die_height [expr {$second_die_height * (100 - $floorplan(revision_shift_pct)) / 100.0}]
}
set region_top [expr {$second_die_height - $floorplan(core_inset_rows) * $row_height}]
set region_height [expr {$region_top - $region_bottom}]

# Fence each stage at its fraction of the die width
foreach stage $receive(stages) {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match "$stage.*" [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  if {[llength $members] == 0} {
    error "rx_stages: no cells under $stage"
  }

  # Fence the inverters on the stage's flop outputs with the stage. The scan
  # flops have only QN, so synthesis puts an inverter after each, outside the
  # stage's module. Left out, they were placed on both sides of the fence, and
  # half the outputs crossed the fence's west edge twice: in the second
  # revision, whose strip has no rows above the fence, its west edge then
  # overflowed in global routing.
  set inverters 0
  foreach inst $members {
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set sink [$iterm getInst]
      if {$sink eq $inst || ![string match INV* [[$sink getMaster] getName]] || [$sink getGroup] ne "NULL"} {
        continue
      }
      if {[lsearch -exact $members $sink] >= 0} {
        continue
      }
      lappend members $sink
      set master [$sink getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr inverters
    }
  }

  set width [expr {$area / $receive(utilization) / $region_height}]
  set center [expr {$receive(fraction,$stage) * $die_width}]
  set x0 [expr {round(($center - $width / 2) / $floorplan(site_width)) * $floorplan(site_width)}]
  set x1 [expr {round(($center + $width / 2) / $floorplan(site_width)) * $floorplan(site_width)}]

  set region [odb::dbRegion_create $block $stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($region_bottom * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($region_top * $dbu)}]
  set group [odb::dbGroup_create $region $stage]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "rx_stages: %s, %d cells of %.1f um2 with %d output inverters, fenced in (%.3f %.3f) to (%.3f %.3f)" \
    $stage [llength $members] $area $inverters $x0 $region_bottom $x1 $region_top]
}
