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
