# opa_top functional constraints

# Clocks
set core_period 943
set host_period 4000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $host_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan off
# Hold scan_en low, so that every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# Hold scan_mode low, so that the clock gates follow their enables
set_case_analysis 0 [get_ports scan_mode]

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

# Split the scan ports by clock: chains 0 to 8 run on core_clk, chain 9 on hclk
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6 7 8} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set host_scan_in [get_ports {scan_in[9]}]
set host_scan_out [get_ports {scan_out[9]}]

# Receive bus, west in and east out
set_input_delay {*}$core_outside -max 424 [get_ports {rx_in_valid rx_in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {rx_in_valid rx_in_data[*]}]
set_output_delay {*}$core_outside -max 424 [get_ports {rx_out_valid rx_out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rx_out_valid rx_out_data[*]}]

# Steering command
set_input_delay {*}$core_outside -max 470 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core_outside -max 470 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmd_ready]

# Drive-code streams
set_output_delay {*}$core_outside -max 380 [get_ports {drv_code[*] drv_index[*] drv_valid[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {drv_code[*] drv_index[*] drv_valid[*]}]

# Scan ports on core_clk
set core_scan_delay [expr {0.40 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_delay [concat $core_scan_in [get_ports {scan_en scan_mode}]]
set_input_delay {*}$core_outside -min 0 [concat $core_scan_in [get_ports {scan_en scan_mode}]]
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# AHB-Lite and its reset on hclk
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$host_outside -max 2000 $ahb_inputs
set_input_delay {*}$host_outside -min 0 $ahb_inputs
set_output_delay {*}$host_outside -max 2000 $ahb_outputs
set_output_delay {*}$host_outside -min 0 $ahb_outputs

# Scan ports on hclk
set host_scan_delay [expr {0.40 * $host_period}]
set_input_delay {*}$host_outside -max $host_scan_delay $host_scan_in
set_input_delay {*}$host_outside -min 0 $host_scan_in
set_output_delay {*}$host_outside -max $host_scan_delay $host_scan_out
set_output_delay {*}$host_outside -min 0 $host_scan_out

# Core reset
# core_rst_n is asserted asynchronously and reaches only the first two flops
# of the reset synchronizer. Bound its recovery path to one core period.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# Drop its removal check, since the synchronizer absorbs any release time
set_false_path -hold -from [get_ports core_rst_n]

# Access bridge crossings
# The clocks are asynchronous, and only the bridge's request and answer
# flags, the fields held beside them and the core reset status cross. Bound
# each crossing to one core period, so that the held fields settle before the
# synchronized flag that qualifies them.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk] $core_period
# Drop hold into core_clk, whose edges have no fixed relation to hclk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Bound the answer flag, the read data and the reset status the same way
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk] $core_period
# Drop hold into hclk for the same reason
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
