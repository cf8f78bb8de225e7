# Placement regions by module. The placer keeps every cell outside a group out of all regions,
# so each region must hold all the logic of its group.

# Makes a region for each {name box patterns} entry and puts the cells whose names match a
# pattern (without escapes) into its group. A pattern without * is taken as a whole name. A cell
# that several entries match joins the last of them.
proc create_placement_regions {regions} {
    set block [ord::get_db_block]
    foreach {name box patterns} $regions {
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
        set group [odb::dbGroup_create $region $name]
        set names [dict create]
        set globs {}
        foreach pattern $patterns {
            if {[string first * $pattern] < 0} { dict set names $pattern 1 } else { lappend globs $pattern }
        }
        set members 0
        foreach inst [$block getInsts] {
            set inst_name [string map {\\ {}} [$inst getName]]
            set member [dict exists $names $inst_name]
            foreach pattern $globs {
                if {$member} break
                set member [string match $pattern $inst_name]
            }
            if {$member} {
                $group addInst $inst
                incr members
            }
        }
        puts [format "region %s: %d cells in (%.1f %.1f) (%.1f %.1f)" $name $members {*}$box]
    }
}

# Synthesis leaves its gates without the module's name. Each such gate joins the group that most
# of its neighbours belong to, over nets of up to max_pins pins, round by round. Only the groups
# named as sources spread, so that logic never follows a register stage that has none of its own.
proc join_regions_by_connection {sources {max_pins 12} {rounds 30}} {
    set block [ord::get_db_block]
    set label [dict create]
    set open {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        set group [$inst getGroup]
        if {$group ne "NULL" && [lsearch -exact $sources [$group getName]] >= 0} {
            dict set label $inst [$group getName]
        } elseif {$group eq "NULL" && [regexp {^_[0-9]+_$} [$inst getName]]} {
            lappend open $inst
        }
    }
    set joined 0
    for {set round 0} {$round < $rounds && [llength $open]} {incr round} {
        set found {}
        set still_open {}
        foreach inst $open {
            set votes [dict create]
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set terms [$net getITerms]
                if {[llength $terms] > $max_pins} continue
                foreach other $terms {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst && [dict exists $label $neighbour]} {
                        dict incr votes [dict get $label $neighbour]
                    }
                }
            }
            if {[dict size $votes]} {
                lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            } else {
                lappend still_open $inst
            }
        }
        if {![llength $found]} break
        foreach {inst name} $found {
            dict set label $inst $name
            [$block findGroup $name] addInst $inst
            incr joined
        }
        set open $still_open
    }
    puts "regions: $joined gates joined by connection, [llength $open] left outside"
}

# Repair adds cells that join no group, and legalisation would push them out of every region, so
# the regions go once the global placement has used them.
proc remove_placement_regions {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}
