source flow/libraries.tcl
source flow/port_reference.tcl
set build_dir $::env(BUILD_DIR)
set mode $::env(MODE)
set bank_layout $::env(BANK_LAYOUT)
set top_layout $::env(TOP_LAYOUT)
set banks [partition_copies]

# BOTH LEVELS
# The top's routed netlist links the partition's own routed netlist in place of its timing view.
read_verilog $bank_layout/final.v
read_verilog $top_layout/final.v
link_design -hier nordend_rfc

# CONSTRAINTS
# Read without the tree, the port budgets count from the ideal clock edge. They are moved onto
# the mean arrival at the top's own port registers below, because the constraints' own reference
# would here take in every register inside the partitions as well.
set ::clock_tree_built 0
read_sdc constraints/nordend_rfc.$mode.sdc
set_propagated_clock [all_clocks]
# The SRAM has a typical view only, so the partition's constraints give it twice the derate. The
# top's constraints leave it out.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PARASITICS
# Every copy takes the partition's parasitics of this corner under its instance path. A pattern
# such as u_bank* also matches every cell inside the copies, so they are named.
read_spef $top_layout/final.spef
foreach bank $banks {
    read_spef -path $bank $bank_layout/final/rfc_bank_$corner.spef
}

# PORT REGISTERS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set port_cells [port_register_cells $banks]
set bank_pins [partition_pins $banks]

set prefix $build_dir/$mode.$corner
set summary [open $prefix.summary.rpt w]
puts $summary "mode $mode corner $corner"

# REFERENCE
# The port budgets count from the mean clock arrival at the top's own port registers, each
# taken midway between early and late. A partition register that meets a port is counted apart
# and left out. As in the sign-off command, whose reference register takes its late arrival for
# setup and its early arrival for hold, a -max delay moves by the port registers' mean late
# arrival and a -min delay by their mean early arrival.
set shifts {}
foreach clock {clk ring_clk} {
    set groups [register_groups $clock "" $port_cells]
    lassign [spread [dict get $groups port]] count low mean high early late
    if {!$count} { error "no port registers on $clock" }
    dict set shifts $clock [list $late $early $late $early]
    puts $summary [format "reference %s %.2f registers %d min %.2f max %.2f early %.2f late %.2f" \
        $clock $mean $count $low $high $early $late]
    puts $summary [format "info %s partition_port_registers %d top_mean %.2f all_mean %.2f" $clock \
        [dict get $groups partition_port] [lindex [spread [dict get $groups top]] 2] \
        [lindex [spread [concat [dict get $groups partition] [dict get $groups top]]] 2]]
    if {$clock eq "clk"} { set levels $groups }
}
dict set levels all [concat [dict get $levels partition] [dict get $levels top]]
move_port_delays $prefix.ideal.sdc $shifts

# PATHS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $prefix.hold.rpt

proc path_slack {side args} {
    set path [lindex [find_timing_paths {*}$args -path_delay $side -sort_by_slack] 0]
    return [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
}

foreach {side check} {max setup min hold} {
    puts $summary "slack $check all [format %.2f [sta::worst_slack -$side]]"
    puts $summary "slack $check register [path_slack $side -from [all_registers -clock_pins] -to [all_registers -data_pins]]"
    set from_ports [path_slack $side -from $inputs]
    set to_ports [path_slack $side -to $outputs]
    puts $summary "slack $check input $from_ports"
    puts $summary "slack $check output $to_ports"
}
puts $summary "tns setup [format %.2f [sta::total_negative_slack -max]]"

# PARTITION BOUNDARIES
# The worst path into and out of each copy, through its pins other than the clocks
set boundary [open $prefix.boundary.rpt w]
foreach bank $banks {
    foreach {side check} {max setup min hold} {
        set figures {}
        foreach {direction label} {input into output out} {
            set path [lindex [find_timing_paths -through [dict get $bank_pins "$bank $direction"] -path_delay $side -sort_by_slack] 0]
            if {$path eq ""} {
                lappend figures $label none
                continue
            }
            set slack [format %.2f [get_property $path slack]]
            lappend figures $label $slack
            puts $boundary [format "%s %s %s %s %s -> %s" $bank $check $label $slack \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        puts $summary "boundary $bank $check $figures"
    }
}
close $boundary

# CLOCK TREE
# Insertion delay from the clk pin to each level's registers and to all of them; the skew is the
# latest arrival less the earliest.
foreach level {partition top all} {
    lassign [spread [dict get $levels $level]] count low mean high
    puts $summary [format "clock %s registers %d min %.2f mean %.2f max %.2f skew %.2f" \
        $level $count $low $mean $high [expr {$high - $low}]]
}
close $summary
