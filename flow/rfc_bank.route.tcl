source flow/libraries.tcl
source flow/final_outputs.tcl
source flow/spares.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc constraints/rfc_bank.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25

unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]

# GLOBAL ROUTE
# Routing stops here on any overflow, which is judged before detailed routing starts.
# The repairs' edits are routed again before the reports, so that no net is priced without a route.
global_route -guide_file $build_dir/route.guide -congestion_report_file $build_dir/groute.congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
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

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# HOLD REPAIR ON EXTRACTED WIRES
# The repair on global routes left every end at +7.6 ps or more at FF, but once routed an SRAM
# write data pin (50 ps hold) read +4.3 ps here and +1.4 ps in sign-off, whose extraction reads
# those pins up to 2.8 ps worse than ours (1.4 ps at registers). Hold is repaired again on the
# extracted wires, to 7 ps: 3 ps of slack, that gap, and 1 ps for the new nets, priced on estimates.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
set hold_args [expr {[info exists ::env(HOLD_ARGS)] ? $::env(HOLD_ARGS) : ""}]
global_route -start_incremental
repair_timing -hold -hold_margin 7 {*}$hold_args
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
check_spare_cells $build_dir/place.spares.rpt
check_antennas -report_file $build_dir/route.antenna.rpt

# FILL
place_fill
drt::check_drc -output_file $build_dir/final.drc.rpt

# OUTPUTS
write_final_outputs $build_dir

# ABSTRACT
# Closing each layer in use over the whole partition also closed it over the pins and 0.023 um
# past the edge, and the top's router then counted a short at almost every pin (9,130 in all).
# The outer micron keeps its own shapes instead (the layout's options, ABSTRACT_ARGS), and the
# merged shapes close the rest.
set abstract_args [expr {[info exists ::env(ABSTRACT_ARGS)] ? $::env(ABSTRACT_ARGS) : ""}]
write_abstract_lef {*}$abstract_args $build_dir/final/rfc_bank.lef

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/final.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/final.hold.rpt
report_clock_skew > $build_dir/final.summary.rpt
report_wns >> $build_dir/final.summary.rpt
report_tns >> $build_dir/final.summary.rpt
report_worst_slack -min >> $build_dir/final.summary.rpt
report_design_area >> $build_dir/final.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/final.summary.rpt
