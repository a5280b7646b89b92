# Timing repair behind the clock tree, at both corners

# Port delays count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again before any repair
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# A level's own steps ahead of the repair, such as clock skew that it plans
if {[info exists ::env(LEVEL_CTS_TCL)] && $::env(LEVEL_CTS_TCL) ne ""} {
  foreach script $::env(LEVEL_CTS_TCL) { source $script }
  detailed_placement
}
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
