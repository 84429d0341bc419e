# Power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Add rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins $pdn(pin_layer)
foreach layer {M1 M2} {
  add_pdn_stripe -grid top -layer $layer -width $pdn(rail_width) -followpins
}
foreach layer {M5 M6 M7} {
  set strap $pdn($layer)
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Add an M6 pair right above the slice row
# The core's M5 straps stop at the slices' halo, so without it the rows just
# above the slices drew their current along up to 5.5 um of M5 from the next
# regular M6 strap (1.42% of VDD at the first routed run).
set slice_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice(master)} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set strap $pdn(M6)
# Centre the pair's lower strap one strap step above the halo, where the M5
# straps of both nets have begun: at the halo's edge the VSS strap met M5
# over 48 nm only and got no via.
set north_offset [expr {$slice_top + $floorplan(slice_halo) + [dict get $strap width] + [dict get $strap spacing] - $core_bottom}]
add_pdn_stripe -grid top -layer M6 -width [dict get $strap width] -spacing [dict get $strap spacing] \
  -pitch [dict get $strap pitch] -offset $north_offset -number_of_straps 1
puts [format "grid: M6 pair above the slice row at %.3f um" [expr {$core_bottom + $north_offset}]]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the M6 to M7 cuts apart
# pdngen's default array puts these cuts 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $pdn(M6_M7_cut_pitch)

# Join the slices' M5 pins from M6
define_pdn_grid -macro -cells $slice(master) -name slices -voltage_domains CORE \
  -halo [list $floorplan(slice_halo) $pdn(slice_halo_y)]
add_pdn_connect -grid slices -layers {M5 M6}

pdngen

# Check that every supply pin reaches the grid
foreach net $pdn(nets) {
  check_power_grid -net $net
}
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_pins] > 0} {
  error "grid: [llength $open_pins] supply pins without a net: [lrange $open_pins 0 9]"
}
puts "grid: every supply pin is connected"
