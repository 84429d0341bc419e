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
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the M6 to M7 cuts apart
# pdngen's default array puts these cuts 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $pdn(M6_M7_cut_pitch)

# Join the slices' M5 pins from M6
define_pdn_grid -macro -cells $slice(master) -name slices -voltage_domains CORE \
  -halo [lrepeat 4 $floorplan(slice_halo)]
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
