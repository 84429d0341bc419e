# opa_slice scan shift constraints

# Clock
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 120 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan on
# Hold scan_en high, so that every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Hold scan_mode high, so that every clock gate passes the shift clock
set_case_analysis 1 [get_ports scan_mode]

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

# Give every port 40% of the shift period each way
set port_delay [expr {0.40 * $shift_period}]
set_input_delay {*}$core_outside -max $port_delay [all_inputs -no_clocks]
set_input_delay {*}$core_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_outside -max $port_delay [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]
