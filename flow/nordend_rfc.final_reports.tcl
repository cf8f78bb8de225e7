source flow/nordend_rfc.session.tcl
open_routed_stage final.odb $build_dir/final.spef

# REPORTS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/final.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/final.hold.rpt
source flow/partition_clocks.tcl
set slow_view [string map [list @CORNER@ [lindex $corners 0]] [lindex [split $::env(BLOCK_VIEWS)] 0]]
report_partition_clocks clk $slow_view $build_dir/final.partition_clocks.rpt
report_clock_skew > $build_dir/final.summary.rpt
report_wns >> $build_dir/final.summary.rpt
report_tns >> $build_dir/final.summary.rpt
report_worst_slack -min >> $build_dir/final.summary.rpt
report_design_area >> $build_dir/final.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/final.summary.rpt
