source flow/libraries.tcl
set build_dir $::env(BUILD_DIR)
set mode $::env(MODE)
set bank_layout $::env(BANK_LAYOUT)
set top_layout $::env(TOP_LAYOUT)
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}

# BOTH LEVELS
# The top's routed netlist links the partition's own routed netlist in place of its timing view.
read_verilog $bank_layout/final.v
read_verilog $top_layout/final.v
link_design -hier nordend_rfc

# CONSTRAINTS
# Read without the tree, the port budgets count from the ideal clock edge. They are moved onto
# the mean arrival at the top's own port registers below, because the constraints' own reference
# would here take in every register inside the partitions as well.
set ::clock_tree_built 0
read_sdc constraints/nordend_rfc.$mode.sdc
set_propagated_clock [all_clocks]
# The SRAM has a typical view only, so the partition's constraints give it twice the derate. The
# top's constraints leave it out.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PARASITICS
# Every copy takes the partition's parasitics of this corner under its instance path. A pattern
# such as u_bank* also matches every cell inside the copies, so they are named.
read_spef $top_layout/final.spef
foreach bank $banks {
    read_spef -path $bank $bank_layout/final/rfc_bank_$corner.spef
}

# CLOCK ARRIVAL
# Rising clock arrival at a register's clock pin, {early late} in ps
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} { return {} }
        lappend times [expr {[$path arrival] * 1e12}]
    }
    return $times
}

# {count min mean max early late}: the arrivals midway between early and late, and the mean
# early and late arrivals
proc spread {arrivals} {
    if {![llength $arrivals]} { return {0 0 0 0 0 0} }
    set middle [lmap times $arrivals { expr {([lindex $times 0] + [lindex $times 1]) / 2} }]
    set count [llength $arrivals]
    list $count [tcl::mathfunc::min {*}$middle] [expr {[tcl::mathop::+ {*}$middle] / $count}] \
        [tcl::mathfunc::max {*}$middle] [expr {[tcl::mathop::+ {*}[lmap times $arrivals { lindex $times 0 }]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap times $arrivals { lindex $times 1 }]] / $count}]
}

# Registers leave out the clock gates and the SRAM, which is a block in its abstract.
set blocks {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} { lappend blocks [$master getName] }
    }
}

proc clock_registers {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] in $::blocks} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        lappend found $pin
    }
    return $found
}

# PORT REGISTERS
# Registers whose data pin a data input reaches, or whose output reaches an output port. The
# netlist walk stops at the partitions' pins, so the partitions' registers on port paths are
# found from the paths through those pins.
sta::worst_slack -max
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
    dict set port_cells [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to $outputs -startpoints_only] {
    dict set port_cells [get_full_name [$pin instance]] 1
}

