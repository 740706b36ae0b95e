# Hawea-RSP ECO on the routed block
#
# Reads the routed database of the results folder ECO_SOURCE and its SDC
# (the flow's constraints, with test_mode and scan_en free), extracts it
# with the kit's maximum RC rules for the slow corner and its minimum rules
# for the fast one, and then, in this order:
#   1. delays the clock of each clk_core port register that arrives more
#      than ECO_PORT_SKEW_NS before the mean of the clock's registers, with
#      a clock buffer in front of its clock pin (the specification allows
#      500 ps at port registers of a block with macros);
#   2. repairs slew and capacitance on the extracted nets, which carry the
#      antenna diodes that the routing stage added after the flow's repair;
#   3. repairs setup and hold with margins;
#   4. legalizes the new and changed cells only, destroys the wires of every
#      touched net, and routes them again, with antenna repair and fill.
# Writes 6_1_fill.odb and its SDC into this variant's results, for the flow's
# final report and GDS (make eco).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
# The platform's unusable cells, such as the probe cells, whose output pin
# lies on met5 above the routing layers.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# extraction with the kit's corner rules
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
proc extract_corners {tag} {
  foreach {corner rules} {slow max fast min} {
    set file $::env(RESULTS_DIR)/eco_${tag}_$corner.spef
    extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $file
    read_spef -corner $corner $file
  }
}
proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  set file $::env(REPORTS_DIR)/eco_electrical_$label.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set count 0
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      incr count
    }
  }
  close $channel
  puts "eco: $label slew and capacitance violations: $count"
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF" || abs($time) > 1e6} {
    return ""
  }
  return $time
}
extract_corners before
report_state before

# placement and masters before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# 1. port registers of clk_core against the mean arrival
# Port registers: those that the data mover ports and the scan ports of
# chains 1 to 7 reach, the clk_core ports of sign-off's port check.
set limit $::env(ECO_PORT_SKEW_NS)
set port_pins {}
set ports [get_ports {in_* out_* scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out*}]
foreach pin [get_fanin -to $ports -startpoints_only -flat] {
  if {[string match */CLK [get_full_name $pin]]} {
    lappend port_pins [get_full_name $pin]
  }
}
foreach pin [get_fanout -from $ports -endpoints_only -flat] {
  set clock_pin [file dirname [get_full_name $pin]]/CLK
  if {[get_pins -quiet $clock_pin] ne ""} {
    lappend port_pins $clock_pin
  }
}
set port_pins [lsort -unique $port_pins]
set times {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set time [arrival $pin]
  if {$time ne ""} {
    lappend times $time
  }
}
set mean_arrival [mean $times]
utl::info FLW 982 "clk_core: [llength $times] registers, mean arrival [format %.3f $mean_arrival] ns, [llength $port_pins] port registers"
set skew_buffers 0
foreach pin_name $port_pins {
  for {set step 0} {$step < 3} {incr step} {
    set pin [get_pins $pin_name]
    set time [arrival $pin]
    if {$time eq "" || $mean_arrival - $time <= $limit} {
      break
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set location [$inst getLocation]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $pin \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name eco_port_clock_$skew_buffers -net_name eco_port_clock_net_$skew_buffers
    utl::info FLW 983 "$pin_name at [format %.3f $time] ns, [format %.3f [expr {$mean_arrival - $time}]] ns early: clock buffer eco_port_clock_$skew_buffers"
    incr skew_buffers
  }
}
utl::info FLW 984 "$skew_buffers clock buffers in front of port registers"

# 2. slew and capacitance
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# 3. setup and hold
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# 4. legalize the new and changed cells only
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
set repaired [dict size $touched]
# The detailed router stopped on run 14's routed database with DRT-1010
# (non-orthogonal wire) on 153 nets that the ECO had not touched, all with
# an extension point in their wire, which the router wrote itself and does
# not read back. Every net whose wire holds one is routed again.
set extended 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      dict set touched [$net getName] $net
      incr extended
      break
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 981 "[dict size $changed] cells new, resized or moved; $repaired nets of theirs and $extended with an extension point rerouted"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -drc_report_iter_step 5]
detailed_route {*}$route_args
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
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

# the routed result, extracted again
extract_corners after
report_state after
