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
# One corner a session: SS for placement, and each of SS, TT and FF for the timing views.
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

# CELLS
# RVT stands only as the ports' driver; flops and clock gates stay LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQ* DHLx* DLLx* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
