# opa_top scan shift constraints

# Clocks
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan on
# Hold scan_en high, so that every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Hold scan_mode high, so that every clock gate passes the shift clock
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Hold every net to the kit's 320 ps, slice inputs included
# The slices' timing views give their inputs no slew limit and time their
# arcs only over their tables' slew range. Without this the broadcast nets
# from the north strip reached slice 7 at 891 ps, and flat timing missed
# setup there by 144 ps that the top's own timing did not see.
set_max_transition 320 [current_design]

# Leave the clock ports undriven while timing views are written, because
# write_timing_model would add the driver's delay to every arc of the view.
if {!([info exists ::write_views] && $::write_views)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk hclk}]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Reference the port budgets to the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival hclk]

# Give every port 40% of the shift period each way
set port_delay [expr {0.40 * $shift_period}]

# Split the ports by clock: chain 9 and the AHB-Lite side run on hclk
set host_inputs [get_ports {scan_in[9] hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set host_outputs [get_ports {scan_out[9] ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set core_inputs {}
foreach chain {0 1 2 3 4 5 6 7 8} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
}
lappend core_inputs [get_ports {scan_en scan_mode cmd_valid cmd_data[*] rx_in_valid rx_in_data[*]}]
set core_outputs {}
foreach chain {0 1 2 3 4 5 6 7 8} {
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
lappend core_outputs [get_ports {cmd_ready rx_out_valid rx_out_data[*] drv_code[*] drv_index[*] drv_valid[*]}]

# Ports on core_clk
set_input_delay {*}$core_outside -max $port_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ports on hclk
set_input_delay {*}$host_outside -max $port_delay $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max $port_delay $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# Core reset
# core_rst_n stays asynchronous in shift and still reaches only the reset
# synchronizer's first two flops. Bound it as in the functional mode.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 943
# Drop its removal check, since the synchronizer absorbs any release time
set_false_path -hold -from [get_ports core_rst_n]

# Access bridge crossings
# The bridge's flags and held fields still cross while the chains shift.
# Keep the functional bound of one core period, which the layout meets anyway.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk] 943
# Drop hold into core_clk, whose edges have no fixed relation to hclk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Bound the answer flag, the read data and the reset status the same way
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk] 943
# Drop hold into hclk for the same reason
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
