# opa_slice functional constraints

# Clock
set core_period 943
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan off
# Hold scan_en low, so that every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# Hold scan_mode low, so that the clock gates follow their enables
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Leave the clock port undriven while timing views are written, because
# write_timing_model would add the driver's delay to every arc of the view.
if {!([info exists ::write_views] && $::write_views)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the SRAMs by 10%, because the kit gives them a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Reference the port budgets to the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Start, command fields, host requests and the registered reset from the north strip
# Each of these comes straight from a top register, and the early arrival of
# -13 ps is what the top guarantees (derived in signoff/opa_slice.toml).
set north_inputs [get_ports {core_rst_n slice_index[*] seq_start seq_step[*] seq_base[*] acc_req_*}]
set_input_delay {*}$core_outside -max 450 $north_inputs
set_input_delay {*}$core_outside -min -13 $north_inputs

# Ready and host answers back to the north strip
set north_outputs [get_ports {seq_ready acc_rsp_*}]
set_output_delay {*}$core_outside -max 450 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# Halo links across the channels
# The outputs' early figure of -20 ps makes each halo output change at least
# 20 ps after the slice's mean register clock, and the inputs' early arrival
# of -20 ps then holds against a neighbour clocked up to 40 ps sooner:
# -20 = 20 ps from the neighbour's output, 0 ps or more of channel wire,
# -40 ps of clock offset between the two slices. The slice's hold delay is
# so split between the two ends of a link.
set_input_delay {*}$core_outside -max 620 [get_ports {halo_w_in_phase[*] halo_e_in_phase[*]}]
set_input_delay {*}$core_outside -min -20 [get_ports {halo_w_in_phase[*] halo_e_in_phase[*]}]
set_output_delay {*}$core_outside -max 620 [get_ports {halo_w_out_phase[*] halo_e_out_phase[*]}]
set_output_delay {*}$core_outside -min -20 [get_ports {halo_w_out_phase[*] halo_e_out_phase[*]}]

# Drive-code stream to the south strip
set_output_delay {*}$core_outside -max 500 [get_ports {drv_code[*] drv_index[*] drv_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {drv_code[*] drv_index[*] drv_valid}]

# Scan ports
set scan_delay [expr {0.40 * $core_period}]
set_input_delay {*}$core_outside -max $scan_delay [get_ports {scan_en scan_mode scan_in}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode scan_in}]
set_output_delay {*}$core_outside -max $scan_delay [get_ports scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out]
