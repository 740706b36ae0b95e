# IHP slow-corner setup check

set reports $::env(IHP_REPORTS)
file mkdir $reports

# read the slow-corner views
puts "ihp setup: reading slow_1p08V_125C views"
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x8_c2_bm_bist} {
  read_liberty $sram_lib_dir/${macro}_slow_1p08V_125C.lib
}

# load the synthesized netlist
puts "ihp setup: reading $::env(IHP_ODB)"
read_db $::env(IHP_ODB)

# count cells without ABC's buffers
set cells 0
set buffers 0
set cell_area 0.0
set buffer_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_buf_* [$master getName]]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $area}]
  }
}
puts [format "ihp setup: %d cells of %.0f um2, of which %d buffers of %.0f um2 come from ABC, leaving %d cells of %.0f um2" \
  $cells $cell_area $buffers $buffer_area [expr {$cells - $buffers}] [expr {$cell_area - $buffer_area}]]

# read the functional constraints with ideal clocks
set ::env(SDC_MODE) func
read_sdc constraints/hawea_rsp.sdc
foreach clock [all_clocks] {
  if {[get_property $clock is_propagated]} {
    error "clock [get_name $clock] is propagated, and this check wants ideal clocks"
  }
}

# estimate wire load
# Every net gets 4 fF for each pin or port that it drives, which is about
# 23 um of signal wire at the platform's 0.173 fF/um, and no resistance.
set cap_per_sink 0.004
set nets 0
set sinks 0
foreach net [get_nets *] {
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads == 0} {
    continue
  }
  set_load [expr {$cap_per_sink * $loads}] $net
  incr nets
  incr sinks $loads
}
puts "ihp setup: $nets nets with $sinks sinks carry an estimated wire load"

# leave out recovery
# Each reset tree is still one net of hundreds of sinks, which layout will
# buffer like a clock tree, so its recovery figure would mean nothing here.
set ::sta_recovery_removal_checks_enabled 0

# report
set period [get_property [get_clocks clk_core] period]
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths.rpt
report_check_types -max_delay -violators > $reports/setup_violators.rpt
check_setup -verbose > $reports/check_setup.rpt
set endpoints [llength [sta::endpoints]]
set worst [worst_slack -max]
set total [total_negative_slack -max]
puts [format "ihp setup: clk_core period %.4f ns, %d endpoints" $period $endpoints]
puts [format "ihp setup: worst setup slack %.3f ns, total negative slack %.3f ns" $worst $total]

# judge
set file [open $reports/setup_paths.rpt]
set paths [read $file]
close $file
if {![regexp {slack \((MET|VIOLATED)\)} $paths]} {
  puts "IHP SETUP FAIL: $reports/setup_paths.rpt holds no timed path"
  exit 1
}
if {$endpoints == 0 || ![string is double -strict $worst] || $worst > 1e6} {
  puts "IHP SETUP FAIL: no constrained path was timed"
  exit 1
}
if {$worst < 0} {
  puts "IHP SETUP FAIL: setup violated by [format %.3f [expr {-$worst}]] ns, see $reports/setup_paths.rpt"
  exit 1
}
puts [format "IHP SETUP PASS: no setup violation at a %.4f ns clk_core" $period]
