# Fill and the final outputs, shared by the partition's routing stage, the top's timing ECO and
# the netlists for the equivalence check.

# Physical cells carry no logic and stay out of the netlists.
proc physical_masters {} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    return $physical
}

# Decaps and fillers of both flavours close the gaps beside the cells.
proc place_fill {} {
    set fillers {}
    foreach flavour {L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$flavour }
    }
    filler_placement $fillers
    global_connect
    check_placement
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
proc write_final_outputs {build_dir} {
    write_db $build_dir/final.odb
    write_def $build_dir/final.def
    write_verilog -remove_cells [physical_masters] $build_dir/final.v
}
