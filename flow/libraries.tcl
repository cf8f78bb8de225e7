set_thread_count $::env(THREADS)

# LEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach abstract [split $::env(BLOCK_LEFS)] {
    if {$abstract ne ""} { read_lef $abstract }
}

# LIBERTY
# One corner a session (CORNER): SS for placement, and each of SS, TT and FF for the timing views.
# The partition's clock tree and routing stages repair at SS and FF together (CORNERS).
set corner $::env(CORNER)
set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} { define_corners {*}$corners }
set library_dir $platform/lib/NLDM
foreach library_corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
    foreach vt {LVT SLVT} {
        read_liberty {*}$scene $library_dir/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty {*}$scene [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib.gz]] 0]
        }
    }
    read_liberty {*}$scene $library_dir/asap7sc7p5t_INVBUF_RVT_${library_corner}_nldm_220122.lib.gz
    read_liberty {*}$scene $library_dir/fakeram_256x128.lib
    foreach view [split $::env(BLOCK_LIBS)] {
        if {$view ne ""} { read_liberty {*}$scene $view }
    }
}

# CELLS
# RVT stands only as the ports' driver; flops and clock gates stay LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQ* DHLx* DLLx* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
