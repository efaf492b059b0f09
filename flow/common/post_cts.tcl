# Port budgets count from the mean clock arrival at the registers, which is
# known only now. The SDC is read again with the tree built, and timing is
# repaired against it.
set ::clock_tree_built 1
log_cmd source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

repair_timing_helper

source [file join [file dirname [info script]] tie_padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

report_tns
report_wns
report_worst_slack -min
