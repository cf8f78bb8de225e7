set level $::env(LEVEL)
set started [clock seconds]

# CHANGES
# Each level ties in a spare buffer, adds a register with its synchronous reset and uses the ring
# node's spare flop, all without a change of function. A net is named by the registers that may
# drive it and the cluster that it must lie near, a reset by the port or register at the root of
# its tree.
set changes {
    rfc_bank {
        layers {M2 M6 0.25}
        gate {23 u_fill_buffer.word_count*}
        register {21 u_packer.entry_age*}
        ring u_ring_node.previous_valid*
        reset rst_n
        ring_reset ring_rst_n
    }
    nordend_rfc {
        layers {M2 M7 0.10}
        gate {35 u_memory_hub.u_writeback.drop_count*}
        register {30 u_top_regs.drain_base*}
        ring u_ring_node.previous_valid*
        reset u_reset_tree.top_rst_n*
        ring_reset u_reset_tree.top_ring_rst_n*
    }
}
if {![dict exists $changes $level]} { error "spare trial: no changes for $level" }
set change [dict get $changes $level]
set slack_floor 150.0

# ROUTED LAYOUT
# The top opens its database as its own routed stages do, with the partition's views of each
# corner, and the partition as its routing stage does.
if {$level eq "nordend_rfc"} {
    source flow/nordend_rfc.session.tcl
    set build_dir [file dirname $::env(DATABASE)]
    open_routed_stage [file tail $::env(DATABASE)]
} else {
    source flow/libraries.tcl
    read_db $::env(DATABASE)
    set ::clock_tree_built 1
    read_sdc constraints/$level.func.sdc
    source $platform/setRC.tcl
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock clk 0 [get_ports scan_en]
}
source flow/final_outputs.tcl
set build_dir $::env(BUILD_DIR)
set block [ord::get_db_block]
lassign [dict get $change layers] bottom_layer top_layer adjustment
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $adjustment

# The router's extraction times the layout before and after the change alike.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

proc instance_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Shapes of every routed net by layer, a via under its two metals.
proc wire_shapes {} {
    set shapes [dict create]
    set shape [odb::dbShape]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        set layers [dict create]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set layer [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            dict lappend layers $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        dict set shapes [$net getName] $layers
    }
    return $shapes
}

proc microns_apart {inst_a inst_b} {
    set a [$inst_a getBBox]
    set b [$inst_b getBBox]
    set dx [expr {abs(([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2)}]
    set dy [expr {abs(([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2)}]
    return [ord::dbu_to_microns [expr {$dx + $dy}]]
}

# Distance from a spare to the net's driver and to its nearest and farthest pins, in um.
proc net_reach {inst net} {
    set driver 0.0
    set distances {}
    foreach term [$net getITerms] {
        if {[$term getInst] eq $inst} continue
        set distance [microns_apart $inst [$term getInst]]
        if {[$term isOutputSignal]} { set driver $distance }
        lappend distances $distance
    }
    set distances [lsort -real $distances]
    return [format "driver %.1f um, pins %.1f to %.1f um" $driver [lindex $distances 0] [lindex $distances end]]
}

# Worst slack through a pin: setup at SS, hold at FF.
proc pin_slacks {pin} {
    set slacks {}
    foreach {scene delay} {SS max FF min} {
        set path [find_timing_paths -path_delay $delay -scenes $scene -through [get_pins $pin]]
        lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    return $slacks
}

proc design_slacks {} {
    set slacks {}
    foreach {scene delay} {SS max FF min} {
        set paths [find_timing_paths -path_delay $delay -scenes $scene]
        lappend slacks [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
    }
    return $slacks
}

proc driver_pin {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [[$term getInst] getName]/[[$term getMTerm] getName] }
    }
    error "spare trial: [$net getName] has no driver"
}

# The output net of a register matching the pattern, nearest the spare, with two to five loads,
# no port and setup slack above the floor.
proc register_net {spare pattern} {
    set best {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            set net [$term getNet]
            set loads [expr {[llength [$net getITerms]] - 1}]
            if {$loads < 2 || $loads > 5 || [llength [$net getBTerms]] || [$net isDoNotTouch]} continue
            set distance 0.0
            foreach load [$net getITerms] { set distance [expr {max($distance, [microns_apart $spare [$load getInst]])}] }
            if {$best ne "" && $distance >= [lindex $best 1]} continue
            if {[lindex [pin_slacks [driver_pin $net]] 0] < $::slack_floor} continue
            set best [list $net $distance]
        }
    }
    if {$best eq ""} { error "spare trial: no net of $pattern near [$spare getName]" }
    return [lindex $best 0]
}

# The nets of a reset's buffer tree, each with its polarity (1 where the reset is high) and the
# distance of its nearest load from the instance, nearest first. The root is a port or the
# register of a reset stage, whose only output is inverted (QN).
proc reset_tree {root inst} {
    set block [ord::get_db_block]
    set port [$block findBTerm $root]
    if {$port ne "NULL"} {
        set queue [list [list [$port getNet] 0]]
    } else {
        set queue {}
        foreach register [$block getInsts] {
            if {![string match $root [$register getName]]} continue
            foreach term [$register getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    lappend queue [list [$term getNet] [expr {[[$term getMTerm] getName] eq "QN"}]]
                }
            }
        }
        if {[llength $queue] != 1} { error "spare trial: [llength $queue] outputs of $root, one expected" }
    }
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        set nearest {}
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set load [$term getInst]
            set distance [microns_apart $inst $load]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            if {![regexp {^(BUF|INV)} [[$load getMaster] getName] kind]} continue
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
                }
            }
        }
        if {$nearest ne ""} { lappend found [list $net $inverted $nearest] }
    }
    return [lsort -real -index 2 $found]
}

