source flow/libraries.tcl
source flow/scan.tcl
source flow/spares.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/floorplan.odb
read_sdc constraints/rfc_bank.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M6

# SCAN ENABLE
# The layout times scan_en as a core input, so that it gets a buffer tree and the shift paths
# get their hold repair; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]

# GLOBAL PLACEMENT
set density 0.65
global_placement -skip_io -density $density

# SCAN CHAINS
# Chains 0 to 3 shift on clk and chain 4 on ring_clk, stitched by the rough places.
stitch_scan_chains clk {0 1 2 3}
stitch_scan_chains ring_clk {4}

# PORT BUFFERS
# Every signal port gets a buffer of its own, so that no port meets logic or a register directly.
# This follows the stitching, which connects the scan ports.
buffer_ports -inputs -outputs

global_placement -timing_driven -density $density

# SPARE CELLS
add_spare_cells 20.6 20.6 clk ring_clk u_ring_node.*

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement
record_spare_cells $build_dir/place.spares.rpt

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/place.setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/place.hold.rpt
report_wns > $build_dir/place.summary.rpt
report_tns >> $build_dir/place.summary.rpt
report_design_area >> $build_dir/place.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/place.summary.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def

# ABSTRACT
# Each layer in use is closed over the whole partition, so the top routes across it on M7 only.
write_abstract_lef -bloat_occupied_layers $build_dir/rfc_bank.lef
