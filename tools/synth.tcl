# gatesyn tools/synth.tcl, with its inputs in the environment (tools/tools.mk sets them)
set top $::env(SYNTH_TOP)
set output_dir $::env(SYNTH_OUTPUT)
set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT comes first, so flops, clock gates and the time unit are LVT's. SLVT follows for the paths
# that need it. The RVT buffer only stands as the port driver of the constraints. The macro and
# any hardened block come last.
foreach vt {LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $library_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $library_dir/fakeram_256x128.lib
foreach view [split $::env(SYNTH_BLOCK_LIBS)] {
    if {$view ne ""} { read_liberty $view }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach abstract [split $::env(SYNTH_BLOCK_LEFS)] {
    if {$abstract ne ""} { read_lef $abstract }
}
source $platform/setRC.tcl

# CELLS
# Flops without a scan twin (DFFHQx4, the falling-edge flops and the latches) are barred, so
# that the layout can swap every DFFHQN for SDFH. Scan flops come in only by that swap, and
# flops and clock gates stay LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources [split $::env(SYNTH_RTL)]
if {$::env(SYNTH_BLACKBOX) ne ""} {
    read_rtl -top $top -blackbox $::env(SYNTH_BLACKBOX) {*}$sources
} else {
    read_rtl -top $top {*}$sources
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $output_dir/stages
report_results > $output_dir/results.rpt
report_cell_usage > $output_dir/cells.rpt
report_design_area > $output_dir/area.rpt
report_checks -path_count 20 > $output_dir/paths.rpt
write_netlist $output_dir/$top.v
