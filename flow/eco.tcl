# Hawea-RSP ECO on the routed block
#
# Reads the routed database of the results folder ECO_SOURCE and its SDC
# (the flow's constraints, with test_mode and scan_en free), with the
# parasitics that flow/eco_extract.tcl extracted from it in a session of
# its own (the kit's maximum RC rules for the slow corner, its minimum rules
# for the fast one), and then, in this order:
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

# the parasitics of flow/eco_extract.tcl
# The first tries on run 14 extracted in this session, and the detailed
# router then read the wires wrongly: it stopped on 153 untouched nets with
# DRT-1010 (non-orthogonal wire), and with those nets rerouted its first
# pass found 697,179 violations. Rerouting one of those nets on the
# unextracted database, in a session of its own, gave no error and 0
# violations, so the extraction runs apart.
foreach corner {slow fast} {
  set spef $::env(RESULTS_DIR)/eco_before_$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 986 "no parasitics at $spef"
  }
  read_spef -corner $corner $spef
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

# the global routes of every net as routed, for nets that must be routed
# again at the end
proc saved_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide isCongested] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $guides
}
proc restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer congested x0 y0 x1 y1
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}
set routed_guides [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getGuides]] > 0} {
    dict set routed_guides [$net getName] [saved_guides $net]
  }
}

# nets with two or more connections and no wire
proc unwired_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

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

# Nets that pass over a new, resized or moved cell on li1, met1 or met2 are
# routed again too: their wires, kept, shorted with the cells' new pins
# (run 14's second try: 237 met1 shorts left after eight passes).
set ::bin 2000
proc bin_keys {x0 y0 x1 y1} {
  set keys {}
  for {set x [expr {min($x0, $x1) / $::bin}]} {$x <= max($x0, $x1) / $::bin} {incr x} {
    for {set y [expr {min($y0, $y1) / $::bin}]} {$y <= max($y0, $y1) / $::bin} {incr y} {
      lappend keys $x,$y
    }
  }
  return $keys
}
set cell_bins [dict create]
foreach name [dict keys $changed] {
  set box [[$block findInst $name] getBBox]
  foreach key [bin_keys [expr {[$box xMin] - 500}] [expr {[$box yMin] - 500}] \
      [expr {[$box xMax] + 500}] [expr {[$box yMax] + 500}]] {
    dict set cell_bins $key 1
  }
}
set low_layers {li1 met1 met2 mcon via}
set neighbours 0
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
  set layer ""
  set previous ""
  set hit 0
  while {!$hit} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
        $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set previous ""
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous eq ""} {
        set previous $point
      }
      if {$layer in $low_layers} {
        foreach key [bin_keys {*}$previous {*}$point] {
          if {[dict exists $cell_bins $key]} {
            set hit 1
            break
          }
        }
      }
      set previous $point
      continue
    }
    if {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      if {$previous ne "" && [dict exists $cell_bins [lindex [bin_keys {*}$previous {*}$previous] 0]]} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [[$decoder getVia] getBottomLayer] : [[$decoder getTechVia] getBottomLayer]}]
        if {[$via getName] in $low_layers} {
          set hit 1
        }
      }
      set layer [[$decoder getLayer] getName]
    }
  }
  if {$hit} {
    dict set touched [$net getName] $net
    incr neighbours
  }
}
utl::info FLW 987 "$neighbours more nets pass over those cells on li1 to met2"

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 981 "[dict size $changed] cells new, resized or moved; $repaired nets of theirs and $neighbours over them rerouted"
global_route -end_incremental

# The routed database keeps the global routes of every net, and the
# detailed router routes again every net that has them: with all of them
# kept, the ECO's first pass on run 14 ended with 698,139 violations, its
# new routes on top of the old. Only the rerouted nets keep theirs.
# They are kept aside for the rounds below.
set cleared 0
set kept_guides [dict create]
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [llength [$net getGuides]] > 0} {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide isCongested] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set kept_guides [$net getName] $guides
    $net clearGuides
    incr cleared
  }
}
utl::info FLW 985 "global routes cleared from $cleared nets that keep their wires"

