# Hawea-RSP timing ECO on the routed block
#
# Reads the routed database of the results folder ECO_SOURCE, with the
# parasitics that the flow's final report extracted from it (6_final.spef,
# the platform's nominal rules, read for both corners), repairs setup and
# hold with margins that cover the difference to sign-off's maximum and
# minimum RC, and routes only what changed. Writes
# 6_1_fill.odb and its SDC into this variant's results, for the flow's
# final report and GDS (make eco).
#
# The steps follow the order that kept an ECO's slack within 50 ps of
# sign-off's on sky130hd: remove fill, incremental global routing around the
# repair, legalization of the new and resized cells only, the wires of every
# touched net destroyed, detailed routing, antenna repair, fill.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# the final report's parasitics
set spef $source_dir/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 980 "no parasitics at $spef"
}
read_spef $spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

set block [ord::get_db_block]

# placement and masters before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# legalize the new and changed cells only
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set changed $name 1
    continue
  }
  lassign [dict get $before $name] master location
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
    dict set changed $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set new [expr {![dict exists $before $name]}]
  if {!$new} {
    lassign [dict get $before $name] master location
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 981 "[dict size $changed] cells new, resized or moved; [dict size $touched] nets rerouted"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -drc_report_iter_step 5]
detailed_route {*}$route_args
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas]} {
    break
  }
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
