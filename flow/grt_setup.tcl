# Hawea-RSP setup before global routing

source $::env(FLOW_DIR)/legalize_setup.tcl

# Take the tree builder's non-default rules (wider spacing) off the clock
# nets. With them the global router charged a root net 200 tracks in one
# gcell against a capacity of 12 and stopped in the repair's incremental
# route (GRT-0232, variant clk); in run 10 it had dropped the rule from five
# such nets itself (GRT-0273).
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
utl::info FLW 975 "non-default rule taken off $count nets"
