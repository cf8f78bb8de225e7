# PORT BUDGET REFERENCE
# The port budgets count from the mean clock arrival at the top's own port registers (integration
# notes, section Reference of the port budgets). These procedures find those registers and their
# clock arrivals, and set every port delay again as a number counted from a reference, without a
# reference pin. Flat timing and the top's timing ECO share them, so that both judge the ports
# against the same registers.

# {corner {early late}}: the rising arrival of clock at a register's clock pin at each corner of
# the session, in ps after the clock's edge. With one corner, they come from the pin's arrival
# paths; with several, whose paths this timer keeps for the first corner only, from report_arrival
# at each scene.
proc clock_arrivals {pin clock} {
    set edge [expr {[[sta::find_clock $clock] time rise] * 1e12}]
    set found {}
    if {[llength [sta::scenes]] == 1} {
        set times {}
        set vertex [lindex [$pin vertices] 0]
        foreach {side pick} {min min max max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name] || $name ne $clock} continue
                set time [expr {[$path arrival] * 1e12 - $edge}]
                dict set times $side [expr {[dict exists $times $side] ? [tcl::mathfunc::$pick [dict get $times $side] $time] : $time}]
            }
            $paths finish
        }
        if {[dict exists $times min] && [dict exists $times max]} {
            dict set found [[lindex [sta::scenes] 0] name] [list [dict get $times min] [dict get $times max]]
        }
        return $found
    }
    set head "($clock ^) r "
    foreach scene [sta::scenes] {
        set corner [$scene name]
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            dict set found $corner [list [expr {$early - $edge}] [expr {$late - $edge}]]
        }
    }
    return $found
}

# {count min mean max early late} of a list of {early late} arrivals: the minimum, mean and maximum
# taken midway between early and late, and the mean early and late arrivals
proc spread {arrivals} {
    if {![llength $arrivals]} { return {0 0 0 0 0 0} }
    set middle [lmap times $arrivals { expr {([lindex $times 0] + [lindex $times 1]) / 2} }]
    set count [llength $arrivals]
    list $count [tcl::mathfunc::min {*}$middle] [expr {[tcl::mathop::+ {*}$middle] / $count}] \
        [tcl::mathfunc::max {*}$middle] [expr {[tcl::mathop::+ {*}[lmap times $arrivals { lindex $times 0 }]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap times $arrivals { lindex $times 1 }]] / $count}]
}

# Names of the blocks in the libraries: the partition's abstract and the SRAM
proc block_masters {} {
    set blocks {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master isBlock]} { lappend blocks [$master getName] }
        }
    }
    return $blocks
}

# Clock pins of the rising-edge registers of a clock, less the blocks and the clock gates
proc clock_registers {clock} {
    set blocks [block_masters]
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] in $blocks} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        lappend found $pin
    }
    return $found
}

# The partition's copies at the top
proc partition_copies {} { return {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7} }

