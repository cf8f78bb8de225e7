# Latest rising arrival at a pin, in ps
proc rising_arrival {pin} {
    set latest {}
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL" && ($latest eq "" || [$path arrival] > $latest)} { set latest [$path arrival] }
    }
    return [expr {$latest eq "" ? "" : $latest * 1e12}]
}

# The max_clock_tree_path rise table of a view's clock pin, as {slews delays} in ps
proc read_clock_tree_path {view clock} {
    set channel [open $view]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$clock\")" $text]
    set arc [string first max_clock_tree_path $text $start]
    regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    set template_start [string first "lu_table_template($template)" $text]
    regexp -start $template_start {index_1\("([^"]+)"\)} $text -> slews
    return [list [split $slews ,] [split $values ,]]
}

proc interpolate {table slew} {
    lassign $table slews delays
    set last [expr {[llength $slews] - 1}]
    for {set index 0} {$index < $last - 1 && $slew > [lindex $slews [expr {$index + 1}]]} {incr index} {}
    set x0 [lindex $slews $index]
    set x1 [lindex $slews [expr {$index + 1}]]
    set y0 [lindex $delays $index]
    set y1 [lindex $delays [expr {$index + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Mean rising arrival at the band registers of a partition's bank, in ps
proc band_arrival {partition} {
    regexp {([0-9]+)$} $partition -> bank
    set sum 0.0
    set count 0
    foreach register [get_cells -quiet "gen_band?$bank?.*"] {
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {$clock_pin eq ""} continue
        set arrival [rising_arrival $clock_pin]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Each partition's registers against the band registers in front of it, at the slow corner. The
# registers are taken at the arrival on the clk pin plus the clock tree path that the partition's
# view gives at that pin's slew.
proc report_partition_clocks {clock view report} {
    set table [read_clock_tree_path $view $clock]
    set out [open $report w]
    puts $out [format "%-8s %9s %9s %9s %9s %9s %9s" partition pin_ps slew_ps inside_ps registers band_ps skew_ps]
    set worst 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set pin [get_pins $name/$clock]
        set pin_arrival [rising_arrival $pin]
        set slew [expr {[sta::Pin_slew $pin rise max] * 1e12}]
        set inside [interpolate $table $slew]
        set registers [expr {$pin_arrival + $inside}]

        set band [band_arrival $name]
        set skew [expr {$registers - $band}]
        if {abs($skew) > abs($worst)} { set worst $skew }
        puts $out [format "%-8s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $name $pin_arrival $slew $inside $registers $band $skew]
    }
    puts $out [format "worst partition skew %.1f" $worst]
    close $out
    puts [format "partition clocks: worst skew of partition registers against their band %.1f ps" $worst]
}