# The ring node's ring-side reset (the ring reset and the core-running flag) and its polarity:
# the output of the one gate that the ring reset's tree feeds, other than the tree's own buffers
# and the synchronizer. The partition's synthesis made it an AND2 of the low resets, the top's an
# OR2 of the high ones.
proc ring_reset_net {root inst} {
    set gates {}
    foreach entry [reset_tree $root $inst] {
        lassign $entry net inverted
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[$term isInputSignal] && ![$master isSequential] && ![regexp {^(BUF|INV)} [$master getName]]} {
                lappend gates [list [$term getInst] [expr {$inverted ^ [regexp {^N|^[A-Z]+I\d} [$master getName]]}]]
            }
        }
    }
    if {[llength $gates] != 1} { error "spare trial: [llength $gates] gates on $root, one expected" }
    lassign [lindex $gates 0] gate inverted
    foreach term [$gate getITerms] {
        if {[$term isOutputSignal]} { return [list [$term getNet] $inverted] }
    }
}

# Spares and tie nets are dont_touch, which bars any change of their pins, so the mark is lifted
# for the move and set again once the edits are done.
set touched_nets {}
set lifted {}
proc move_pin {inst_name pin net} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set term [$inst findITerm $pin]
    set old [$term getNet]
    set nets [expr {$old eq "NULL" ? [list $net] : [list $net $old]}]
    if {[string match spare_* $inst_name] && [$term isInputSignal] && ![string match spare_*_low [$old getName]]} {
        error "spare trial: $inst_name/$pin is already in use on [$old getName]"
    }
    foreach object [list $inst {*}$nets] {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend ::lifted $object
        }
    }
    $term disconnect
    $term connect $net
    lappend ::touched_nets {*}$nets
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "spare trial: net $name exists" }
    return $net
}

# BEFORE THE CHANGE
set places [instance_places]
set shapes_before [wire_shapes]
set design_before [design_slacks]
set summary {}
set timing_pins {}

# NETS AND SPARES
# Chosen and timed on the unchanged layout.
lassign [dict get $change gate] gate_cluster pattern
set buffer [$block findInst spare_${gate_cluster}_buf_0]
set gate_net [register_net $buffer $pattern]
set loads {}
foreach term [$gate_net getITerms] {
    if {[$term isInputSignal]} { lappend loads [list [[$term getInst] getName] [[$term getMTerm] getName]] }
}
lappend summary "gate: [$buffer getName] between [driver_pin $gate_net] and the [llength $loads] loads of\
    [$gate_net getName] ([net_reach $buffer $gate_net])"
