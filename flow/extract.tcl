source flow/kit_views.tcl
read_def $::env(LAYOUT_DEF)

# Vias take the platform's resistance for each cut layer, in the units of its libraries.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
