source flow/nordend_rfc.session.tcl
source flow/final_outputs.tcl
source flow/spares.tcl
open_routed_stage detail.odb $build_dir/detail.spef 1

# TIMING ECO
# The repairs before routing counted on global routes, and the extracted wires left setup and
# hold short of them. The repairs run once more on the extracted wires. Every cell that they
# leave as it was is locked while the others are legalized, and only the nets at added, changed
# or removed cells lose their wires and are routed anew.
set block [ord::get_db_block]
set cells_before [dict create]
set cell_nets [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
    }
    dict set cell_nets [$inst getName] $nets
}

# The wires are extracted as sign-off extracts them, so the setup repair aims only for the 5 ps
# that sign-off keeps in hand, and 5 ps more for the cells and nets that it changes, which it
# times on estimated wires until the final extraction. The port buffers stay, as they are kept
# from placement on. The outputs are timed against the harder of the port registers' mean
# arrival and the sign-off command's reference register (ROUTED STAGES, in the session), so the
# repair holds every output to the budget that flat timing and the sign-off command judge.
set hold_cells {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_opt_config {*}$::env(ECO_OPT_ARGS)
global_route -start_incremental
repair_design
proc report_ports {label} {
    foreach {side check} {max setup min hold} {
        set figures {}
        foreach {name from_to} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
            set path [lindex [find_timing_paths {*}$from_to -path_delay $side -sort_by_slack] 0]
            lappend figures $name [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
        }
        puts "eco: $label, $check: $figures, all [format %.2f [sta::worst_slack -$side]]"
    }
}
report_ports "before the repair"
repair_timing -setup -setup_margin 10
report_ports "after the setup repair"
# An AXI input path that is only wire and port buffers gives the repair nothing to size, and while
# such an input stands as the worst end the repair leaves the others as they are: in a trial on
# route_top_42 the output axi_wdata[5] stayed at -0.05 ps. A second round takes the inputs that
# the first left under its margin out of its sight; the registers that they reach are mended
# below. Only those ports are named: unsetting the exception drops every setup exception that
# starts at the ports named, and over all inputs it took the constraints' bounds on the resets.
set short_inputs {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 10] {
    set port [get_full_name [get_property $path_end startpoint]]
    if {$port ni $short_inputs} { lappend short_inputs $port }
}
puts "eco: [llength $short_inputs] inputs under the margin out of the second round's sight: $short_inputs"
if {[llength $short_inputs]} { set_false_path -setup -from [get_ports $short_inputs] }
repair_timing -setup -setup_margin 10
if {[llength $short_inputs]} { unset_path_exceptions -setup -from [get_ports $short_inputs] }
report_ports "after the setup repair without the inputs"

# INPUT CAPTURE SKEW
# An AXI input path can be no more than the wire across a partition row and the port buffers,
# and then the repair above has nothing to size. A register that such a path still reaches with
# less than the 5 ps aimed for takes one buffer ahead of its clock pin, about 20 ps at SS, where
# its own paths keep 5 ps and the input's hold 10 ps after it. The register then still lies within
# the sign-off window of port registers around the mean clock arrival.
set capture_delay 20.0
set capture_buffers 0
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100 \
        -endpoint_path_count 1 -slack_max 5] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name [get_cells -of_objects $pin]]
    set clock_pin [get_pins -quiet $name/CLK]
    if {![llength $clock_pin]} continue
    set room_out [get_property [lindex [find_timing_paths -from $clock_pin -path_delay max] 0] slack]
    set room_hold [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
    if {$room_out < $capture_delay + 5 || $room_hold < $capture_delay + 10} {
        puts [format "eco: %s reads %.1f ps from an input, with %.1f ps after it and %.1f ps of hold" \
            $name [get_property $path_end slack] $room_out $room_hold]
        continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clock_pin -buffer_name clkbuf_capture_delay
    incr capture_buffers
}
puts "eco: $capture_buffers registers of input paths clocked one buffer later"

unset_dont_use $hold_cells
repair_timing -hold -hold_margin 3
set_dont_use $hold_cells
report_ports "after the hold repair"

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        set unchanged [expr {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
        dict unset cells_before $name
        if {$unchanged} continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set changed_nets [$net getName] 1 }
    }
}
dict for {name entry} $cells_before {
    foreach net_name [dict get $cell_nets $name] { dict set changed_nets $net_name 1 }
}
set rerouted 0
foreach net_name [dict keys $changed_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [dict size $cells_before] cells removed, $rerouted nets routed anew"
# The AXI wire lanes take M7 tracks that global routing counts on, so its congestion is left to the
# detailed route.
global_route -end_incremental -allow_congestion
check_placement
check_spare_cells $build_dir/place.spares.rpt
detailed_route -output_drc $build_dir/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $build_dir/eco.antenna.rpt

# The wire lanes are no layout, only a bar for the router, and they stand within the wide
# straps' spacing at ten places, so they go once the wires are in place.
set lanes 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
        incr lanes
    }
}
puts "eco: $lanes wire lanes removed"

# FILL
place_fill
drt::check_drc -output_file $build_dir/final.drc.rpt

# OUTPUTS
write_final_outputs $build_dir
