# Slice power grid

# Connect every supply pin
foreach net_name $pdn(nets) {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
  }
  $net setSpecial
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 that the top joins from M6
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid slice -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid slice -layer M5 \
  -width [dict get $pdn(strap) width] \
  -spacing [dict get $pdn(strap) spacing] \
  -pitch [dict get $pdn(strap) pitch] \
  -offset [dict get $pdn(strap) offset] \
  -extend_to_boundary
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# Join the SRAMs' M4 supply bars to the straps that cross them
define_pdn_grid -name sram -macro -cells $design(macros) -voltage_domains CORE \
  -halo [lrepeat 4 [lindex $floorplan(macro_halo) 0]]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
