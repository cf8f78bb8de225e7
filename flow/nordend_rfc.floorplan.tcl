source flow/libraries.tcl
source flow/scan.tcl
source flow/regions.tcl
source flow/tracks.tcl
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
# Fetch ports on the west and writeback ports on the east, both within the band's span, with
# each fetch port's data bits together; AXI on the north, and ring, scan, clocks and resets on the
# south, where the wires cross the partitions on M7.
set band_bottom [expr {$margin + $partition_height + 1.0}]
set band_top [expr {$upper_y - 1.0}]

# The handshake pins of all fetch ports stand together at the middle of the west edge, next to
# the request registers and arbiters, since fetch_ready is combinational from them.
set handshake_middle [expr {($band_bottom + $band_top) / 2}]
set handshake_span 4.0
set handshake_ports {}
for {set port 0} {$port < 8} {incr port} { lappend handshake_ports "fetch_valid\[$port\]" "fetch_ready\[$port\]" }
set_io_pin_constraint -pin_names $handshake_ports \
    -region left:[expr {$handshake_middle - $handshake_span}]-[expr {$handshake_middle + $handshake_span}]

# Grouped by place_pins, the fetch ports' data pins took every M4 track of 139 um and left M6
# empty, and the router could not leave that wall. They are placed here instead, port by port
# from the south, on every second track or so of M4 and M6 over the whole span outside the
# handshake window, and clear of the M6 supply straps.
set fetch_pins {}
for {set port 0} {$port < 8} {incr port} {
    lappend fetch_pins "fetch_rvalid\[$port\]"
    for {set bit [expr {40 * $port}]} {$bit < 40 * $port + 40} {incr bit} { lappend fetch_pins "fetch_req\[$bit\]" }
    for {set bit [expr {320 * $port}]} {$bit < 320 * $port + 320} {incr bit} { lappend fetch_pins "fetch_rdata\[$bit\]" }
}
set handshake_low [expr {$handshake_middle - $handshake_span - 0.2}]
set handshake_high [expr {$handshake_middle + $handshake_span + 0.2}]

# Free M4 and M6 tracks along the west or east edge within the band's span, outside a window
# and clear of the M6 supply straps, from south to north.
set strap_clearance 0.12
proc edge_pin_slots {side skip_low skip_high} {
    global block band_bottom band_top strap_clearance
    set edge_x [ord::dbu_to_microns [expr {$side eq "west" ? 0 : [[$block getDieArea] xMax]}]]
    set straps {}
    foreach box [supply_wires M6] {
        lassign $box x_min y_min x_max y_max
        if {$x_min <= $edge_x && $x_max >= $edge_x} { lappend straps [list $y_min $y_max] }
    }
    set slots {}
    foreach {layer offset pitch spans} [list M4 0.012 0.048 {} M6 0.016 0.064 $straps] {
        foreach y [free_tracks $offset $pitch $band_bottom $band_top $spans $strap_clearance] {
            if {$y <= $skip_low || $y >= $skip_high} { lappend slots [list [format %.3f $y] $layer] }
        }
    }
    return [lsort -real -index 0 $slots]
}
set slots [edge_pin_slots west $handshake_low $handshake_high]
set slot_step [expr {double([llength $slots]) / [llength $fetch_pins]}]
puts [format "fetch pins: %d on %d free M4 and M6 tracks, one in %.2f" [llength $fetch_pins] [llength $slots] $slot_step]
set index 0
foreach name $fetch_pins {
    lassign [lindex $slots [expr {int($index * $slot_step)}]] y layer
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
    incr index
}

