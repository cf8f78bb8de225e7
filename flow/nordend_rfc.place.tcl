source flow/libraries.tcl
source flow/scan.tcl
source flow/regions.tcl
source flow/spares.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/floorplan.odb
read_sdc constraints/nordend_rfc.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7

# SCAN ENABLE
# The layout times scan_en as a core input, so that it gets a buffer tree and the shift paths
# get their hold repair; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]

# GLOBAL PLACEMENT
set density 0.60
global_placement -skip_io -density $density

# SCAN CHAINS
# The top's own flops follow the last partition on each chain, ahead of the scan output. Each
# chain crosses the band's cuts (the channels' and the keep-out's middles) once.
set block [ord::get_db_block]
set column_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend column_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set column_edges [lsort -unique -integer -index 0 $column_edges]
set cuts {}
foreach left [lrange $column_edges 0 end-1] right [lrange $column_edges 1 end] {
    lappend cuts [ord::dbu_to_microns [expr {([lindex $left 1] + [lindex $right 0]) / 2}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend cuts [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
puts "scan: cuts at [lsort -real $cuts]"
stitch_scan_chains clk {0 1 2 3} 0.54 1 [lsort -real $cuts]
stitch_scan_chains ring_clk {4} 0.54 1 [lsort -real $cuts]

# PORT BUFFERS
# Every signal port gets a buffer of its own, so that no port meets logic or a register directly.
# This follows the stitching, which connects the scan ports. A port's buffer joins the region of
# the cells on its other side, since the placer keeps cells of no group out of every region.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
proc is_port_buffer {inst} {
    regexp {^(input|output)[0-9]+$} [$inst getName]
}
set joined 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach term [$net getITerms] {
        set buffer [$term getInst]
        if {![is_port_buffer $buffer]} continue
        foreach side [$buffer getITerms] {
            set far_net [$side getNet]
            if {$far_net eq "NULL" || $far_net eq $net || [$far_net getSigType] ne "SIGNAL"} continue
            foreach far [$far_net getITerms] {
                set group [[$far getInst] getGroup]
                if {$group ne "NULL"} {
                    $group addInst $buffer
                    incr joined
                    break
                }
            }
        }
    }
}
puts "port buffers: $joined joined a region"

# FETCH RETURN BUFFERS
# The fetch pins stand on every second track or so of the west edge, and the placer left the
# buffers of the return outputs up to 40 um from their pins along the edge, where the wires then
# ran side by side on M3 to M7 and the router left shorts among them (run route_top_11). Each
# return output's buffer now takes the row at its pin's height, packed from the edge inwards,
# next row out where one is full. The rows within 12 um of the handshake pins stay free for the
# request registers and arbiters there: with every fetch port's buffer at the edge, input and
# output, the router could not finish beside the handshake pins (run route_top_13). The buffers
# stay firm through the global placement and are legal from the start.
proc place_edge_buffers {patterns depth clear_low clear_high} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $depth]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] != 0 || ([$box yMax] > $clear_low && [$box yMin] < $clear_high)} continue
        dict set rows [$box yMin] [list $row {}]
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box xMin] >= $reach || ![dict exists $rows [$box yMin]]} continue
        lassign [dict get $rows [$box yMin]] row taken
        dict set rows [$box yMin] [list $row [lappend taken [list [$box xMin] [$box xMax]]]]
    }
    set row_bottoms [lsort -integer [dict keys $rows]]
    set first_row [lindex $row_bottoms 0]
    set row_height [expr {[lindex $row_bottoms 1] - $first_row}]
    set placed 0
    foreach port [$block getBTerms] {
        set wanted 0
        foreach pattern $patterns {
            if {[string match $pattern [$port getName]]} { set wanted 1 }
        }
        if {!$wanted} continue
        lassign [$port getFirstPinLocation] found pin_x pin_y
        set buffer NULL
        foreach term [[$port getNet] getITerms] {
            if {[is_port_buffer [$term getInst]]} { set buffer [$term getInst] }
        }
        if {!$found || $buffer eq "NULL"} continue
        set width [[$buffer getMaster] getWidth]
        set home [expr {$pin_y - ($pin_y - $first_row) % $row_height}]
        foreach step {0 1 -1 2 -2 3 -3 4 -4} {
            set bottom [expr {$home + $step * $row_height}]
            if {![dict exists $rows $bottom]} continue
            lassign [dict get $rows $bottom] row taken
            set x 0
            foreach interval [lsort -integer -index 0 $taken] {
                if {$x + $width <= [lindex $interval 0]} break
                set x [expr {max($x, int(ceil(double([lindex $interval 1]) / $site_width)) * $site_width)}]
            }
            if {$x + $width > $reach} continue
            $buffer setOrient [$row getOrient]
            $buffer setLocation $x $bottom
            $buffer setPlacementStatus FIRM
            dict set rows $bottom [list $row [lappend taken [list $x [expr {$x + $width}]]]]
            incr placed
            break
        }
    }
    puts "edge buffers: $placed of the $patterns ports at their pins"
}
set handshake_y [lmap port [get_ports {fetch_valid* fetch_ready*}] {
    lindex [[$block findBTerm [get_full_name $port]] getFirstPinLocation] 2
}]
set clearance [ord::microns_to_dbu 12.0]
place_edge_buffers {fetch_rdata* fetch_rvalid*} 8.0 \
    [expr {[tcl::mathfunc::min {*}$handshake_y] - $clearance}] [expr {[tcl::mathfunc::max {*}$handshake_y] + $clearance}]

