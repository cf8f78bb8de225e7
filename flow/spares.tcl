# SPARE CLUSTER
set spare_flavour ASAP7_75t_L
set spare_cluster {
    nand2 NAND2x1
    nor2 NOR2x1
    inv INVx1
    inv INVx1
    buf BUFx2
    tielo TIELOx1
    ao22 AO22x1
    aoi21 AOI21x1
    oai21 OAI21x1
    and2 AND2x2
    dff DFFHQNx1
    dff DFFHQNx1
}

# Rows with the cells and blockages that nothing will move, and the boxes kept clear (x1 y1 x2 y2
# in database units), so that a spare lands on free sites.
proc spare_row_obstacles {{keep_clear {}}} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        lappend rows [list $row [$row getBBox] {}]
    }
    set boxes $keep_clear
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] in {0 0.0 100 100.0}} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set indexed {}
    foreach entry $rows {
        lassign $entry row box taken
        foreach obstacle $boxes {
            lassign $obstacle x1 y1 x2 y2
            if {$y2 > [$box yMin] && $y1 < [$box yMax] && $x2 > [$box xMin] && $x1 < [$box xMax]} {
                lappend taken [list $x1 $x2]
            }
        }
        lappend indexed [list $row $box $taken]
    }
    return $indexed
}

# The free run of sites nearest a point, as the index of its row and its x, within a few rows.
proc spare_free_run {rows x y width} {
    set best {}
    set best_cost {}
    set reach [ord::microns_to_dbu 10.0]
    set index -1
    foreach entry $rows {
        incr index
        lassign $entry row box taken
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($row_y - $y) > $reach} continue
        set site [[$row getSite] getWidth]
        set origin [$box xMin]
        set start [$box xMin]
        foreach interval [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
            lassign $interval low high
            set gap_end [expr {min($low, [$box xMax])}]
            if {$gap_end - $start >= $width} {
                set wanted [expr {max($start, min($x - $width / 2, $gap_end - $width))}]
                set wanted [expr {$origin + int(ceil(double($wanted - $origin) / $site)) * $site}]
                if {$wanted + $width > $gap_end} { set wanted [expr {$wanted - $site}] }
                if {$wanted >= $start} {
                    set cost [expr {abs($wanted + $width / 2 - $x) + abs($row_y - $y)}]
                    if {$best_cost eq "" || $cost < $best_cost} {
                        set best [list $index $wanted]
                        set best_cost $cost
                    }
                }
            }
            set start [expr {max($start, $high)}]
        }
    }
    return $best
}

# One cluster of the given kinds, packed in a row from the free run nearest (x, y), LOCKED (FIXED
# in the DEF), with every input but the clock on its tie cell and the outputs open.
proc add_spare_cluster {rows_name cluster kinds x y clock_net} {
    upvar 1 $rows_name rows
    set block [ord::get_db_block]
    set width 0
    foreach {kind cell} $kinds {
        set master [[ord::get_db] findMaster ${cell}_$::spare_flavour]
        if {$master eq "NULL"} { error "spares: no master ${cell}_$::spare_flavour" }
        set width [expr {$width + [$master getWidth]}]
    }
    set run [spare_free_run $rows $x $y $width]
    if {$run eq ""} { error "spares: no free run of [ord::dbu_to_microns $width] um near cluster $cluster" }
    lassign $run row_index run_x
    lassign [lindex $rows $row_index] row box taken

    # Cells and their ties
    set low_net [odb::dbNet_create $block spare_${cluster}_low]
    set cells {}
    set counts [dict create]
    set cell_x $run_x
    foreach {kind cell} $kinds {
        dict incr counts $kind
        set master [[ord::get_db] findMaster ${cell}_$::spare_flavour]
        set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_[expr {[dict get $counts $kind] - 1}]]
        $inst setOrient [$row getOrient]
        $inst setLocation $cell_x [$box yMin]
        $inst setPlacementStatus LOCKED
        set cell_x [expr {$cell_x + [$master getWidth]}]
        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND}} continue
            set pin [[$term getMTerm] getName]
            if {$kind eq "tielo"} {
                $term connect $low_net
            } elseif {$pin eq "CLK"} {
                $term connect $clock_net
            } elseif {[$term getIoType] eq "INPUT"} {
                $term connect $low_net
            }
        }
        if {$kind ne "dff"} { $inst setDoNotTouch 1 }
        lappend cells $inst
    }
    $low_net setDoNotTouch 1
    lset rows $row_index [list $row $box [lappend taken [list $run_x $cell_x]]]
    return $cells
}