# the nets named in a detailed-route DRC report
proc drc_nets {file} {
  set names {}
  if {![file exists $file]} {
    return $names
  }
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # The names keep their escaped brackets, as the database spells them.
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          lappend names [string range $source 4 end]
        }
      }
    }
  }
  close $channel
  return [lsort -unique $names]
}

set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
# The passes stop at 15: on run 14 the last violations, shorts with kept
# wires, stayed from the tenth pass on, and the rounds below clear them.
set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter 15]
set unguided 0
foreach net [unwired_nets $block] {
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
utl::info FLW 991 "$unguided nets without a wire have no global route before detailed routing"
file delete -force $drc_report
detailed_route {*}$route_args

# Violations left between rerouted nets and kept wires: the nets named in
# them get their global routes back, lose their wires and are routed
# again, and every other net gives its global routes up, so that a round
# routes only those nets (run 14, fourth try: the second pass otherwise
# routed all 3,868 nets of the first again).
for {set round 1} {$round <= 3} {incr round} {
  set names [drc_nets $drc_report]
  if {[llength $names] == 0} {
    break
  }
  set named [dict create]
  foreach name $names {
    dict set named $name 1
  }
  foreach net [$block getNets] {
    if {[dict exists $named [$net getName]] || [llength [$net getGuides]] == 0} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide isCongested] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set kept_guides [$net getName] $guides
    $net clearGuides
  }
  set freed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getGuides]] == 0 && [dict exists $kept_guides $name]} {
      foreach guide [dict get $kept_guides $name] {
        lassign $guide layer via_layer congested x0 y0 x1 y1
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
      }
    }
    if {[llength [$net getGuides]] == 0} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr freed
  }
  utl::info FLW 988 "routing round $round: [llength $names] nets in violations, $freed routed again"
  if {$freed == 0} {
    break
  }
  file delete -force $drc_report
  detailed_route {*}$route_args
}

# Antenna rounds stop when a round leaves as many nets as the one before:
# the repair cannot add to nets that already carry diodes (GRT-0243).
set antenna_nets -1
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set count [check_antennas]
  utl::info FLW 990 "antenna round $round: $count nets over the ratio"
  if {$count == 0 || ($antenna_nets >= 0 && $count >= $antenna_nets)} {
    break
  }
  set antenna_nets $count
  repair_antennas
  file delete -force $drc_report
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {[llength [drc_nets $drc_report]] > 0} {
  utl::warn FLW 989 "detailed routing left violations, see $drc_report"
}

# Run 16's ECO left 110 nets without a wire, 104 of them on cells that it
# had neither moved nor added. Nets still without a wire get back their
# global routes (their own, or those they had before the ECO), every other
# net gives its routes up, and the router routes them.
for {set round 1} {$round <= 2} {incr round} {
  set unwired [unwired_nets $block]
  utl::info FLW 992 "open round $round: [llength $unwired] nets without a wire"
  if {[llength $unwired] == 0} {
    break
  }
  set open_names [dict create]
  foreach net $unwired {
    dict set open_names [$net getName] 1
  }
  foreach net [$block getNets] {
    if {[dict exists $open_names [$net getName]] || [llength [$net getGuides]] == 0} {
      continue
    }
    dict set kept_guides [$net getName] [saved_guides $net]
    $net clearGuides
  }
  set guided 0
  foreach net $unwired {
    set name [$net getName]
    if {[llength [$net getGuides]] == 0 && [dict exists $kept_guides $name]} {
      restore_guides $net [dict get $kept_guides $name]
    }
    if {[llength [$net getGuides]] == 0 && [dict exists $routed_guides $name]} {
      restore_guides $net [dict get $routed_guides $name]
    }
    if {[llength [$net getGuides]] > 0} {
      incr guided
    }
  }
  utl::info FLW 993 "open round $round: $guided of them routed from their global routes"
  if {$guided == 0} {
    break
  }
  file delete -force $drc_report
  detailed_route {*}$route_args
}
set unwired [unwired_nets $block]
if {[llength $unwired] > 0} {
  utl::warn FLW 994 "[llength $unwired] nets are left without a wire, e.g. [[lindex $unwired 0] getName]"
}
if {[llength [drc_nets $drc_report]] > 0} {
  utl::warn FLW 995 "the last detailed routing left violations, see $drc_report"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
