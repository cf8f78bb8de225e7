source flow/libraries.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/place.odb
read_sdc $build_dir/views.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M6

# CLOCK TREE
# The view needs the clock tree that the layout will have: without it the registers behind a
# clock gate see the slew of an unbuffered gate output, and their arcs read some 200 ps long.
# The tree is built in this session only, and the view gives its insertion delay as the clock
# tree path of the clock pins. The platform's clock wire is three times M5's, and the tree takes
# the layout's options (CTS_ARGS).
set_wire_rc -clock -layer M5
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    {*}$cts_args
estimate_parasitics -placement

# TIMING VIEW
# One corner a session, so that each view keeps its own clock-to-output. The constraints are
# read without their driving cells, which would add the port driver into every arc.
write_timing_model -library_name rfc_bank_$corner -cell_name rfc_bank $build_dir/rfc_bank_$corner.lib