# The writeback pins stand the same way on the east edge, port by port from the south, each
# port's handshake pins ahead of its data. Left to the pin placer, all 712 stood within 70 um
# of the band's middle, one on every third track, and the router left shorts among them and
# the writeback registers there (run route_top_16).
set writeback_pins {}
for {set port 0} {$port < 4} {incr port} {
    lappend writeback_pins "wb_valid\[$port\]" "wb_ready\[$port\]"
    for {set bit [expr {176 * $port}]} {$bit < 176 * $port + 176} {incr bit} { lappend writeback_pins "wb_data\[$bit\]" }
}
set east_slots [edge_pin_slots east 0 0]
set east_step [expr {double([llength $east_slots]) / [llength $writeback_pins]}]
puts [format "writeback pins: %d on %d free M4 and M6 tracks, one in %.2f" [llength $writeback_pins] [llength $east_slots] $east_step]
set index 0
foreach name $writeback_pins {
    lassign [lindex $east_slots [expr {int(($index + 0.5) * $east_step)}]] y layer
    place_pin -pin_name $name -layer $layer -location [list $die_width $y] -force_to_die_boundary
    incr index
}
set north_ports {}
set south_ports {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] ne "SIGNAL"} continue
    if {[string match axi_* $name]} { lappend north_ports $name }
    if {[regexp {^(ring_|scan_|clk$|rst_n$)} $name]} { lappend south_ports $name }
}

# The AXI pins stand over the second and third columns, west of and over the fill, drain and AXI
# logic, so that their wires come straight down on M7 to the port registers below them. Packed
# on neighbouring tracks over the third column alone, a wire's coupling to both neighbours doubled
# its capacitance (26 fF alone, 56 fF between two), and the ports' specified driver then missed
# the slew limit and the cycle. Here each pin takes a free M7 track clear of the straps, about one
# in four, in channel order: read data with the read handshake in its middle, the read address,
# the response, and the write address and data with each ready pin in the middle of the data it
# loads.
set memory_west [expr {$margin + 2 * $column_pitch - $channel / 2}]
set memory_east [expr {$memory_west + $column_pitch}]
set axi_west [expr {$margin + $column_pitch - $channel / 2}]
proc bus {name width {first 0}} {
    set names {}
    for {set bit $first} {$bit < $first + $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}
set axi_pins [concat [bus axi_rdata 128] axi_rvalid axi_rready [bus axi_rresp 2] axi_rlast [bus axi_rdata 128 128] \
    axi_arvalid axi_arready [bus axi_araddr 40] [bus axi_arlen 8] [bus axi_arsize 3] [bus axi_arburst 2] \
    [bus axi_arcache 4] [bus axi_arprot 3] axi_bvalid axi_bready [bus axi_bresp 2] \
    [bus axi_awaddr 20] axi_awvalid axi_awready [bus axi_awaddr 20 20] [bus axi_awlen 8] [bus axi_awsize 3] \
    [bus axi_awburst 2] [bus axi_awcache 4] [bus axi_awprot 3] \
    [bus axi_wdata 128] [bus axi_wstrb 16] axi_wvalid axi_wready axi_wlast [bus axi_wstrb 16 16] [bus axi_wdata 128 128]]
if {[lsort $axi_pins] ne [lsort [lmap name $north_ports { string map {\\ {}} $name }]]} {
    error "AXI pins: the list of [llength $axi_pins] names differs from the [llength $north_ports] AXI ports"
}
# The M7 straps end 3 um short of the north edge, under the pins' wires on their way down.
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set vertical_straps {}
foreach box [supply_wires M7] {
    lassign $box x_min y_min x_max y_max
    if {$y_max >= $die_top - 10.0} { lappend vertical_straps [list $x_min $x_max] }
}
set axi_slots [lmap x [free_tracks 0.016 0.064 $axi_west $memory_east $vertical_straps $strap_clearance] { format %.3f $x }]
set slot_step [expr {double([llength $axi_slots]) / [llength $axi_pins]}]
puts [format "AXI pins: %d on %d free M7 tracks, one in %.2f" [llength $axi_pins] [llength $axi_slots] $slot_step]
set index 0
foreach name $axi_pins {
    set x [lindex $axi_slots [expr {int(($index + 0.5) * $slot_step)}]]
    place_pin -pin_name $name -layer M7 -location [list $x $die_height] -force_to_die_boundary
    incr index
}

# The clock port stands in the middle of the south edge, below the channel between the second and
# third columns, so that the clock tree and the partitions' branch start from the die's centre line.
set clock_x [expr {$margin + 2 * $column_pitch - $channel / 2}]
set_io_pin_constraint -pin_names clk -region bottom:[expr {$clock_x - 2.0}]-[expr {$clock_x + 2.0}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $south_ports clk] -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers M7 -corner_avoidance 2 -min_distance 1 -min_distance_in_tracks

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
