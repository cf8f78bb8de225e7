# CLOCKS
set clock_period 673.4
set ring_period 4000.0
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. A clock group would also drop the bound that each crossing
# needs, so both directions are held to one core period without clock latency, and hold is not
# checked across them. Every crossing passes rfc_sync or a register that is held while it is read.
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESETS
# rst_n and ring_rst_n are asserted asynchronously and go only to the clear pins of their
# rfc_reset_sync, which releases them on its own clock. Each is bounded to its clock's period
# without latency, and has no hold check.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# SCAN ENABLE
# Scan enable stays low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# fetch ports
set fetch_budget 300
set_input_delay {*}$core_clock -max $fetch_budget [get_ports {fetch_valid fetch_req}]
set_input_delay {*}$core_clock -min 0 [get_ports {fetch_valid fetch_req}]
set_output_delay {*}$core_clock -max $fetch_budget [get_ports {fetch_ready fetch_rvalid fetch_rdata}]
set_output_delay {*}$core_clock -min 0 [get_ports {fetch_ready fetch_rvalid fetch_rdata}]

# writeback ports
set writeback_budget 270
set_input_delay {*}$core_clock -max $writeback_budget [get_ports {wb_valid wb_data}]
set_input_delay {*}$core_clock -min 0 [get_ports {wb_valid wb_data}]
set_output_delay {*}$core_clock -max $writeback_budget [get_ports wb_ready]
set_output_delay {*}$core_clock -min 0 [get_ports wb_ready]

# AXI manager
# The fixed fields (axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot, axi_wlast and the
# read channel's alike) are tied, so their output delays time no path.
set axi_budget 370
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_clock -max $axi_budget $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max $axi_budget $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# register ring
set ring_budget 1400
set_input_delay {*}$ring_clock -max $ring_budget [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# scan ports
# They move only in shift, but keep the tester's share of the period here too.
set scan_share 0.25
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_clock -max [expr {$scan_share * $clock_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {$scan_share * $clock_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max [expr {$scan_share * $ring_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_clock -max [expr {$scan_share * $ring_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[4]}]
