source flow/nordend_rfc.session.tcl
source flow/spares.tcl
open_routed_stage cts.odb

# Over the partitions only M7 is free, since their abstracts close every lower layer. The band
# holds some 16,000 hold cells after the tree, and the partition's adjustment of 0.25 left it
# without room, so the top keeps 0.1 of each layer back.
set_global_routing_layer_adjustment M2-M7 0.10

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
check_spare_cells $build_dir/place.spares.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/groute.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/groute.hold.rpt
report_wns > $build_dir/groute.summary.rpt
report_tns >> $build_dir/groute.summary.rpt
report_worst_slack -min >> $build_dir/groute.summary.rpt
report_design_area >> $build_dir/groute.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/groute.summary.rpt
write_db $build_dir/groute.odb
