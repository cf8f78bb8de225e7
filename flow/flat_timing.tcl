source flow/libraries.tcl
set build_dir $::env(BUILD_DIR)
set mode $::env(MODE)

# BOTH LEVELS
# The top's routed netlist links the partition's own routed netlist in place of its timing view,
# and every copy takes the partition's parasitics under its instance path.
read_verilog build/rfc_bank/final.v
read_verilog build/nordend_rfc/final.v
link_design -hier nordend_rfc

set ::clock_tree_built 1
read_sdc constraints/nordend_rfc.$mode.sdc
read_spef build/nordend_rfc/final.spef
# A pattern such as u_bank* also matches every cell inside the copies, so they are named.
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7} {
    read_spef -path $bank build/rfc_bank/final.spef
}

# REPORTS
set prefix $build_dir/$mode.$corner
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $prefix.hold.rpt
set summary [open $prefix.summary.rpt w]
puts $summary "wns max [format %.2f [sta::worst_slack -max]]"
puts $summary "tns max [format %.2f [sta::total_negative_slack -max]]"
puts $summary "worst slack min [format %.2f [sta::worst_slack -min]]"

# The port budgets count from the mean clock arrival, which here takes in every register inside
# the partitions as well, so the port paths are judged against another reference than the
# top's own. Paths from register to register, across the partitions' edges too, are given apart.
foreach {side label} {max setup min hold} {
    set path [lindex [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
        -path_delay $side -sort_by_slack] 0]
    puts $summary "register to register $label [format %.2f [get_property $path slack]]"
}
close $summary
