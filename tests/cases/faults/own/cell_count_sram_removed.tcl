# Slice without its calibration SRAM

read_db $::env(FAULT_IN)
set sram [[ord::get_db_block] findInst u_calibration.u_macro]
if {$sram eq "NULL"} {
  error "no u_calibration.u_macro in $::env(FAULT_IN)"
}
odb::dbInst_destroy $sram
puts "fault: removed u_calibration.u_macro"
write_db $::env(FAULT_OUT)
