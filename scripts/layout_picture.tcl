set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach abstract [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
    if {$abstract ne ""} { read_lef $abstract }
}
read_def $::env(LAYOUT_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
