source flow/libraries.tcl
source flow/scan.tcl
set build_dir $::env(BUILD_DIR)

read_verilog $::env(NETLIST)
link_design rfc_bank
read_sdc constraints/rfc_bank.func.sdc
source $platform/setRC.tcl

# AREA FROM THE SYNTHESIS
# Cells count with DFFHQN already swapped for SDFH, with about five hold buffers for each
# SRAM input (their pins want 50 ps of hold at every corner) and with room for the clock tree,
# repair and the hold buffers of the scan links at the fast corner, which took 10 % of the
# placed cells up to routing.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macros {}
set macro_inputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        foreach term [$master getMTerms] {
            if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL" && [$term getName] ne "clk"} { incr macro_inputs }
        }
        continue
    }
    if {[regexp {^DFFHQN(x[0-9])_(.*)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFH${drive}_$flavour]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set hold_area [expr {5 * $macro_inputs * [$hold_buffer getWidth] * [$hold_buffer getHeight] / double($dbu * $dbu)}]
set repair_share 0.10
set planned_area [expr {$cell_area * (1 + $repair_share) + $hold_area}]

# OUTLINE
# The width is fixed by the two SRAM columns and the logic column between them; the height
# follows from the area at the target utilization, counted over the core less macros and halos.
# Taps take about four cells a row (two end caps and two taps in the logic column).
set target_utilization 0.62
set site_width 0.054
set row_height 0.270
set core_width [expr {1520 * $site_width}]
set halo 2.16
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
# The two macros of a column each move up to one M4 pitch onto the track grid, so the gap between
# them leaves room for that and for the spacing of their wide M4 obstructions.
set column_gap 0.192
set blocked_area [expr {2 * ($macro_width + $halo) * (2 * $macro_height + $column_gap + $halo)}]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area_per_height [expr {4 * [$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu) / $row_height}]
set core_height [expr {($planned_area / $target_utilization + $blocked_area) / ($core_width - $tap_area_per_height / $target_utilization)}]
set least_strip 10.0
set core_height [expr {max($core_height, 2 * $macro_height + $column_gap + $halo + $least_strip)}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
puts [format "outline: cells %.0f um2 with scan, hold allowance %.0f, planned %.0f, %.2f x %.2f um" \
    $cell_area $hold_area $planned_area $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SRAM COLUMNS
# Macro m holds local columns m mod 4; the first two form the west column, the others the east.
# Their pins all sit on one long edge, so the west column is mirrored (MY) to face the logic
# column. The lower macro of each column is also flipped upside down, so that its read data
# pins rise towards the band edge, where the read register and the decoder sit.
set macros [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros]
set track_pitch [ord::microns_to_dbu 0.048]
set track_offset [ord::microns_to_dbu 0.012]
set east_x [expr {$core_width - $macro_width}]
set places [list \
    [list 0 0 R180] \
    [list 0 [expr {$macro_height + $column_gap}] MY] \
    [list $east_x 0 MX] \
    [list $east_x [expr {$macro_height + $column_gap}] R0]]
foreach macro $macros place $places {
    lassign $place x y orientation
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
    # Move up onto the M4 track grid, where the macro's pins lie.
    set pin_box [[$macro findITerm addr_in\[0\]] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set shift [expr {($track_offset - $pin_y) % $track_pitch}]
    lassign [$macro getLocation] location_x location_y
    $macro setPlacementStatus PLACED
    $macro setLocation $location_x [expr {$location_y + $shift}]
    $macro setPlacementStatus FIRM
    puts "macro [$macro getName] at [ord::dbu_to_microns $location_x] [ord::dbu_to_microns [expr {$location_y + $shift}]] $orientation"
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# POWER GRID
# Rails on M1 and M2, straps on M5 and M6, and the M6 straps become the partition's supply pins.
# The SRAMs' M4 rails join M5 straps of their own, tied up to the M6 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [$macro_master getName] -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# PINS
# Every signal pin sits on the band edge, north in the unmirrored partition. The fetch hub stands
# at the band's west end and the fill, writeback and drain logic further east, so the fetch pins
# take the west part of the edge and all others the east part. Each column's return then leaves
# on the hub's side, and its memory traffic on the other.
set fetch_edge 38.0
set fetch_ports {}
set other_ports {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    if {[string match fetch_* [$term getName]]} {
        lappend fetch_ports [$term getName]
    } else {
        lappend other_ports [$term getName]
    }
}
set_io_pin_constraint -pin_names $fetch_ports -region top:0-$fetch_edge
set_io_pin_constraint -pin_names $other_ports -region top:$fetch_edge-$core_width
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
swap_scan_flops scan_en

# UTILIZATION
set std_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set std_area [expr {$std_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set free_area [expr {$core_width * $core_height - $blocked_area}]
puts [format "utilization: %.1f %% (cells and taps %.0f um2 over %.0f um2)" [expr {100 * $std_area / $free_area}] $std_area $free_area]

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
