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

read_db $build_dir/place.odb
read_sdc constraints/nordend_rfc.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7

# SCAN ENABLE
# As in placement, scan_en is timed as a core input, so that the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]

# CLOCK TREE
# The tree builder takes each partition's clock tree path from its view as the insertion delay of
# its clk pin, so that the partition's registers are clocked with the band's. The skew is bounded
# (CTS_ARGS) for the port paths, as in the partition. Only the root gets the wide rule: with the
# partitions' views in the design the builder would give it to every level, and the band then
# overflowed in global routing.
set_wire_rc -clock -layer M5
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -apply_ndr root_only {*}$cts_args

# RING CLOCK
# ring_clk has only the ring node and the reset synchronizer in the top beside the eight partition
# pins, and the tree builder may leave such a clock unbuffered. It then gets a buffer at its port.
set block [ord::get_db_block]
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_buffers 0
foreach term [$ring_net getITerms] {
    if {[string match BUF* [[[$term getInst] getMaster] getName]]} { incr ring_buffers }
}
if {$ring_buffers == 0} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net ring_clk -buffer_name clkbuf_ring -net_name ring_clk_tree
}
puts "ring_clk: $ring_buffers tree buffers at the port"

# TIMING REPAIR
# The port budgets follow the tree from here on, so the constraints are read again. scan_en
# counts from each clock's mean arrival too: against the ideal edge, every scan flop behind the
# tree would take a hold chain on its enable.
set ::clock_tree_built 1
read_sdc constraints/nordend_rfc.func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ring_clk] 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]

# As in placement, the repair works on global routes, since the placement estimate prices the
# AXI and ring wires across the partitions at near three times M7's resistance.
global_route -allow_congestion
estimate_parasitics -global_routing

# PARTITION CLOCK BALANCE
# On global routes the tree left the partitions' registers up to 50 ps ahead of their band
# registers, and every path from a partition's outputs into the band took hold cells for it. A
# partition that leads by more than half a buffer's delay (some 28 ps at SS with its wire) gets
# buffers ahead of its clk pin.
source flow/partition_clocks.tcl
set slow_view [string map [list @CORNER@ [lindex $corners 0]] [lindex [split $::env(BLOCK_VIEWS)] 0]]
set clock_tree_path [read_clock_tree_path $slow_view clk]
set buffer_delay 28.0
set delays 0
for {set round 0} {$round < 4} {incr round} {
    set late {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set pin [get_pins $name/clk]
        set slew [expr {[sta::Pin_slew $pin rise max] * 1e12}]
        set lead [expr {[band_arrival $name] - [rising_arrival $pin] - [interpolate $clock_tree_path $slew]}]
        puts [format "partition clocks: round %d, %s leads its band by %.1f ps" $round $name $lead]
        if {$lead > $buffer_delay / 2} { lappend late $name [expr {round($lead / $buffer_delay)}] }
    }
    if {![llength $late]} break
    global_route -start_incremental
    foreach {name count} $late {
        for {set buffer 0} {$buffer < $count} {incr buffer} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/clk] -buffer_name clkbuf_delay
            incr delays
        }
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
puts "partition clocks: $delays delay buffers"

# HOLD CELLS
# Every input port pays the derate on some 600 ps of tree at SS, about 60 ps of hold, and plain
# buffers took 13,950 cells for it. The kit's hold buffers give two to three times a buffer's
# delay for 1.4 times its area, so hold repair alone may use them.
set hold_cells {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
global_route -start_incremental
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
check_placement
write_db $build_dir/cts.odb
write_def $build_dir/cts.def

# REPORTS
estimate_parasitics -global_routing
report_partition_clocks clk $slow_view $build_dir/cts.partition_clocks.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/cts.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/cts.hold.rpt
report_clock_skew > $build_dir/cts.summary.rpt
report_clock_skew -include_internal_latency >> $build_dir/cts.summary.rpt
report_wns >> $build_dir/cts.summary.rpt
report_tns >> $build_dir/cts.summary.rpt
report_worst_slack -min >> $build_dir/cts.summary.rpt
report_design_area >> $build_dir/cts.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/cts.summary.rpt
