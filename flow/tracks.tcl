# Supply wires of one layer, each as {xMin yMin xMax yMax} in microns
proc supply_wires {layer} {
    set boxes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
                lappend boxes [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] { ord::dbu_to_microns $value }]
            }
        }
    }
    return $boxes
}

# Tracks at offset + k * pitch from low to high, in microns, clear of every span {low high} by the
# clearance
proc free_tracks {offset pitch low high spans clearance} {
    set tracks {}
    for {set track [expr {int(ceil(($low - $offset) / $pitch))}]} {$offset + $track * $pitch <= $high} {incr track} {
        set position [expr {$offset + $track * $pitch}]
        set free 1
        foreach span $spans {
            if {$position > [lindex $span 0] - $clearance && $position < [lindex $span 1] + $clearance} { set free 0; break }
        }
        if {$free} { lappend tracks $position }
    }
    return $tracks
}
