source flow/libraries.tcl
set build_dir $::env(BUILD_DIR)

# PARTITION VIEWS
foreach library_corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
    foreach view [split $::env(BLOCK_VIEWS)] {
        read_liberty {*}$scene [string map [list @CORNER@ $library_corner] $view]
    }
}

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc constraints/nordend_rfc.func.sdc
source $platform/setRC.tcl

# The platform gives the supply layers M8 and M9 no resistance, which stops the reports on the
# grid. They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Signals and clocks stay on M2 to M7, below the supply straps on M8 and M9. Over the partitions
# only M7 is free, since their abstracts close every lower layer. The band holds some 16,000 hold
# cells after the tree, and the partition's adjustment of 0.25 left it without room, so the top
# keeps 0.1 of each layer back.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.10

unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ring_clk] 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]

# GLOBAL ROUTE
# The repairs work on a first route. Their edits, routed incrementally, left an overflow of
# 42,086 that the incremental route could not clear, so the guides come from a second, full
# route of the repaired design, which stops on any overflow before detailed routing starts.
global_route -congestion_report_file $build_dir/groute.first.congestion.rpt
estimate_parasitics -global_routing
set hold_cells {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -allow_congestion
check_placement
global_route -guide_file $build_dir/route.guide -congestion_report_file $build_dir/groute.congestion.rpt

# The full route moves wires that the hold repair counted on, so hold is repaired once more on it.
estimate_parasitics -global_routing
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/groute.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/groute.hold.rpt
report_wns > $build_dir/groute.summary.rpt
report_tns >> $build_dir/groute.summary.rpt
report_worst_slack -min >> $build_dir/groute.summary.rpt
report_design_area >> $build_dir/groute.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/groute.summary.rpt
write_db $build_dir/groute.odb
