source flow/libraries.tcl
source flow/scan.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/floorplan.odb
read_sdc constraints/nordend_rfc.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7

# SCAN ENABLE
# The layout times scan_en as a core input, so that it gets a buffer tree and the shift paths
# get their hold repair; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]

# GLOBAL PLACEMENT
set density 0.60
global_placement -skip_io -density $density

# SCAN CHAINS
# The top's own flops follow the last partition on each chain, ahead of the scan output.
stitch_scan_chains clk {0 1 2 3} 0.54 1
stitch_scan_chains ring_clk {4} 0.54 1

global_placement -timing_driven -density $density

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement

# REPAIR ON GLOBAL ROUTES
# The AXI and ring wires cross a partition row on M7, where no repeater can stand, and the
# placement estimate prices them at the mean layer's resistance, near three times M7's. A global
# route gives every net its layers, and a second repair works on those wires. The routes are
# only an estimate here; the routing stage makes its own.
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/place.setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/place.hold.rpt
report_wns > $build_dir/place.summary.rpt
report_tns >> $build_dir/place.summary.rpt
report_design_area >> $build_dir/place.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/place.summary.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def