lappend timing_pins [list "gate [driver_pin $gate_net]" [driver_pin $gate_net] [pin_slacks [driver_pin $gate_net]]]

lassign [dict get $change register] register_cluster pattern
set nand [$block findInst spare_${register_cluster}_nand2_0]
set reset {}
foreach entry [reset_tree [dict get $change reset] $nand] {
    if {![lindex $entry 1]} {
        set reset [lindex $entry 0]
        break
    }
}
set data [register_net $nand $pattern]
lappend summary "register: spare_${register_cluster}_dff_0 with D from [$nand getName] and QN to\
    spare_${register_cluster}_nor2_0/A" \
    "  A: reset [$reset getName] from [driver_pin $reset] ([net_reach $nand $reset])" \
    "  B: [$data getName] from [driver_pin $data] ([net_reach $nand $data])"
lappend timing_pins [list "reset [driver_pin $reset]" [driver_pin $reset] [pin_slacks [driver_pin $reset]]] \
    [list "data [driver_pin $data]" [driver_pin $data] [pin_slacks [driver_pin $data]]] \
    [list "register spare_${register_cluster}_dff_0/D" spare_${register_cluster}_dff_0/D {none none}]

# The gate of the cluster nearest the ring spare, other than the register's: a NAND2 on a low
# reset and a NOR2 on a high one, so that QN is the register, reset to 0 or to 1.
set ring_flop [$block findInst spare_ring_dff_0]
lassign [ring_reset_net [dict get $change ring_reset] $ring_flop] ring_reset ring_reset_high
set ring_kind [expr {$ring_reset_high ? "nor2" : "nand2"}]
set ring_gate {}
foreach inst [$block getInsts] {
    if {[regexp "^spare_(\\d+)_${ring_kind}_0\$" [$inst getName] -> cluster] && $cluster != $register_cluster} {
        if {$ring_gate eq "" || [microns_apart $ring_flop $inst] < [microns_apart $ring_flop $ring_gate]} { set ring_gate $inst }
    }
}
set ring_data [register_net $ring_gate [dict get $change ring]]
lappend summary "ring register: spare_ring_dff_0 with D from [$ring_gate getName],\
    [format %.1f [microns_apart $ring_flop $ring_gate]] um away, QN open" \
    "  A: ring-side reset [$ring_reset getName] from [driver_pin $ring_reset] ([net_reach $ring_gate $ring_reset])" \
    "  B: [$ring_data getName] from [driver_pin $ring_data] ([net_reach $ring_gate $ring_data])"
lappend timing_pins [list "ring reset [driver_pin $ring_reset]" [driver_pin $ring_reset] [pin_slacks [driver_pin $ring_reset]]] \
    [list "ring register spare_ring_dff_0/D" spare_ring_dff_0/D {none none}]

# EDITS
global_route -start_incremental

set output [new_net [$buffer getName]_out]
foreach load $loads { move_pin {*}$load $output }
move_pin [$buffer getName] A $gate_net
move_pin [$buffer getName] Y $output

# D = NAND2 (rst_n, data), so QN is the register, reset to 0. QN drives a spare NOR2 whose output
# stays open, which keeps the register unobservable.
move_pin [$nand getName] A $reset
move_pin [$nand getName] B $data
set next [new_net [$nand getName]_out]
move_pin [$nand getName] Y $next
move_pin spare_${register_cluster}_dff_0 D $next
set state [new_net spare_${register_cluster}_dff_0_out]
move_pin spare_${register_cluster}_dff_0 QN $state
move_pin spare_${register_cluster}_nor2_0 A $state

move_pin [$ring_gate getName] A $ring_reset
move_pin [$ring_gate getName] B $ring_data
set next [new_net [$ring_gate getName]_out]
move_pin [$ring_gate getName] Y $next
move_pin spare_ring_dff_0 D $next

foreach object $lifted { $object setDoNotTouch 1 }

# ROUTE IN METAL ONLY
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
drt::check_drc -output_file $build_dir/drc.rpt

