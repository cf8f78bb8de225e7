# The kit's LEF and the partition's abstract, and with CORNER set the Liberty views of that corner,
# for the OpenROAD sessions that read the routed DEF. The layout tool's libraries.tcl cannot serve
# here, because OpenROAD takes no set_dont_use before a design is read.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach abstract [split $::env(BLOCK_LEFS)] {
    if {$abstract ne ""} { read_lef $abstract }
}

if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
    set library_dir $platform/lib/NLDM
    foreach vt {LVT SLVT} {
        read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
    }
    read_liberty $library_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    read_liberty $library_dir/fakeram_256x128.lib
    foreach view [split $::env(BLOCK_LIBS)] {
        if {$view ne ""} { read_liberty $view }
    }
}