set bank_pins {}
foreach bank $banks {
    foreach pin [get_pins $bank/*] {
        if {[get_name $pin] ni {clk ring_clk}} { dict lappend bank_pins "$bank [get_property $pin direction]" $pin }
    }
}
set partition_inputs [concat {*}[lmap bank $banks { dict get $bank_pins "$bank input" }]]
set partition_outputs [concat {*}[lmap bank $banks { dict get $bank_pins "$bank output" }]]
foreach path [find_timing_paths -from $inputs -through $partition_inputs -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_cells [get_full_name [[get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -through $partition_outputs -to $outputs -group_path_count 100000 -endpoint_path_count 100] {
    dict set port_cells [get_full_name [[get_property $path startpoint] instance]] 1
}

set prefix $build_dir/$mode.$corner
set summary [open $prefix.summary.rpt w]
puts $summary "mode $mode corner $corner"

# REFERENCE
# The port budgets count from the mean clock arrival at the top's own port registers, each
# taken midway between early and late. A partition register that meets a port is counted apart
# and left out.
set reference {}
foreach clock {clk ring_clk} {
    set groups {partition {} top {} port {}}
    set partition_port 0
    foreach pin [clock_registers $clock] {
        set cell [get_full_name [$pin instance]]
        set times [clock_arrival $pin]
        if {![llength $times]} continue
        set port [dict exists $port_cells $cell]
        if {[regexp {^u_bank[0-7]/} $cell]} {
            dict lappend groups partition $times
            incr partition_port $port
        } else {
            dict lappend groups top $times
            if {$port} { dict lappend groups port $times }
        }
    }
    dict set groups all [concat [dict get $groups partition] [dict get $groups top]]
    lassign [spread [dict get $groups port]] count low mean high early late
    if {!$count} { error "no port registers on $clock" }
    dict set reference $clock [list $early $late]
    puts $summary [format "reference %s %.2f registers %d min %.2f max %.2f early %.2f late %.2f" \
        $clock $mean $count $low $high $early $late]
    puts $summary [format "info %s partition_port_registers %d top_mean %.2f all_mean %.2f" $clock $partition_port \
        [lindex [spread [dict get $groups top]] 2] [lindex [spread [dict get $groups all]] 2]]
    if {$clock eq "clk"} { set levels $groups }
}

# The constraints as read, with every port delay moved by its clock's reference: inputs arrive
# that much later, and outputs are captured that much later. As in the sign-off command, whose
# reference register takes its late arrival for setup and its early arrival for hold, a -max
# delay moves by the port registers' mean late arrival and a -min delay by their mean early
# arrival. Each delay is set again without -add_delay, which would keep the larger of the old and
# the new value, so a port with delays on two clocks would lose one and is refused.
write_sdc $prefix.ideal.sdc
set channel [open $prefix.ideal.sdc]
set port_clock {}
foreach line [split [read $channel] \n] {
    if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\](.*)$} $line -> side delay clock rest]} continue
    regexp {get_ports \{([^\}]+)\}} $rest -> port
    if {[dict exists $port_clock $port] && [dict get $port_clock $port] ne $clock} {
        error "$port has delays on [dict get $port_clock $port] and $clock"
    }
    dict set port_clock $port $clock
    lassign [dict get $reference $clock] early late
    if {[string match "* -max*" $rest]} {
        set shift $late
    } elseif {[string match "* -min*" $rest]} {
        set shift $early
    } else {
        error "$port has a delay for neither -max nor -min: $line"
    }
    set moved [expr {$side eq "input" ? $delay + $shift : $delay - $shift}]
    eval [list set_${side}_delay $moved -clock $clock] [string map {" -add_delay" ""} $rest]
}
close $channel

# PATHS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $prefix.hold.rpt

proc path_slack {side args} {
    set path [lindex [find_timing_paths {*}$args -path_delay $side -sort_by_slack] 0]
    return [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
}

foreach {side check} {max setup min hold} {
    puts $summary "slack $check all [format %.2f [sta::worst_slack -$side]]"
    puts $summary "slack $check register [path_slack $side -from [all_registers -clock_pins] -to [all_registers -data_pins]]"
    set from_ports [path_slack $side -from $inputs]
    set to_ports [path_slack $side -to $outputs]
    puts $summary "slack $check input $from_ports"
    puts $summary "slack $check output $to_ports"
}
puts $summary "tns setup [format %.2f [sta::total_negative_slack -max]]"

# PARTITION BOUNDARIES
# The worst path into and out of each copy, through its pins other than the clocks
set boundary [open $prefix.boundary.rpt w]
foreach bank $banks {
    foreach {side check} {max setup min hold} {
        set figures {}
        foreach {direction label} {input into output out} {
            set path [lindex [find_timing_paths -through [dict get $bank_pins "$bank $direction"] -path_delay $side -sort_by_slack] 0]
            if {$path eq ""} {
                lappend figures $label none
                continue
            }
            set slack [format %.2f [get_property $path slack]]
            lappend figures $label $slack
            puts $boundary [format "%s %s %s %s %s -> %s" $bank $check $label $slack \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        puts $summary "boundary $bank $check $figures"
    }
}
close $boundary

# CLOCK TREE
# Insertion delay from the clk pin to each level's registers and to all of them; the skew is the
# latest arrival less the earliest.
foreach level {partition top all} {
    lassign [spread [dict get $levels $level]] count low mean high
    puts $summary [format "clock %s registers %d min %.2f mean %.2f max %.2f skew %.2f" \
        $level $count $low $mean $high [expr {$high - $low}]]
}
close $summary