# PLACEMENT UNCHANGED
set changed 0
set now [instance_places]
dict for {name place} $places {
    if {![dict exists $now $name] || [dict get $now $name] ne $place} {
        puts "spare trial: $name was $place, now [expr {[dict exists $now $name] ? [dict get $now $name] : {gone}}]"
        incr changed
    }
}
set added 0
foreach name [dict keys $now] {
    if {![dict exists $places $name]} { incr added }
}
lappend summary "instances: $changed changed or gone, $added added, of [dict size $places]"

# ROUTER VIOLATIONS
# A report that holds text but no marker that this count reads fails as unread.
set violations 0
foreach report [list $build_dir/route.drc.rpt $build_dir/drc.rpt] {
    set file [open $report]
    set text [read $file]
    close $file
    set count [regexp -all -line {^\s*violation type} $text]
    if {!$count && [string trim $text] ne ""} { error "spare trial: $report is not read" }
    incr violations $count
}
lappend summary "router violations: $violations"

# LAYERS CHANGED
# Nets whose shapes differ on a layer, the nets of the edits apart from the others.
set shapes_after [wire_shapes]
set touched_names [lmap net $touched_nets {$net getName}]
set layer_counts [dict create]
set other_nets {}
foreach name [lsort -unique [concat [dict keys $shapes_before] [dict keys $shapes_after]]] {
    set old [expr {[dict exists $shapes_before $name] ? [dict get $shapes_before $name] : {}}]
    set new [expr {[dict exists $shapes_after $name] ? [dict get $shapes_after $name] : {}}]
    set group [expr {$name in $touched_names ? "edited" : "other"}]
    foreach layer [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
        set before [expr {[dict exists $old $layer] ? [lsort [dict get $old $layer]] : {}}]
        set after [expr {[dict exists $new $layer] ? [lsort [dict get $new $layer]] : {}}]
        if {$before eq $after} continue
        dict incr layer_counts "$layer $group"
        if {$group eq "other" && $name ni $other_nets} { lappend other_nets $name }
    }
}
foreach key [lsort [dict keys $layer_counts]] { lappend summary "layer [lindex $key 0]: [dict get $layer_counts $key] [lindex $key 1] nets changed" }
lappend summary "other nets rerouted: [lsort $other_nets]"

# OUTPUTS
# Written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [physical_masters] $build_dir/final.v

# TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
set design_after [design_slacks]
lappend summary [format "%-64s %17s %17s" "slack (ps): setup SS, hold FF" before after]
set slacks_after {}
foreach entry $timing_pins {
    lassign $entry label pin before
    set after [pin_slacks $pin]
    lappend slacks_after {*}$after
    lappend summary [format "%-64s %8s %8s %8s %8s" $label {*}$before {*}$after]
}
lappend summary [format "%-64s %8s %8s %8s %8s" design {*}$design_before {*}$design_after]
foreach {delay scene} {max SS min FF} {
    report_checks -path_delay $delay -scenes $scene -through [get_pins [lmap entry $timing_pins {lindex $entry 1}]] \
        -group_path_count 10 -format full_clock_expanded > $build_dir/changed_paths.$scene.rpt
}

# SUMMARY
# The summary file stands only for a trial that passed, so that make runs a failed one again.
lappend summary "run time: [expr {[clock seconds] - $started}] s"
puts [join $summary \n]
set failures {}
if {$changed || $added} { lappend failures "$changed instances changed or gone and $added added" }
if {$violations} { lappend failures "$violations router violations" }
foreach value $slacks_after {
    if {$value ne "none" && $value < 0} { lappend failures "negative slack $value ps on a changed path" }
}
# The unchanged top already misses setup at SS by a few ps, so the design's worst slack fails only
# where the change made it worse and negative.
foreach before $design_before after $design_after {
    if {$after < 0 && $after < $before} { lappend failures "worst slack $before ps before, $after ps after" }
}
if {[llength $failures]} { error "spare trial: [join $failures {, }]" }
set file [open $build_dir/summary.rpt w]
puts $file [join $summary \n]
close $file