# Pins of each partition copy other than the clocks, as {{bank direction} pins}
proc partition_pins {banks} {
    set found {}
    foreach bank $banks {
        foreach pin [get_pins $bank/*] {
            if {[get_name $pin] ni {clk ring_clk}} { dict lappend found "$bank [get_property $pin direction]" $pin }
        }
    }
    return $found
}

# Names of the port registers: registers whose data pin a data input reaches, or whose output
# reaches an output port. The netlist walk stops at the partitions' pins, so the registers on port
# paths through the partitions are found from the paths through those pins.
proc port_register_cells {banks} {
    sta::worst_slack -max
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    set cells {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        dict set cells [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        dict set cells [get_full_name [$pin instance]] 1
    }
    set bank_pins [partition_pins $banks]
    set partition_inputs [concat {*}[lmap bank $banks { dict get $bank_pins "$bank input" }]]
    set partition_outputs [concat {*}[lmap bank $banks { dict get $bank_pins "$bank output" }]]
    if {[llength $partition_inputs]} {
        foreach path [find_timing_paths -from $inputs -through $partition_inputs -group_path_count 100000 -endpoint_path_count 1] {
            dict set cells [get_full_name [[get_property $path endpoint] instance]] 1
        }
    }
    if {[llength $partition_outputs]} {
        foreach path [find_timing_paths -through $partition_outputs -to $outputs -group_path_count 100000 -endpoint_path_count 100] {
            dict set cells [get_full_name [[get_property $path startpoint] instance]] 1
        }
    }
    return $cells
}

# {partition {...} top {...} port {...} top_pins {...}} for a clock at one corner, or at the only
# corner of the session where corner is empty: the {early late}
# arrivals of the partitions' registers, of the top's registers and of the top's port registers,
# and {pin {early late}} of the top's registers. A partition register that meets a port is left out
# of the port group; partition_port counts them.
proc register_groups {clock corner port_cells} {
    set groups {partition {} top {} port {} top_pins {} partition_port 0}
    foreach pin [clock_registers $clock] {
        set arrivals [clock_arrivals $pin $clock]
        if {$corner eq ""} {
            if {[dict size $arrivals] > 1} { error "[get_full_name $pin]: arrivals at [dict keys $arrivals], name a corner" }
            if {![dict size $arrivals]} continue
            set times [lindex [dict values $arrivals] 0]
        } else {
            if {![dict exists $arrivals $corner]} continue
            set times [dict get $arrivals $corner]
        }
        set cell [get_full_name [$pin instance]]
        set port [dict exists $port_cells $cell]
        if {[regexp {^u_bank[0-7]/} $cell]} {
            dict lappend groups partition $times
            dict incr groups partition_port $port
        } else {
            dict lappend groups top $times
            dict set groups top_pins [get_full_name $pin] $times
            if {$port} { dict lappend groups port $times }
        }
    }
    return $groups
}

# {pin {early late}} of the top register nearest the mean of the top's registers, each taken midway
# between early and late: the register that the constraints' at_mean_arrival names at one corner,
# and from whose late and early arrival the sign-off command counts the budgets.
proc nearest_mean {top_pins} {
    set middle [dict map {pin times} $top_pins { expr {([lindex $times 0] + [lindex $times 1]) / 2} }]
    set mean [expr {[tcl::mathop::+ {*}[dict values $middle]] / [dict size $middle]}]
    set ranked [lmap {pin time} $middle { list [expr {abs($time - $mean)}] $pin }]
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    return [list $pin [dict get $top_pins $pin]]
}

# Write the session's constraints to sdc_file and set each port delay again, moved by its clock's
# shifts, {input_max input_min output_max output_min} in ps: an input arrives that much later and an
# output is captured that much later. Where input_words names a clock, its inputs are set again
# unmoved with those words (such as -clock clk -reference_pin PIN) in place of -clock. Each delay
# is set again without -add_delay, which would keep the larger of the old and the new value, so a
# port with delays on two clocks is refused. Gives the number of delays set again.
proc move_port_delays {sdc_file shifts {input_words {}}} {
    write_sdc $sdc_file
    set channel [open $sdc_file]
    set lines [split [read $channel] \n]
    close $channel
    set port_clock {}
    set moved 0
    foreach line $lines {
        if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\](.*)$} $line -> side delay clock rest]} continue
        if {[string match "*-reference_pin*" $rest]} { error "a port delay has a reference pin: $line" }
        regexp {get_ports \{([^\}]+)\}} $rest -> port
        if {[dict exists $port_clock $port] && [dict get $port_clock $port] ne $clock} {
            error "$port has delays on [dict get $port_clock $port] and $clock"
        }
        dict set port_clock $port $clock
        if {![dict exists $shifts $clock]} { error "no reference for $clock: $line" }
        lassign [dict get $shifts $clock] input_max input_min output_max output_min
        if {[string match "* -max*" $rest]} {
            set shift [expr {$side eq "input" ? $input_max : $output_max}]
        } elseif {[string match "* -min*" $rest]} {
            set shift [expr {$side eq "input" ? $input_min : $output_min}]
        } else {
            error "$port has a delay for neither -max nor -min: $line"
        }
        set rest [string map {" -add_delay" ""} $rest]
        if {$side eq "input" && [dict exists $input_words $clock]} {
            eval [list set_input_delay $delay {*}[dict get $input_words $clock]] $rest
        } else {
            set value [expr {$side eq "input" ? $delay + $shift : $delay - $shift}]
            eval [list set_${side}_delay $value -clock $clock] $rest
        }
        incr moved
    }
    return $moved
}
