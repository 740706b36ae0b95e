# Hawea-RSP timing repair after the clock tree

# Read the SDC again once the tree is built, because the port budgets count
# from the mean clock arrival at the registers, which only the tree gives.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 3

# SRAM clock pins back on the tree, by arrival
source $::env(FLOW_DIR)/cts_macros.tcl
estimate_parasitics -placement

# split the clock nets whose sinks lie too far apart for a sharp edge
source $::env(FLOW_DIR)/clock_nets.tcl
report_clock_skew -digits 3

source $::env(FLOW_DIR)/port_clocks.tcl

repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max
report_worst_slack -min
