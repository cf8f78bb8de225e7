source flow/libraries.tcl
set build_dir $::env(BUILD_DIR)

# PARTITION VIEWS
# Each corner takes the partition's own timing view, so that hold at FF is judged against the
# partition's fast clock-to-output and clock tree path.
foreach library_corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
    foreach view [split $::env(BLOCK_VIEWS)] {
        read_liberty {*}$scene [string map [list @CORNER@ $library_corner] $view]
    }
}

# SCAN ENABLE
# The layout times scan_en as a core input, so that the shift paths get their hold repair. Behind
# the tree it counts from each clock's mean arrival: against the ideal edge, every scan flop would
# take a hold chain on its enable.
proc time_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival ring_clk] 0 -add_delay [get_ports scan_en]
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
    set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

# ROUTED STAGES
# Signals and clocks stay on M2 to M7, below the supply straps on M8 and M9. The platform gives
# M8 and M9 no resistance, which stops the reports on the grid, so they take the extraction
# rules' values. Extracted wires are read ahead of the constraints, since the port budgets take
# their reference from the clock arrivals that the wires give.
proc open_routed_stage {database {spef ""}} {
    read_db $::build_dir/$database
    if {$spef ne ""} {
        foreach library_corner $::corners {
            read_spef {*}[expr {[llength $::corners] > 1 ? [list -corner $library_corner] : {}}] $spef
        }
    }
    set ::clock_tree_built 1
    read_sdc constraints/nordend_rfc.func.sdc
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal M2-M7 -clock M2-M7
    time_scan_enable
}
