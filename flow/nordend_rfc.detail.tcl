source flow/nordend_rfc.session.tcl
open_routed_stage groute.odb

# WIRE LANES
# Over a partition row the top has only M7, and a port's wire there runs some 205 um with no
# room for a repeater, so its coupling decides its slack and slew. In run top_full_3 the router
# moved axi_rdata[168] beside its neighbours for that length (57 fF against 26 fF alone) and it
# missed setup by 33 ps. The tracks on either side of every M7 pin's track are closed over the
# row that its wire crosses (the upper row for the AXI pins on the north edge, the lower for the
# ring, scan and reset pins on the south), so that no wire runs nearer it there than the next
# track but one. They are closed only for the detailed route, because global routing counted
# them against the pins' own tracks and overflowed.
# axi_arready, axi_awready and axi_wready each pass through logic after that wire, where every
# other AXI port meets or leaves a register at once, and they had the least setup slack in
# route_top_28 (+2.6, +7.3 and +2.8 ps). With one track closed on each side, other wires still ran
# two tracks away: in route_top_29 axi_wstrb[14] and axi_wstrb[15] did so on both sides of
# axi_wready for the whole row, 18.8 of its 27.9 fF, and it missed setup by 9.7 ps. Their lanes
# close two tracks on each side, so that with their neighbours' lanes (pins three or four
# tracks away) no other wire runs nearer than three tracks to them. With every track within
# three of each pin's own closed instead, the AXI field had no free track, and the detailed
# route stalled at 3,279 violations (route_top_30). A non-default spacing rule on the three
# nets sent axi_wready's wire round through a channel on M5 in global routing (-48.5 ps,
# route_top_31).
set wide_lane_pins {axi_arready axi_awready axi_wready}
source flow/tracks.tcl
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set pitch [$m7 getPitch]
set half_lane [expr {[$m7 getWidth] / 4}]
set clearance [expr {[$m7 getSpacing] + $half_lane}]
set rows [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set row [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
    dict lappend rows $row [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
set straps [lmap box [supply_wires M7] { lmap x [list [lindex $box 0] [lindex $box 2]] { ord::microns_to_dbu $x } }]
set die_top [[$block getDieArea] yMax]
set lanes 0
set lane_pins 0
foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} continue
    set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    if {[[$pin getTechLayer] getName] ne "M7"} continue
    set row [expr {[$pin yMax] >= $die_top ? "north" : "south"}]
    set lane_low [tcl::mathfunc::min {*}[dict get $rows $row]]
    set lane_high [tcl::mathfunc::max {*}[dict get $rows $row]]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    incr lane_pins
    set reach [expr {[lsearch -exact $wide_lane_pins [$port getName]] >= 0 ? 2 : 1}]
    set tracks {}
    for {set step 1} {$step <= $reach} {incr step} {
        lappend tracks [expr {$x - $step * $pitch}] [expr {$x + $step * $pitch}]
    }
    foreach track $tracks {
        set clear 1
        foreach strap $straps {
            if {$track + $clearance > [lindex $strap 0] && $track - $clearance < [lindex $strap 1]} { set clear 0; break }
        }
        if {!$clear} continue
        odb::dbObstruction_create $block $m7 [expr {$track - $half_lane}] $lane_low [expr {$track + $half_lane}] $lane_high
        incr lanes
    }
}
puts "wire lanes: $lanes M7 tracks closed beside $lane_pins pins over the partition rows"

# DETAILED ROUTE
# The router starts in a session of its own on the saved global route. Started in the session
# of the repairs, it kept 18 pairs of AXI wires shorted along M7 over bank 5 and stalled near
# 8,700 violations, where a new session on the same database came down to 785.
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $build_dir/route.antenna.rpt

write_db $build_dir/detail.odb
write_def $build_dir/detail.def
