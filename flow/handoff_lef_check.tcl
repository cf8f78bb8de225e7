set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
# With SUPPLY_LAYER empty, the supply pins may take any layer.
set supply_layer $::env(SUPPLY_LAYER)

read_lef $platform/lef/asap7_tech_1x_201209.lef

# HAND-OFF ABSTRACT
# The make rule fails on any warning after the marker line.
puts "hand-off abstract: $::env(ABSTRACT)"
read_lef $::env(ABSTRACT)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { error "$::env(ABSTRACT) has no macro $level" }

set signals 0
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] { lappend layers [[$shape getTechLayer] getName] }
    }
    set name [$mterm getName]
    if {![llength $layers]} { error "pin $name has no shape" }
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {$supply_layer eq ""} {
            puts "$name: [llength $layers] shapes on [lsort -unique $layers]"
            continue
        }
        set others [lsearch -all -inline -not -exact $layers $supply_layer]
        if {[llength $others]} { error "supply pin $name has shapes on [lsort -unique $others], not only on $supply_layer" }
        puts "$name: [llength $layers] shapes on $supply_layer"
    } else {
        incr signals
    }
}
puts "$level: $signals signal pins"
foreach rail {VDD VSS} {
    if {[$master findMTerm $rail] eq "NULL"} { error "$::env(ABSTRACT) has no $rail pin" }
}

# MONITOR SQUARE AND LANE
# The top's abstract must leave the monitor's square open on M1 to M5 and its lane open on M4
# and M5. The make rule gives each opening as x1 y1 x2 y2 in microns; the partition has none.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {setting layers} {MONITOR_SQUARE {M1 M2 M3 M4 M5} MONITOR_LANE_M4 M4 MONITOR_LANE_M5 M5} {
    if {![info exists ::env($setting)] || $::env($setting) eq ""} continue
    if {[llength $::env($setting)] != 4} { error "$setting: want x1 y1 x2 y2, got '$::env($setting)'" }
    lassign [lmap value $::env($setting) { expr {round($value * $units)} }] x1 y1 x2 y2
    set closing {}
    set over {}
    foreach obstruction [$master getObstructions] {
        if {[$obstruction isVia]} { error "$::env(ABSTRACT): an obstruction by a via is not read" }
        set layer [[$obstruction getTechLayer] getName]
        if {$layer ni $layers} continue
        lappend closing $layer
        if {[$obstruction xMin] < $x2 && [$obstruction xMax] > $x1 && [$obstruction yMin] < $y2 && [$obstruction yMax] > $y1} {
            lappend over "$layer ([$obstruction xMin] [$obstruction yMin]) to ([$obstruction xMax] [$obstruction yMax])"
        }
    }
    foreach layer $layers {
        if {$layer ni $closing} { error "$::env(ABSTRACT) has no obstruction on $layer at all" }
    }
    if {[llength $over]} {
        error "$setting ($::env($setting)) is not open: [llength $over] obstructions over it, first [join [lrange $over 0 2] {, }]"
    }
    puts "$setting open on $layers"
}
