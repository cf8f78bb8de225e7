source flow/libraries.tcl
source flow/port_reference.tcl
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

# OUTPUTS AGAINST THE PORT REGISTERS
# With the constraints' reference register, this timer takes the register's early arrival for an
# output's setup and credits the clock path that it shares with the launching register, where the
# sign-off command takes its late arrival: it reads outputs up to 35 ps low (record The flow's
# timing against the sign-off command's). Flat timing counts the outputs' budgets from the mean
# arrival at the top's port registers instead. Where asked, each output delay is set as a number
# counted from the harder of the two, at SS for setup and at FF for hold: the port registers' mean
# late and early arrival, and the late and early arrival of the register nearest the mean of all
# the top's registers, which the sign-off command takes. An output's setup at FF and its hold at SS
# then count from the other corner's figure, which leaves them looser than they are; the final
# reports, the sign-off command and flat timing judge each corner on its own. The inputs keep the
# constraints' reference register, which this timer reads as the sign-off command does.
proc time_outputs_from_port_registers {setup_corner hold_corner} {
    set port_cells [port_register_cells [partition_copies]]
    set shifts {}
    set input_words {}
    foreach clock {clk ring_clk} {
        set figures {}
        foreach corner [list $setup_corner $hold_corner] {
            set groups [register_groups $clock $corner $port_cells]
            lassign [spread [dict get $groups port]] count low mean high early late
            if {!$count} { error "no port registers on $clock at $corner" }
            lassign [nearest_mean [dict get $groups top_pins]] pin times
            lassign $times pin_early pin_late
            puts [format "ports: %s at %s: %d port registers, early %.2f late %.2f; nearest the mean %s, early %.2f late %.2f" \
                $clock $corner $count $early $late $pin $pin_early $pin_late]
            dict set figures $corner [list $early $late $pin_early $pin_late]
        }
        lassign [dict get $figures $setup_corner] - late - pin_late
        lassign [dict get $figures $hold_corner] early - pin_early -
        set output_max [expr {min($late, $pin_late)}]
        set output_min [expr {max($early, $pin_early)}]
        puts [format "ports: %s outputs captured at %.2f ps for setup, %.2f ps for hold" $clock $output_max $output_min]
        dict set shifts $clock [list 0 0 $output_max $output_min]
        dict set input_words $clock [at_mean_arrival $clock]
    }
    puts "ports: [move_port_delays $::build_dir/ports.sdc $shifts $input_words] port delays set again"
}

# ROUTED STAGES
# Signals and clocks stay on M2 to M7, below the supply straps on M8 and M9. The platform gives
# M8 and M9 no resistance, which stops the reports on the grid, so they take the extraction
# rules' values. Extracted wires are read ahead of the constraints, since the port budgets take
# their reference from the clock arrivals that the wires give.
# With port_registers, the outputs are timed against the port registers as above: the constraints
# are then read without the tree, so that no port delay has a reference pin to be replaced.
proc open_routed_stage {database {spef ""} {port_registers 0}} {
    read_db $::build_dir/$database
    if {$spef ne ""} {
        foreach library_corner $::corners {
            read_spef {*}[expr {[llength $::corners] > 1 ? [list -corner $library_corner] : {}}] $spef
        }
    }
    set ::clock_tree_built [expr {!$port_registers}]
    read_sdc constraints/nordend_rfc.func.sdc
    if {$port_registers} {
        set_propagated_clock [all_clocks]
        set ::clock_tree_built 1
    }
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal M2-M7 -clock M2-M7
    if {$port_registers} { time_outputs_from_port_registers SS FF }
    time_scan_enable
}
