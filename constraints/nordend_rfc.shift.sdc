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

# CLOCK CROSSINGS
# The chains keep to one clock each, but the functional crossings stay in the netlist. The two
# shift clocks have no phase relation either, so the crossings keep the bound of the functional
# mode, here one shift period, without hold checks.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESETS
# rst_n and ring_rst_n reach only the clear pins of their rfc_reset_sync, as in the functional
# mode, and keep a bound of one shift period without hold checks.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# SCAN ENABLE
# Scan enable is high for the whole shift, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# scan ports
# Chains 0 to 3 shift on clk and chain 4 on ring_clk; the tester takes a quarter of the period each way.
set scan_share 0.25
set scan_budget [expr {$scan_share * $shift_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max $scan_budget [get_ports {scan_in[4]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_clock -max $scan_budget [get_ports {scan_out[4]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[4]}]

# functional ports
# They keep their functional budgets, which the longer period meets with room to spare.
set_input_delay {*}$core_clock -max 300 [get_ports {fetch_valid fetch_req}]
set_input_delay {*}$core_clock -min 0 [get_ports {fetch_valid fetch_req}]
set_output_delay {*}$core_clock -max 300 [get_ports {fetch_ready fetch_rvalid fetch_rdata}]
set_output_delay {*}$core_clock -min 0 [get_ports {fetch_ready fetch_rvalid fetch_rdata}]
set_input_delay {*}$core_clock -max 270 [get_ports {wb_valid wb_data}]
set_input_delay {*}$core_clock -min 0 [get_ports {wb_valid wb_data}]
set_output_delay {*}$core_clock -max 270 [get_ports wb_ready]
set_output_delay {*}$core_clock -min 0 [get_ports wb_ready]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_clock -max 370 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 370 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs
set_input_delay {*}$ring_clock -max 1400 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 1400 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]
