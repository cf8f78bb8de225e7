source flow/libraries.tcl
source flow/final_outputs.tcl

read_db $::env(DATABASE)
write_verilog -remove_cells [physical_masters] $::env(NETLIST_OUT)
