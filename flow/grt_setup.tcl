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

# Scale the layers' resistance for this stage's estimates. On run 16's
# routed block the kit's maximum-RC extraction gave nets over 20 fF 1.14 to
# 1.66 times the resistance of the global-route estimate, and within 15% of
# its capacitance. With the scale the estimate read -0.217 ns of setup slack
# and 116 slew and capacitance misses, against the extraction's -0.236 ns
# and 165 (-0.139 ns and 74 without it), so the stage's repair sees the
# block that sign-off will see.
set resistance_scale $::env(GRT_RESISTANCE_SCALE)
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_layer_rc\s+(.*)-resistance\s+(\S+)(.*)$} $line -> head value tail]} {
    set_layer_rc {*}$head -resistance [expr {$value * $resistance_scale}] {*}$tail
  }
}
close $channel
utl::info FLW 945 "layer and via resistance scaled by $resistance_scale for global-route estimates"
