# LAYOUT AND WIRES
# OpenROAD's timer on the DEF and the sign-off extraction, one corner a session, with the
# constraints read after the wires, as the sign-off command times the layout.
source flow/kit_views.tcl
set_thread_count $::env(THREADS)
set build_dir $::env(BUILD_DIR)
read_def $build_dir/final.def
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/nordend_rfc.func.sdc

# REPORTS
# Setup at the slow corner, hold at the fast one.
set summary $build_dir/final_$corner.summary.rpt
if {$corner eq "FF"} {
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/final.hold.rpt
    report_worst_slack -min > $summary
} else {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/final.setup.rpt
    report_clock_skew > $summary
    report_wns >> $summary
    report_tns >> $summary
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
}
