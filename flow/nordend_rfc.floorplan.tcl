source flow/libraries.tcl
source flow/scan.tcl
source flow/regions.tcl
set build_dir $::env(BUILD_DIR)

read_verilog $::env(NETLIST)
link_design nordend_rfc
read_sdc constraints/nordend_rfc.func.sdc
source $platform/setRC.tcl

# OUTLINE
# Two rows of four partitions with the band between them. Partitions sit on a 0.432 um step,
# which keeps their M3 and M5 pins on the top's tracks and their rows on the top's sites.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

set step 0.432
set row_pair 0.54
set margin [expr {5 * $step}]
set largest_channel 12.0
set column_pitch [expr {floor(($partition_width + $largest_channel) / $step) * $step}]
set channel [expr {$column_pitch - $partition_width}]
set planned_band 164.0
set upper_y [expr {ceil(($margin + $partition_height + $planned_band) / $row_pair) * $row_pair}]
set band [expr {$upper_y - $margin - $partition_height}]
set die_width [expr {2 * $margin + 4 * $partition_width + 3 * $channel}]
set die_width [expr {ceil($die_width / $step) * $step}]
set die_height [expr {ceil(($upper_y + $partition_height + $margin) / $row_pair) * $row_pair}]
puts [format "outline: %.3f x %.3f um (%.2f:1), partitions %.2f x %.2f, channels %.3f, band %.2f" \
    $die_width $die_height [expr {$die_height / $die_width}] $partition_width $partition_height $channel $band]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# Column k holds banks 2k (bottom row, R0) and 2k+1 (top row, MX), so that every partition
# turns its pin edge to the band.
foreach partition $partitions {
    regexp {u_bank([0-9]+)$} [$partition getName] -> bank
    set x [expr {$margin + ($bank / 2) * $column_pitch}]
    if {$bank % 2} {
        place_macro -macro_name [$partition getName] -location [list $x $upper_y] -orientation MX -exact
    } else {
        place_macro -macro_name [$partition getName] -location [list $x $margin] -orientation R0 -exact
    }
}

# KEEP-OUT
# The monitor's square takes no cells within its halo and no wires below M6.
set keepout_size 30.0
set keepout_halo 3.0
set keepout_x [expr {0.40 * $die_width}]
set keepout_y [expr {0.55 * $die_height}]
set square [list [expr {$keepout_x - $keepout_size / 2}] [expr {$keepout_y - $keepout_size / 2}] \
    [expr {$keepout_x + $keepout_size / 2}] [expr {$keepout_y + $keepout_size / 2}]]
lassign $square square_x1 square_y1 square_x2 square_y2
set fence [list [expr {$square_x1 - $keepout_halo}] [expr {$square_y1 - $keepout_halo}] \
    [expr {$square_x2 + $keepout_halo}] [expr {$square_y2 + $keepout_halo}]]
create_blockage -region $fence
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $square { ord::microns_to_dbu $value }]
}

# MONITOR LANE
# The monitor's wires leave the square on a lane that the top keeps free of its own wires, supply
# straps included: 40 M4 tracks east from the square's middle to the channel between columns 1 and
# 2, then 40 M5 tracks north up that channel to the die's north edge. The M5 part stands between
# the band's strap pairs at x = 178.5 and 183.9 um, so no strap is cut. It is obstructed before the
# grid is built, which then leaves out its vias there.
set lane_tracks 40
set lane_pitch 0.048
set lane_first_m4 316.860
set lane_first_m5 180.300
set lane_y1 [expr {$lane_first_m4 - $lane_pitch / 2}]
set lane_y2 [expr {$lane_y1 + $lane_tracks * $lane_pitch}]
set lane_x1 [expr {$lane_first_m5 - $lane_pitch / 2}]
set lane_x2 [expr {$lane_x1 + $lane_tracks * $lane_pitch}]
set lane_m4 [list $square_x2 $lane_y1 $lane_x2 $lane_y2]
set lane_m5 [list $lane_x1 $lane_y1 $lane_x2 $die_height]
odb::dbObstruction_create $block [$tech findLayer M4] {*}[lmap value $lane_m4 { ord::microns_to_dbu $value }]
odb::dbObstruction_create $block [$tech findLayer M5] {*}[lmap value $lane_m5 { ord::microns_to_dbu $value }]
puts [format "monitor lane: M4 %.4f %.3f %.3f %.3f, M5 %.3f %.3f %.3f %.3f" {*}$lane_m4 {*}$lane_m5]

