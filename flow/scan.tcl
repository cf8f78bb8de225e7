# Scan insertion on the database. The kit's scan flop SDFH has no reset and only QN, like DFFHQN,
# so each DFFHQN is replaced by the SDFH of the same drive and the chains invert at every stage.

proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach flop [$block getInsts] {
        if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [[$flop getMaster] getName] -> drive flavour]} continue
        set scan_master [[ord::get_db] findMaster SDFH${drive}_${flavour}]
        set name [$flop getName]
        set nets [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [[$flop findITerm $pin] getNet]
        }
        odb::dbInst_destroy $flop
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped to SDFH"
    return $swapped
}

# Orders the scan flops of one clock into chains by place: the die is cut into as many slices
# across x as there are chains, and each chain runs along the west half of its slice away from
# the edge of its scan output and back along the east half, in bands of two rows, so that it
# ends near that edge.
# With after_blocks set, a chain starts from the net on its scan output port, which the last
# hardened partition drives, instead of from the scan input port. Given cuts (x in microns), each
# half of a chain finishes the part of its slice between two cuts before it crosses the next, so
# that it crosses each cut once.
proc stitch_scan_chains {clock chain_bits {band_height 0.54} {after_blocks 0} {cuts {}}} {
    set block [ord::get_db_block]
    set flops {}
    foreach register [all_registers -clock $clock -cells] {
        set flop [$block findInst [get_full_name $register]]
        if {[string match SDFH* [[$flop getMaster] getName]]} { lappend flops $flop }
    }
    set per_chain [expr {int(ceil([llength $flops] / double([llength $chain_bits])))}]
    set by_x [lsort -real -index 1 [lmap flop $flops { list $flop [lindex [$flop getLocation] 0] [lindex [$flop getLocation] 1] }]]

    set die [$block getDieArea]
    set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set chain_index 0
    foreach bit $chain_bits {
        set exit_box [[$block findBTerm "scan_out\[$bit\]"] getBBox]
        set exit_north [expr {([$exit_box yMin] + [$exit_box yMax]) / 2 > $die_middle}]
        set slice [lrange $by_x [expr {$chain_index * $per_chain}] [expr {($chain_index + 1) * $per_chain - 1}]]
        incr chain_index
        if {![llength $slice]} continue
        set half [expr {[llength $slice] / 2}]
        set order {}
        set directions [expr {$exit_north ? {down up} : {up down}}]
        foreach part [list [lrange $slice 0 [expr {$half - 1}]] [lrange $slice $half end]] direction $directions {
            set keyed {}
            foreach entry $part {
                lassign $entry flop x y
                set band [expr {int($y / [ord::microns_to_dbu $band_height])}]
                set along [expr {$band % 2 ? -$x : $x}]
                set span 0
                foreach cut $cuts {
                    if {$x > [ord::microns_to_dbu $cut]} { incr span }
                }
                lappend keyed [list $flop $band $along $span]
            }
            set keyed [lsort -integer -index 2 $keyed]
            if {$direction eq "down"} {
                set keyed [lsort -integer -decreasing -index 1 $keyed]
            } else {
                set keyed [lsort -integer -increasing -index 1 $keyed]
            }
            set keyed [lsort -integer -increasing -index 3 $keyed]
            lappend order {*}[lmap entry $keyed { lindex $entry 0 }]
        }

        # A synchronizer's first stage must not end a chain, where the scan output would read it.
        if {[string match *first_stage* [[lindex $order end] getName]] && [llength $order] > 1} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }

        if {$after_blocks} {
            set previous [[$block findBTerm "scan_out\[$bit\]"] getNet]
        } else {
            set scan_in [$block findBTerm "scan_in\[$bit\]"]
            set previous [$scan_in getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_in_$bit"]
                $scan_in connect $previous
            }
        }
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan"]
                $output connect $previous
            }
        }
        connect_scan_output "scan_out\[$bit\]" $previous
        puts "scan: chain $bit on $clock has [llength $order] flops"
    }
}

# A partition's scan outputs are tied low in its RTL; the tie cell goes once the chain's end
# drives the port. At the top the port's old net comes from the last partition and now feeds the
# top's own chain. It is renamed, since a net that keeps a port's name reads as a second driver of
# that port in the DEF.
proc connect_scan_output {port_name net} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        $port disconnect
        set loads [$old_net getITerms]
        if {![llength [$old_net getBTerms]] && [llength $loads] == 1 && \
                [string match TIE* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            odb::dbInst_destroy [[lindex $loads 0] getInst]
            odb::dbNet_destroy $old_net
        } elseif {[$old_net getName] eq $port_name} {
            $old_net rename [string map {[ _ ] {}} $port_name]_link
        }
    }
    $port connect $net
}
