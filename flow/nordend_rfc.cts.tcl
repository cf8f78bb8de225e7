source flow/nordend_rfc.session.tcl
source flow/spares.tcl

read_db $build_dir/place.odb
read_sdc constraints/nordend_rfc.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7

# As in placement, scan_en is timed as a core input against the ideal clock.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]

# CLOCK TREE
# The partitions' clk pins leave the net while the tree is built. On the registers' tree they sat
# eight levels deep, some 350 ps from the port at SS, and the builder then held every register
# back by the partitions' insertion delay, to 600 ps. Alone, the registers' tree reaches them in
# about 440 ps, and the partitions get a branch of their own below. The skew is bounded
# (CTS_ARGS) for the port paths, as in the partition. Only the root gets the wide rule, since the
# band overflowed in global routing with wide wires at every level.
set block [ord::get_db_block]
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend partition_pins [$inst findITerm clk] }
}
foreach term $partition_pins { $term disconnect }

set_wire_rc -clock -layer M5
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -apply_ndr root_only {*}$cts_args
hold_spare_flops

# PARTITION CLOCK BRANCH
# An H of buffers in the middle of the band: a feed buffer where the port's wire enters the band,
# a trunk above it, a buffer between the two western and one between the two eastern columns, and
# one buffer a column, which drives the column's two clk pins. No wire of it is longer than about
# 95 um. The balance below then delays each partition to its band registers.
proc add_clock_buffer {name input_net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $output_net
}

proc term_center {term} {
    set box [$term getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set columns [dict create]
set band_lower {}
set band_middle 0.0
foreach term $partition_pins {
    lassign [term_center $term] x y
    dict lappend columns [format %.3f $x] $term
    if {$band_lower eq "" || $y < $band_lower} { set band_lower $y }
    set band_middle [expr {$band_middle + $y / [llength $partition_pins]}]
}
set column_x [lsort -real [dict keys $columns]]
set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] found port_x
set port_x [ord::dbu_to_microns $port_x]
set feed_net [add_clock_buffer clkbuf_partition_feed [$port getNet] $port_x [expr {$band_lower + 2.0}]]
set trunk_net [add_clock_buffer clkbuf_partition_trunk $feed_net $port_x $band_middle]
set half_nets {}
foreach {first second} $column_x {
    set name [expr {[llength $half_nets] ? "east" : "west"}]
    lappend half_nets [add_clock_buffer clkbuf_partition_$name $trunk_net [expr {($first + $second) / 2}] $band_middle]
}
set column 0
foreach x $column_x {
    set column_net [add_clock_buffer clkbuf_partition_column$column [lindex $half_nets [expr {$column / 2}]] $x $band_middle]
    foreach term [dict get $columns $x] { $term connect $column_net }
    incr column
}
detailed_placement
puts [format "partition clocks: branch from x %.1f um, columns at y %.1f um" $port_x $band_middle]

# RING CLOCK
# ring_clk has only the ring node and the reset synchronizer in the top beside the eight partition
# pins, and the tree builder may leave such a clock unbuffered. It then gets a buffer at its port.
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
# The port budgets follow the tree from here on, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/nordend_rfc.func.sdc
time_scan_enable

# As in placement, the repair works on global routes, since the placement estimate prices the
# AXI and ring wires across the partitions at near three times M7's resistance.
global_route -allow_congestion
estimate_parasitics -global_routing

# PARTITION CLOCK BALANCE
# A partition whose registers lead its band registers by more than half a buffer's delay (some
# 28 ps at SS with its wire) gets buffers ahead of its clk pin. Every path from a partition's
# outputs into the band would otherwise take hold cells for the lead. Where the latest partition
# lags instead, the registers' tree gets buffers ahead of its root, between the port and the tree.
source flow/partition_clocks.tcl
set slow_view [string map [list @CORNER@ [lindex $corners 0]] [lindex [split $::env(BLOCK_VIEWS)] 0]]
set clock_tree_path [read_clock_tree_path $slow_view clk]
set buffer_delay 28.0
set delays 0
set root_delays 0
for {set round 0} {$round < 4} {incr round} {
    set leads {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set pin [get_pins $name/clk]
        set slew [expr {[sta::Pin_slew $pin rise max] * 1e12}]
        set lead [expr {[band_arrival $name] - [rising_arrival $pin] - [interpolate $clock_tree_path $slew]}]
        puts [format "partition clocks: round %d, %s leads its band by %.1f ps" $round $name $lead]
        lappend leads $name $lead
    }
    set lag [expr {-[tcl::mathfunc::min {*}[dict values $leads]]}]
    set root_count [expr {$lag > $buffer_delay / 2 ? round($lag / $buffer_delay) : 0}]
    set late {}
    foreach {name lead} $leads {
        set lead [expr {$lead + $root_count * $buffer_delay}]
        if {$lead > $buffer_delay / 2} { lappend late $name [expr {round($lead / $buffer_delay)}] }
    }
    if {!$root_count && ![llength $late]} break
    global_route -start_incremental
    for {set buffer 0} {$buffer < $root_count} {incr buffer} {
        set root_loads {}
        foreach term [[$port getNet] getITerms] {
            if {[[$term getInst] getName] ne "clkbuf_partition_feed"} { lappend root_loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] }
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $root_loads -buffer_name clkbuf_root_delay
        incr root_delays
    }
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
puts "partition clocks: $root_delays delay buffers ahead of the registers' tree, $delays ahead of partitions"

# The repairs would size or remove buffers that were placed by hand.
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(partition|delay|root_delay)} [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}

# HOLD CELLS
# Every input port pays the derate on some 500 ps of tree at SS, about 50 ps of hold, and plain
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
check_spare_cells $build_dir/place.spares.rpt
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
