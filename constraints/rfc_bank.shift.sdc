# CLOCKS
set shift_period 5000.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macro has a typical view only, so its delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# CLOCK CROSSINGS
# The chains keep to one clock each, but the functional crossings stay in the netlist. The two
# shift clocks have no phase relation either, so the crossings keep the bound of the functional
# mode, here one shift period, without hold checks.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# SCAN ENABLE
# Scan enable is high for the whole shift, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The functional shares of the period hold in shift too.
source /opt/signoff/sdc.tcl
set input_share 0.55
set output_share 0.55
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# core inputs and outputs
set core_inputs [get_ports {rst_n fetch_in_* fill_in_* wb_in_* drain_credit flush_timeout scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_clock -max [expr {$input_share * $shift_period}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set core_outputs [get_ports {fetch_out_pixels fill_credit wb_credit drain_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_clock -max [expr {$output_share * $shift_period}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ring inputs and outputs
set ring_inputs [get_ports {ring_rst_n ring_in_* scan_in[4]}]
set_input_delay {*}$ring_clock -max [expr {$input_share * $shift_period}] $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_* scan_out[4]}]
set_output_delay {*}$ring_clock -max [expr {$output_share * $shift_period}] $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# reset crossings
# Each reset also enters the other domain through rfc_sync. Those paths start at the port's
# budget, so their bound is that budget plus one shift period.
set_max_delay [expr {$input_share * $shift_period + $shift_period}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
set_max_delay [expr {$input_share * $shift_period + $shift_period}] -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
