source flow/nordend_rfc.session.tcl
open_routed_stage groute.odb

# DETAILED ROUTE
# The router starts in a session of its own on the saved global route. Started in the session
# of the repairs, it kept 18 pairs of AXI wires shorted along M7 over bank 5 and stalled near
# 8,700 violations, where a new session on the same database came down to 785.
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $build_dir/route.antenna.rpt

write_db $build_dir/detail.odb

# The repairs that follow time the routed wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/detail.spef
