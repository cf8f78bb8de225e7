source flow/libraries.tcl
set build_dir $::env(BUILD_DIR)

# PARTITION VIEWS
foreach library_corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
    foreach view [split $::env(BLOCK_VIEWS)] {
        read_liberty {*}$scene [string map [list @CORNER@ $library_corner] $view]
    }
}

read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_sdc constraints/nordend_rfc.func.sdc
source $platform/setRC.tcl

# The platform gives the supply layers M8 and M9 no resistance, which stops the reports on the
# grid. They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Signals and clocks stay on M2 to M7, below the supply straps on M8 and M9.
set_routing_layers -signal M2-M7 -clock M2-M7

unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ring_clk] 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]

# DETAILED ROUTE
# The router starts in a session of its own on the saved global route. Started in the session
# of the repairs, it kept 18 pairs of AXI wires shorted along M7 over bank 5 and stalled near
# 8,700 violations, where a new session on the same database came down to 785.
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $build_dir/route.antenna.rpt

# FILL
set fillers {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
global_connect
check_placement
drt::check_drc -output_file $build_dir/final.drc.rpt

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $build_dir/final.v

# REPORTS
# The one extraction is read for each corner, so that the fast corner's hold sees it too. Shorts
# that the router left would stop the extraction, and the reports are wanted regardless, so the
# faults are kept and counted in the DRC report instead.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/final.spef
foreach library_corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}] $build_dir/final.spef
}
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
