# Netlist checkpoint

source flow/scripts/load.tcl

read_verilog $out/synth.v
link_design $design(name)
read_constraints

report_cells 1_synth
report_cell_usage -file $out/reports/1_synth_cell_usage.txt
save_checkpoint 1_synth
