source flow/libraries.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $build_dir/views.sdc
source $platform/setRC.tcl

# TIMING VIEW
# One corner a session, on the routed and extracted partition with its own clock tree. The
# constraints are read without their driving cells, which would add the port driver into every arc.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final/rfc_bank_$corner.spef
read_spef $build_dir/final/rfc_bank_$corner.spef
write_timing_model -library_name rfc_bank_$corner -cell_name rfc_bank $build_dir/final/rfc_bank_$corner.lib

# CORNER REPORT
report_checks -path_delay min -group_path_count 5 > $build_dir/final/timing_$corner.hold.rpt
report_checks -path_delay max -group_path_count 5 > $build_dir/final/timing_$corner.setup.rpt
report_worst_slack -max > $build_dir/final/timing_$corner.summary.rpt
report_worst_slack -min >> $build_dir/final/timing_$corner.summary.rpt
report_tns >> $build_dir/final/timing_$corner.summary.rpt
