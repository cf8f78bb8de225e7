source flow/nordend_rfc.session.tcl
set layout_dir $::env(LAYOUT_DIR)
set output_dir $::env(OUTPUT_DIR)
set spef $layout_dir/final.spef

read_db $layout_dir/final.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PARASITICS
# The flow's final extraction, which is the sign-off command's. The kit has one set of extraction
# rules with a single model, so the three corners' SPEF carry the same wires and the corners differ
# in their cells and the partitions' views only.
file copy -force $spef $output_dir/nordend_rfc_$corner.spef
read_spef $spef

# TIMING VIEW
# The constraints come without their driving cells, which would add the port driver into every arc.
# They are read on the extracted wires, so that the port budgets take their reference from the
# clock arrivals that the wires give, and the wires are read once more for the constraints' loads.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $spef
write_timing_model -library_name nordend_rfc_$corner -cell_name nordend_rfc $output_dir/nordend_rfc_$corner.lib

# CORNER REPORT
report_checks -path_delay max -group_path_count 5 > $build_dir/timing_$corner.setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/timing_$corner.hold.rpt
report_worst_slack -max > $build_dir/timing_$corner.summary.rpt
report_worst_slack -min >> $build_dir/timing_$corner.summary.rpt
report_tns >> $build_dir/timing_$corner.summary.rpt
