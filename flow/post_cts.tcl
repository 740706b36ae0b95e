# Hawea-RSP timing repair after the clock tree

source $::env(FLOW_DIR)/cts_macros.tcl

# Read the SDC again once the tree is built, because the port budgets count
# from the mean clock arrival at the registers, which only the tree gives.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 3

repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max
report_worst_slack -min
