source flow/libraries.tcl
set build_dir $::env(BUILD_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)

# PARTITION VIEWS
foreach library_corner $corners {
    foreach view [split $::env(BLOCK_VIEWS)] {
        read_liberty -corner $library_corner [string map [list @CORNER@ $library_corner] $view]
    }
}

# ROUTED LAYOUT
# Every corner's parasitics are read ahead of the constraints, so that the port budgets' reference
# pins are chosen on the extracted clock tree.
read_db $::env(LAYOUT_DIR)/final.odb
set ::clock_tree_built 1
foreach library_corner $corners {
    read_spef -corner $library_corner [string map [list @CORNER@ $library_corner] $::env(SPEF)]
}
read_sdc $::env(SDC)

# RESOLVED CONSTRAINTS
# The driving cells are written with the first corner's library, which no other corner loads, so
# they keep the cell alone as the committed constraints do.
write_sdc -no_timestamp $build_dir/$level.$mode.written.sdc
set written [open $build_dir/$level.$mode.written.sdc]
set body [read $written]
close $written
regsub -all -line {^(set_driving_cell) -library \S+} $body {\1} body

# HEADER
set notes [list "# $level, mode $mode: constraints/$level.$mode.sdc as read on the routed layout with the" \
    "# extracted parasitics of [join $corners {, }]. Times are in ps and loads in fF, the kit's Liberty units." \
    "# The port budgets count from each clock's mean arrival at its registers, resolved here into a" \
    "# -reference_pin, the register nearest that mean at every corner. To count them from the clock" \
    "# edge instead, add the mean arrival below to every input delay and take it from every output delay."]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set reference [get_full_name [lindex [at_mean_arrival $clock] end]]
    if {[string first "-reference_pin \[get_pins {$reference}\]" $body] < 0} {
        error "the written constraints do not count $clock's budgets from $reference"
    }
    set means [lmap library_corner $corners { format "%s %.1f" $library_corner [mean_clock_arrival $clock $library_corner] }]
    lappend notes [format "#   %-9s %s ps, reference pin %s" $clock [join $means ", "] $reference]
}

set output [open $::env(OUTPUT_DIR)/$level.$mode.sdc w]
puts $output [join $notes \n]
puts -nonewline $output $body
close $output