# The grid: pitch at most pitch_x by pitch_y microns over the rows' extent, a cluster at the
# middle of each cell of it. A point on no row (a macro or its halo) or inside a placement
# blockage gets no cluster; one inside a box kept clear takes the nearest free sites outside it.
# The ring spare stands at the middle of the ring node's registers.
proc add_spare_cells {pitch_x pitch_y clock ring_clock ring_pattern {keep_clear {}}} {
    set block [ord::get_db_block]
    set rows [spare_row_obstacles $keep_clear]

    # Grid over the rows
    set low_x {}
    foreach entry $rows {
        set box [lindex $entry 1]
        if {$low_x eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] low_x low_y high_x high_y
        }
        set low_x [expr {min($low_x, [$box xMin])}]
        set low_y [expr {min($low_y, [$box yMin])}]
        set high_x [expr {max($high_x, [$box xMax])}]
        set high_y [expr {max($high_y, [$box yMax])}]
    }
    set columns [expr {int(ceil(($high_x - $low_x) / double([ord::microns_to_dbu $pitch_x])))}]
    set lines [expr {int(ceil(($high_y - $low_y) / double([ord::microns_to_dbu $pitch_y])))}]
    set step_x [expr {($high_x - $low_x) / double($columns)}]
    set step_y [expr {($high_y - $low_y) / double($lines)}]
    set clock_net [[$block findBTerm $clock] getNet]
    set ring_net [[$block findBTerm $ring_clock] getNet]

    # Clusters
    set cluster 0
    set skipped 0
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {int($low_x + ($column + 0.5) * $step_x)}]
            set y [expr {int($low_y + ($line + 0.5) * $step_y)}]
            set on_row 0
            foreach entry $rows {
                set box [lindex $entry 1]
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set on_row 1; break }
            }
            foreach blockage [$block getBlockages] {
                set box [$blockage getBBox]
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set on_row 0 }
            }
            if {!$on_row} {
                incr skipped
                continue
            }
            add_spare_cluster rows $cluster $::spare_cluster $x $y $clock_net
            incr cluster
        }
    }

    # Ring spare
    set sum_x 0.0
    set sum_y 0.0
    set ring_registers 0
    foreach register [all_registers -clock $ring_clock -cells] {
        set inst [$block findInst [get_full_name $register]]
        if {$inst eq "NULL" || ![string match $ring_pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr ring_registers
    }
    if {!$ring_registers} { error "spares: no register of $ring_pattern on $ring_clock" }
    add_spare_cluster rows ring {tielo TIELOx1 dff DFFHQNx1} \
        [expr {int($sum_x / $ring_registers)}] [expr {int($sum_y / $ring_registers)}] $ring_net
    global_connect

    # Count and area
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr count
    }
    puts [format "spares: %d clusters on a %d by %d grid of %.2f by %.2f um, %d of %d points off the rows,\
        ring spare beside %d registers, %d cells, %.2f um2" $cluster $columns $lines [ord::dbu_to_microns [expr {int($step_x)}]] \
        [ord::dbu_to_microns [expr {int($step_y)}]] $skipped [expr {$columns * $lines}] $ring_registers $count $area]
}

# The tree builder stops on a dont_touch sink, so the spare flops are held only once their
# leaves are built.
proc hold_spare_flops {} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_dff_* [$inst getName]]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    puts "spares: $held flops dont_touch"
}

# The spares as placed: name, master, place and orientation. Each must be LOCKED with every input
# connected, and dont_touch, the flops once they are held.
proc spare_cells {flops_held} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set flop [string match spare_*_dff_* $name]
        if {[$inst getPlacementStatus] ne "LOCKED" || [$inst isDoNotTouch] != (!$flop || $flops_held)} {
            error "spares: $name is [$inst getPlacementStatus], dont_touch [$inst isDoNotTouch]"
        }
        foreach term [$inst getITerms] {
            if {[$term getSigType] ni {POWER GROUND} && [$term getIoType] eq "INPUT" && [$term getNet] eq "NULL"} {
                error "spares: $name/[[$term getMTerm] getName] is not connected"
            }
        }
        lappend cells [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    if {![llength $cells]} { error "spares: none found" }
    return [lsort -index 0 $cells]
}

proc record_spare_cells {list_file} {
    set cells [spare_cells 0]
    set out [open $list_file w]
    foreach entry $cells { puts $out $entry }
    close $out
    puts "spares: [llength $cells] cells listed in $list_file"
}

# Every later stage must leave the spares exactly as placement listed them.
proc check_spare_cells {list_file} {
    set current [spare_cells 1]
    set file [open $list_file]
    set listed [split [string trim [read $file]] \n]
    close $file
    set changed 0
    foreach entry $listed {
        set index [lsearch -exact -index 0 $current [lindex $entry 0]]
        if {$index < 0 || [lindex $current $index] ne $entry} {
            puts "spares: was $entry, now [expr {$index < 0 ? {gone} : [lindex $current $index]}]"
            incr changed
        }
    }
    if {$changed || [llength $current] != [llength $listed]} {
        error "spares: $changed of [llength $listed] changed, [llength $current] now"
    }
    puts "spares: all [llength $listed] cells as placed"
}