# The rows under the fence go too, so that no tap or end cap lands there.
lassign [lmap value $fence { ord::microns_to_dbu $value }] fence_x1 fence_y1 fence_x2 fence_y2
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $fence_y1 || [$box yMin] >= $fence_y2 || [$box xMax] <= $fence_x1 || [$box xMin] >= $fence_x2} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set left_sites [expr {($fence_x1 - $origin_x) / $site_width}]
    set right_x [expr {$origin_x + int(ceil(($fence_x2 - $origin_x) / double($site_width))) * $site_width}]
    set right_sites [expr {$sites - ($right_x - $origin_x) / $site_width}]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $site_width
    }
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right_sites $site_width
    }
}

# TAPS
# The horizontal halo closes the channels and the side margins to cells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x [expr {$channel / 2}] -halo_width_y $margin -row_min_width 14

# POWER GRID
# The band has rails on M1 and M2 and straps on M5 and M6; M7 straps run over the whole die and
# land on the partitions' M6 straps. M8 and M9 carry the supply from the bumps, which sit on a
# 50 um pitch for each rail with VDD and VSS interleaved: VDD at (37.5, 37.5) and VSS at
# (12.5, 12.5), each every 50 um. Each rail's M8 and M9 straps repeat every 10 um, so that
# every bump sits where two straps of its rail cross; the static drop analysis takes its feed
# points there (make bump-sources). With straps only at the bumps' 50 um pitch, the drop read
# 3.4 % on VDD and 2.4 % on VSS (run top_ir_3), worst 22 to 33 um from the nearest M8 or M9
# strap of the rail.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
set upper_pitch 10.0
set upper_strap 1.6
set upper_offset 2.5
foreach layer {M8 M9} {
    add_pdn_stripe -grid core -layer $layer -width $upper_strap -spacing [expr {$upper_pitch / 2 - $upper_strap}] \
        -pitch $upper_pitch -offset $upper_offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
# The band's M6 straps stop 1 um short of the partitions. Run up to a partition's edge, they
# reached under an M7 strap just inside it, and the two grids each cut a via array there, whose
# cuts overlapped (608 V6 spacing faults over banks 4 and 5).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [$partition_master getName] -halo 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
pdngen

# PINS
# The chip keeps release 1.0's pins, so each signal pin is placed exactly where release 1.0 put it,
# shape and all, from the table that scripts/released_pins.py wrote from that layout. Derived
# again from the grid's free tracks, 624 AXI pins moved by up to 0.38 um once the monitor lane
# was in the floorplan. How release 1.0 chose the places is in its own floorplan script (commit
# 5881dd6); the pin order tables list them.
set pin_table [open flow/nordend_rfc.pins.csv]
set placed_pins 0
foreach line [split [read $pin_table] \n] {
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
    lassign [split $line ,] name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: $name of the table is no port of the design" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    incr placed_pins
}
close $pin_table
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && ![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins: [llength $unplaced] signal ports are not in the table, first [lindex $unplaced 0]" }
puts "pins: $placed_pins placed from flow/nordend_rfc.pins.csv"

# The fill, drain merge and AXI writer stand over the third column, and the AXI pins over the
# second and third.
set memory_west [expr {$margin + 2 * $column_pitch - $channel / 2}]
set memory_east [expr {$memory_west + $column_pitch}]
set axi_west [expr {$margin + $column_pitch - $channel / 2}]

# SCAN FLOPS
swap_scan_flops scan_en

# REGIONS
# The top's logic is held to its part of the band, so that no wire crosses a column's cut that
# need not: the fetch hub at the west end, the fill, drain merge and AXI writer with the top's
# registers over the third column, and the writeback hub at the east end. Each bank's band
# stages stand in a strip along the band's edge in front of its pins, but for the second return
# stage, which the placer puts on the way to the hub; those of the first column's banks stay
# with the hub. The top's reset register stands with the fetch hub too, because fetch_ready
# follows it within the cycle.
set band_lower [expr {$margin + $partition_height}]
set band_upper $upper_y
set stage_depth 16.2
set hub_bottom [expr {$band_lower + $stage_depth}]
set hub_top [expr {$band_upper - $stage_depth}]
set fetch_east [expr {$margin + $column_pitch - $channel / 2}]

# The first column's strips hold no return stage, so they are half as deep, and the fetch hub
# takes the rest of the band's height there for its hold and repair cells.
set near_stage_depth [expr {$stage_depth / 2}]
set fetch_bottom [expr {$band_lower + $near_stage_depth}]
set fetch_top [expr {$band_upper - $near_stage_depth}]

# PORT REGISTERS
# Every register at an AXI port, those that the read data and responses land in, those behind the
# ready inputs and those that drive the outputs, stands in a strip right below the band stages of
# banks 3 and 5, under the span of the AXI pins, so that the wires down from the north edge end
# at them. The writeback ports' registers stand in a strip along the east edge. In the hub regions
# they stood up to 100 um from the band's edge, and every port path paid that wire and a fanout
# tree across it.
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
proc register_patterns {cells} {
    set patterns {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $::registers $name]} { lappend patterns [string map {\\ {}} $name] }
    }
    return [lsort -unique $patterns]
}