# HANDSHAKE FIELD
# The request registers, arbiters and their hold cells filled 70 to 84 % of the rows within 30 um
# of the handshake pins (the band's mean is 42 %). Global routing overflowed there on the vertical
# layers, and the router left 6 shorts beside the pins (run route_top_21). The field is held to
# half its rows in the global placement. The limit goes once the cells have spread, since the
# fixed edge cells under it fail the placement check.
set handshake_low_um [ord::dbu_to_microns [tcl::mathfunc::min {*}$handshake_y]]
set handshake_high_um [ord::dbu_to_microns [tcl::mathfunc::max {*}$handshake_y]]
set handshake_field [create_blockage -region [list 0 [expr {$handshake_low_um - 14.0}] 36.0 [expr {$handshake_high_um + 14.0}]] \
    -max_density 50]

# Cells that repair adds within the placer would join no region, so the placer only weights nets
# here, and repair follows once the regions are gone.
global_placement -timing_driven -density $density -keep_resize_below_overflow 0
odb::dbBlockage_destroy $handshake_field

# SPARE CELLS
# They are placed while the edge buffers are still firm, so that none lands on their rows. The
# strips of port registers and the band stages along the partitions take no cluster, since they
# hold the port and partition budget paths. With clusters among the AXI port registers the read
# address ready input missed setup by 31 ps (+3.4 ps without spares), and moved just out of that
# strip into the stages of banks 3 and 5, the band's demand at channel 1 rose to 70.2 %.
set dense_regions {}
foreach region [$block getRegions] {
    if {![regexp {^(axi_ports|writeback_ports|band_[0-7])$} [$region getName]]} continue
    foreach box [$region getBoundaries] { lappend dense_regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
if {[llength $dense_regions] != 10} { error "spares: [llength $dense_regions] port and stage regions found, 10 expected" }
remove_placement_regions
add_spare_cells 33.0 33.0 clk ring_clk u_ring_node.* $dense_regions

foreach inst [$block getInsts] {
    if {[is_port_buffer $inst] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# FETCH READY
# fetch_ready is the one output that logic drives, from the request registers through the bank
# arbiters, and the plan allows SLVT on that path. Its gates take their SLVT twins before repair.
set swapped 0
foreach cell [get_fanin -to [get_ports fetch_ready*] -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isSequential] || ![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} continue
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master ne "NULL"} {
        $inst swapMaster $twin_master
        incr swapped
    }
}
puts "fetch_ready: $swapped gates to SLVT"

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement

# REPAIR ON GLOBAL ROUTES
# The AXI and ring wires cross a partition row on M7, where no repeater can stand, and the
# placement estimate prices them at the mean layer's resistance, near three times M7's. A global
# route gives every net its layers, and a second repair works on those wires. The routes are
# only an estimate here; the routing stage makes its own. The repair's edits are routed again
# before the reports, or their nets would be priced at the mean layer once more.
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental
check_placement
record_spare_cells $build_dir/place.spares.rpt

# Sized for their wires, the port buffers stay as they are through the later repairs and the
# ECO, which had removed two of them (run top_full_3).
set kept 0
foreach inst [$block getInsts] {
    if {[is_port_buffer $inst]} {
        set_dont_touch [get_cells [$inst getName]]
        incr kept
    }
}
puts "port buffers: $kept kept from here on"

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/place.setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/place.hold.rpt
set ports_report $build_dir/place.ports.rpt
close [open $ports_report w]
foreach {direction label ports} {
    to fetch_ready fetch_ready* to fetch_rdata fetch_rdata* to wb_ready wb_ready*
    to axi {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_arvalid axi_araddr* axi_bready axi_rready}
    from fetch {fetch_valid* fetch_req*} from wb {wb_valid* wb_data*}
    from axi {axi_awready axi_wready axi_arready axi_bvalid axi_bresp* axi_rvalid axi_rdata* axi_rresp* axi_rlast}
} {
    set out [open $ports_report a]
    puts $out "\n$direction $label"
    close $out
    report_checks -path_delay max -$direction [get_ports $ports] -format end -group_path_count 3 >> $ports_report
}
report_wns > $build_dir/place.summary.rpt
report_tns >> $build_dir/place.summary.rpt
report_design_area >> $build_dir/place.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/place.summary.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def
