source flow/libraries.tcl
set abstract $::env(OUTPUT_DIR)/nordend_rfc.lef

read_db $::env(LAYOUT_DIR)/final.odb
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]

# SUPPLY PINS
# The grid's own pins are short stubs at the edge on M1, M2, M6 and M8. The chip's grid meets the macro on
# its M9 straps instead, so every M9 strap becomes a pin of its rail and the stubs are dropped.
# The database is not written back.
set supply_pins {}
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    set bterm [$block findBTerm $rail]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set straps 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $m9} continue
            set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m9 {*}$rect
            $bpin setPlacementStatus FIRM
            lappend supply_pins $rect
            incr straps
        }
    }
    if {$straps == 0} { error "$rail has no strap on M9" }
    puts "$rail: $straps straps on M9"
}

# ABSTRACT
set abstract_args [expr {[info exists ::env(ABSTRACT_ARGS)] ? $::env(ABSTRACT_ARGS) : ""}]
write_abstract_lef {*}$abstract_args $abstract

# M9 OBSTRUCTION
# The writer closes M9 over the whole macro, straps included, and an obstruction over a pin reads
# as a short at every connection, as the partition's abstract showed on its edge pins. The M9
# obstruction is therefore cut into the gaps between the straps, slab by slab across x.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [open $abstract]
set lines [split [read $channel] \n]
close $channel
set start [lsearch -exact $lines "    LAYER M9 ;"]
set obs_start [lsearch -exact $lines "  OBS"]
if {$obs_start < 0 || $start < $obs_start} { error "$abstract has no M9 obstruction" }
set end $start
set cut {}
while {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} [lindex $lines [incr end]] -> x1 y1 x2 y2]} {
    set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
    lassign $box bx1 by1 bx2 by2
    set edges [list $bx1 $bx2]
    foreach pin $supply_pins {
        foreach x [list [lindex $pin 0] [lindex $pin 2]] { if {$x > $bx1 && $x < $bx2} { lappend edges $x } }
    }
    set edges [lsort -integer -unique $edges]
    foreach xa [lrange $edges 0 end-1] xb [lrange $edges 1 end] {
        set covered {}
        foreach pin $supply_pins {
            lassign $pin px1 py1 px2 py2
            if {$px1 <= $xa && $px2 >= $xb && $py2 > $by1 && $py1 < $by2} { lappend covered [list $py1 $py2] }
        }
        set y $by1
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span py1 py2
            if {$py1 > $y} { lappend cut [list $xa $y $xb $py1] }
            set y [expr {max($y, $py2)}]
        }
        if {$y < $by2} { lappend cut [list $xa $y $xb $by2] }
    }
}
set rects {}
foreach box $cut {
    set microns [lmap value $box { string trimright [string trimright [format %.3f [expr {double($value) / $units}]] 0] . }]
    lappend rects "     RECT  [join $microns { }] ;"
}
set lines [lreplace $lines $start+1 $end-1 {*}$rects]

# MONITOR SQUARE AND LANE
# The writer also closes M1 to M5 over the monitor's square, and the chip must reach the monitor
# through the lane that the floorplan keeps free on M4 and M5. Both are opened again as the
# layout's own routing obstructions give them: the square is the obstruction on every one of
# M1 to M5, and every other obstruction on M4 and M5 is part of the lane.
proc subtract_box {box cutter} {
    lassign $box x1 y1 x2 y2
    lassign $cutter cx1 cy1 cx2 cy2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} { return [list $box] }
    set pieces {}
    if {$y1 < $cy1} { lappend pieces [list $x1 $y1 $x2 $cy1] }
    if {$cy2 < $y2} { lappend pieces [list $x1 $cy2 $x2 $y2] }
    set low [expr {max($y1, $cy1)}]
    set high [expr {min($y2, $cy2)}]
    if {$x1 < $cx1} { lappend pieces [list $x1 $low $cx1 $high] }
    if {$cx2 < $x2} { lappend pieces [list $cx2 $low $x2 $high] }
    return $pieces
}

set keepout_layers {M1 M2 M3 M4 M5}
set obstructions [dict create]
foreach layer $keepout_layers { dict set obstructions $layer {} }
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $keepout_layers} continue
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set squares {}
foreach box [dict get $obstructions M1] {
    set everywhere 1
    foreach layer $keepout_layers {
        if {$box ni [dict get $obstructions $layer]} { set everywhere 0 }
    }
    if {$everywhere && $box ni $squares} { lappend squares $box }
}
if {[llength $squares] != 1} {
    error "[llength $squares] routing obstructions stand on every one of $keepout_layers, where the monitor's square alone should"
}
set square [lindex $squares 0]
set openings [dict create]
foreach layer $keepout_layers { dict set openings $layer [list $square] }
foreach layer {M4 M5} {
    set lane [lsearch -all -inline -exact -not [dict get $obstructions $layer] $square]
    if {![llength $lane]} { error "no routing obstruction of the monitor lane on $layer" }
    dict lappend openings $layer {*}$lane
    puts "monitor lane on $layer: [llength $lane] obstructions"
}
puts "monitor square: $square"

foreach layer $keepout_layers {
    set obs_start [lsearch -exact $lines "  OBS"]
    set start [lsearch -exact -start [expr {max($obs_start, 0)}] $lines "    LAYER $layer ;"]
    if {$obs_start < 0 || $start < 0} { error "$abstract has no $layer obstruction" }
    set end $start
    set kept {}
    while {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} [lindex $lines [incr end]] -> x1 y1 x2 y2]} {
        set pieces [list [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]]
        foreach cutter [dict get $openings $layer] {
            set pieces [concat {*}[lmap piece $pieces { subtract_box $piece $cutter }]]
        }
        lappend kept {*}$pieces
    }
    set rects {}
    foreach box $kept {
        set microns [lmap value $box { string trimright [string trimright [format %.3f [expr {double($value) / $units}]] 0] . }]
        lappend rects "     RECT  [join $microns { }] ;"
    }
    if {![llength $rects]} { error "$abstract: nothing of the $layer obstruction is left" }
    set lines [lreplace $lines $start+1 $end-1 {*}$rects]
    puts "$layer obstruction: [expr {$end - $start - 1}] shapes, [llength $rects] once opened"
}

set channel [open $abstract w]
puts -nonewline $channel [join $lines \n]
close $channel