set capture_registers [register_patterns [get_fanout -from [get_ports {axi_rdata* axi_rresp* axi_rlast axi_bresp*}] \
    -endpoints_only -only_cells]]
set axi_registers [register_patterns [concat \
    [get_fanout -from [get_ports {axi_awready axi_wready axi_arready axi_rvalid axi_bvalid}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output" axi_*] -startpoints_only -only_cells]]]
set writeback_registers [register_patterns [concat \
    [get_fanout -from [get_ports {wb_valid* wb_data*}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports wb_ready*] -startpoints_only -only_cells]]]
set axi_depth 10.8
set writeback_depth 12.0
set axi_bottom [expr {$hub_top - $axi_depth}]
set writeback_west [expr {$die_width - $writeback_depth}]
puts [format "port registers: %d AXI capture, %d other AXI, %d writeback" \
    [llength $capture_registers] [llength $axi_registers] [llength $writeback_registers]]

set regions [list \
    fetch_hub [list 0 $fetch_bottom $fetch_east $fetch_top] \
        {u_fetch_hub.* gen_band?0?.u_return_stage_far.* gen_band?1?.u_return_stage_far.* u_reset_tree.top_rst_n*} \
    memory_hub [list $memory_west $hub_bottom $memory_east $axi_bottom] \
        {u_memory_hub.u_fill.* u_memory_hub.u_merge.* u_memory_hub.u_writer.* u_top_regs.* u_ring_node.*} \
    axi_ports [list $axi_west $axi_bottom $memory_east $hub_top] [concat $capture_registers $axi_registers] \
    writeback_hub [list $memory_east $hub_bottom $writeback_west $hub_top] {u_memory_hub.u_writeback.*} \
    writeback_ports [list $writeback_west $hub_bottom $die_width $hub_top] $writeback_registers]
for {set bank 0} {$bank < 8} {incr bank} {
    set x [expr {$margin + ($bank / 2) * $column_pitch}]
    set depth [expr {$bank < 2 ? $near_stage_depth : $stage_depth}]
    if {$bank % 2} {
        set box [list $x [expr {$band_upper - $depth}] [expr {$x + $partition_width}] $band_upper]
    } else {
        set box [list $x $band_lower [expr {$x + $partition_width}] [expr {$band_lower + $depth}]]
    }
    set stages {}
    foreach stage {fetch_stage fill_stage writeback_stage credit_stage drain_stage return_stage_near} {
        lappend stages "gen_band?$bank?.u_$stage.*"
    }
    lappend regions band_$bank $box $stages
}

# The hubs take their gates first, and the band stages then take what is left beside them,
# such as the inverters between a stage and its partition's pins.
create_placement_regions $regions
join_regions_by_connection {fetch_hub axi_ports memory_hub writeback_ports writeback_hub}
join_regions_by_connection [lmap {name box patterns} $regions { set name }]

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
