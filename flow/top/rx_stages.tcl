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
  puts [format "rx_stages: %s, %d cells of %.1f um2, fenced in (%.3f %.3f) to (%.3f %.3f)" \
    $stage [llength $members] $area $x0 $region_bottom $x1 $region_top]
}
