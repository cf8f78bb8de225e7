source flow/libraries.tcl
source flow/spares.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/place.odb
read_sdc constraints/rfc_bank.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M6

# SCAN ENABLE
# As in placement, scan_en is timed as a core input, so that the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well apart from the
# registers that talk to them. Their clock pins leave the clock net here and join the register
# tree once it is built.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set term [$inst findITerm clk]
        lappend srams $inst [$term getNet]
        $term disconnect
    }
}

# CLOCK TREE
# The platform's clock wire is three times M5's. The skew is bounded (CTS_ARGS), since sign-off
# holds the registers on port paths to 30 ps of the mean arrival.
set_wire_rc -clock -layer M5
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    {*}$cts_args
hold_spare_flops

# Each SRAM gets a clock buffer of its own beside its clock pin, as a sibling of the leaf buffer
# of the free-running tree (buffers alone from the clock port) that stands nearest. The nearest
# leaf itself can stand a hundred microns away from a lower macro, which clocked it some 120 ps
# after its registers.
set root [lindex $srams 1]
set leaves {}
set level [list $root]
while {[llength $level]} {
    set next {}
    foreach net $level {
        set registers 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set master [[$term getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend next [[[$term getInst] findITerm Y] getNet]
            } elseif {[$master isSequential]} {
                incr registers
            }
        }
        if {$registers && $net ne $root} { lappend leaves $net }
    }
    set level $next
}

set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach {sram net} $srams {
    set pin [[$sram findITerm clk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best {}
    foreach leaf $leaves {
        foreach term [$leaf getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set name "clkbuf_sram_[llength [$block getInsts]]"
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    set clock_net [odb::dbNet_create $block ${name}_clk]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $clock_net
    [$sram findITerm clk] connect $clock_net
    $buffer setLocation [expr {$pin_x - [$sram_buffer getWidth] / 2}] [expr {$pin_y - [$sram_buffer getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "sram clock: %s from %s, beside %s %.1f um away" [$sram getName] [[[$best findITerm A] getNet] getName] \
        [$best getName] [ord::dbu_to_microns $best_distance]]
}
detailed_placement

# TIMING REPAIR
# The port budgets follow the tree from here on, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/rfc_bank.func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
detailed_placement
check_placement
check_spare_cells $build_dir/place.spares.rpt

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/cts.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/cts.hold.rpt
report_clock_skew > $build_dir/cts.summary.rpt
report_wns >> $build_dir/cts.summary.rpt
report_tns >> $build_dir/cts.summary.rpt
report_worst_slack -min >> $build_dir/cts.summary.rpt
report_design_area >> $build_dir/cts.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/cts.summary.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
