# Fill, final database and parasitics

set ::clock_tree_built 1
source flow/scripts/load.tcl
load_checkpoint 5_2_eco

# Fill every row gap, then tie the new cells to the supplies. Each
# threshold flavour has its own implant, so the filler of each flavour in
# use stands ready for the gaps beside that flavour's cells.
set fill_cells {}
foreach cell $final(fill_cells) {
  foreach vt $design(vt) {
    lappend fill_cells ${cell}_ASAP7_75t_[vt_tag $vt]
  }
}
fill_rows $fill_cells
global_connect
check_placement -verbose
report_cells 6_final
report_spares 6_final
report_decap 6_final

# Write the layout before extraction, which drops the router's patches
save_checkpoint 6_final
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
puts "final: wrote $out/final.odb, final.def and final.v"

# Extract with the kit's rules. The kit has one set of rules, so one
# SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [kit_rc_rules]
write_spef_repeatable $out/final.spef
puts "final: wrote $out/final.spef"

read_spef $out/final.spef
report_timing_summary 6_final
report_clock_tree 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_final_electrical.txt
