source flow/libraries.tcl

foreach view [split $::env(BLOCK_VIEWS)] {
    read_liberty [string map [list @CORNER@ $corner] $view]
}
read_db $::env(LAYOUT_DIR)/final.odb

# The timing graph is built ahead of the marker line, so that the warnings of the partition's
# view (two of its pins tied together at the top) stay out of the check.
report_tns

# HAND-OFF CONSTRAINTS
# The make rule fails on any warning after the marker line. The sign-off's procedures for the port
# budgets must stay out of the session, since a file that sourced them would read cleanly here and
# nowhere else.
puts "hand-off constraints: $::env(SDC)"
read_sdc $::env(SDC)
foreach procedure {at_mean_arrival mean_clock_arrival} {
    if {[info commands $procedure] ne ""} { error "$::env(SDC) brings in $procedure" }
}
