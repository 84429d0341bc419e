# Top final database and report

source flow/top/libraries.tcl
read_db $out/6_hold.odb
set ::clock_tree_built 1
source flow/top/timing_setup.tcl

set block [ord::get_db_block]
set corner $timing(report_corner)

# Write the layout and netlist
# They are written ahead of extraction, which drops the router's patches.
global_connect
report_spares 7_final
report_decap 7_final
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $final(fill_cells) $out/final.v
puts "final: wrote $out/final.odb, final.def and final.v"

# Extract and time at both corners
# The SPEF is read back for each corner. With the parasitics that extraction
# leaves in a session of two corners, hold at FF read 23 ps worse and setup
# at SS 130 ps better than with the SPEF read for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [kit_rc_rules]
write_spef_repeatable $out/final.spef
foreach scene $timing(corners) {
  read_spef -corner $scene $out/final.spef
}
set wns [sta::worst_slack -corner $corner -max]
set tns [sta::total_negative_slack -corner $corner -max]
set fast_wns [sta::worst_slack -corner $timing(hold_corner) -max]
set hold [sta::worst_slack -corner $timing(hold_corner) -min]
set slow_hold [sta::worst_slack -corner $corner -min]
puts [format "final: extracted, setup WNS %.1f ps at %s and %.1f ps at %s, TNS %.1f ps, hold WNS %.1f ps at %s and %.1f ps at %s" \
  $wns $corner $fast_wns $timing(hold_corner) $tns $hold $timing(hold_corner) $slow_hold $corner]
foreach clock_name {core_clk hclk} {
  foreach {check side} {setup max hold min} {
    foreach scene $timing(corners) {
      set path [lindex [find_timing_paths -path_group $clock_name -path_delay $side -corner $scene -sort_by_slack] 0]
      if {$path ne ""} {
        puts [format "final: %s %s at %s, worst slack %.1f ps" $clock_name $check $scene [get_property $path slack]]
      }
    }
  }
}
report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/reports/7_final_setup.txt
report_checks -path_delay min -corner $timing(hold_corner) -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/reports/7_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
set clock_stage 7_final
source flow/top/clock_report.tcl
report_design_area

set record [open $out/reports/7_final.txt w]
puts $record [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nfast_setup_wns_ps %.1f\nhold_wns_ps %.1f\nslow_hold_wns_ps %.1f" \
  $wns $tns $fast_wns $hold $slow_hold]
close $record
