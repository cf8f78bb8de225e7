source flow/libraries.tcl

# PHYSICAL NETLIST
# Every cell of the layout, fill, taps and decaps included, with the supply connections, for the
# layout-versus-schematic check at the chip level.
read_db $::env(LAYOUT_DIR)/final.odb
write_verilog -include_pwr_gnd $::env(OUTPUT_DIR)/$::env(LEVEL).physical.v
