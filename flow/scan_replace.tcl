# Hawea-RSP scan flops

set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

set block [ord::get_db_block]

# Record the standard-cell area of the scan-replaced netlist, the numerator
# of the floorplan's utilization.
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
}
set area [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
set report [open $::env(REPORTS_DIR)/scan_area.txt w]
puts $report "scan-replaced cell area: [format %.1f $area] um2"
close $report
utl::info FLW 921 "scan-replaced cell area [format %.1f $area] um2"
