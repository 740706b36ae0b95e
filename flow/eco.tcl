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
#   3. repairs setup and hold with margins, then upsizes the buffers that
#      still drive a slew miss and buffers the SRAM outputs that still drive
#      too much;
#   4. splits the clock nets whose sinks see too much slew, as the clock
#      tree stage does;
#   5. legalizes the new and changed cells only, routes the changed nets
#      globally, and then the whole block in detail along the global
#      routes, with at most ECO_ANTENNA_ROUNDS rounds of antenna diodes.
# The SDC is read again over the extraction, so that the port budgets count
# from the mean clock arrival of the routed tree, as sign-off counts them.
# Nets that the repairs leave alone keep their extracted parasitics; nets
# that they change or add are estimated from the placement.
# Writes 6_1_fill.odb and its SDC into this variant's results, for the flow's
# final report and GDS (make eco).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_route.tcl]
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

# Fillers go first: removing them afterwards leaves the estimator with
# changed nets, and repair_design then stops (EST-0104).
remove_fillers
# Every net is estimated from the placement first, and the parasitics of
# flow/eco_extract.tcl then replace the estimates. The repairs estimate the
# nets that they change or add from the placement, and leave the others
# with their extracted parasitics. Without the estimates, run 18's repair
# saw no wire on its new nets ("no estimated parasitics. Using wire load
# models", EST-0027) and put clkbuf_1 cells on wires of up to 940 um:
# 4.93 ns of slew at sign-off.
estimate_parasitics -placement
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
# The port budgets count from the mean clock arrival at the registers
# (constraints/hawea_rsp.sdc), which the SDC written by the flow holds as
# the reference pins that the clock-tree stage chose. On run 31's routed
# block the mean had moved: the ECO read out_ready to u_output/skid_data
# at +0.074 ns with that SDC and -0.030 ns with the SDC read again, as
# sign-off reads it (-0.042 ns). The SDC is read again here, as after the
# clock tree (flow/post_cts.tcl), and the parasitics after it, since a load
# that the SDC sets after the parasitics is timed wrongly until they are
# read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_before_$corner.spef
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

# The global routes of every net as routed. The detailed route at the end
# follows them, so that the wires, and the parasitics that the repairs
# judged, stay close to the routed block's.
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
global_route -start_incremental

# placement and masters before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the pins of each net before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}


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
# No buffer removal: run 31's ECO stopped in its first setup move with
# GRT-0703, where the incremental global router found no route segment at
# the pin where two routed nets were to be joined.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# 2b. after the timing repair, since an edit outside the repair commands
# leaves the estimator with changed nets and a later repair then stops
# (EST-0104)
# The pins of a violators' report: the first word of each VIOLATED line.
proc violating_pins {check} {
  set file $::env(REPORTS_DIR)/eco_$check.rpt
  report_check_types -$check -violators > $file
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $channel
  return [lsort -unique $pins]
}
proc driver_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  if {[get_property $pin direction] eq "output"} {
    return $pin
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# Run 18 left slew misses that repair_design had counted as repaired: a
# buf_6 that drives 22 antenna diodes (1.64 ns at the slow corner) and a
# buf_2 on a 680 um wire (1.56 ns). Each buffer that still drives a slew
# miss is upsized two steps, in up to three rounds. The flow's SRAM views
# have no pin limit of their own (flow/sram_views.sh), so the SRAM inputs
# are held to the SDC's limit, as sign-off holds them.
set sizes {sky130_fd_sc_hd__buf_ {1 2 4 6 8 12 16} sky130_fd_sc_hd__clkbuf_ {1 2 4 8 16}}
for {set round 1} {$round <= 3} {incr round} {
  set upsized 0
  set drivers {}
  foreach pin_name [violating_pins max_slew] {
    set driver [driver_of $pin_name]
    if {$driver ne ""} {
      lappend drivers [get_full_name $driver]
    }
  }
  foreach driver [lsort -unique $drivers] {
    set cell [get_cells -of_objects [get_pins $driver]]
    set master [get_property $cell ref_name]
    foreach {prefix steps} $sizes {
      if {[regexp "^${prefix}(\\d+)\$" $master -> size]} {
        set index [lsearch -exact $steps $size]
        set bigger [lindex $steps [expr {min($index + 2, [llength $steps] - 1)}]]
        if {$index >= 0 && $bigger != $size} {
          replace_cell $cell $prefix$bigger
          utl::info FLW 976 "slew round $round: [get_full_name $cell] from $master to $prefix$bigger"
          incr upsized
        }
      }
    }
  }
  if {$upsized == 0} {
    break
  }
}
# An SRAM output that drives more than its limit gets a buffer at the pin
# (run 18: u_filter/u_table/u_macro/dout0[9], 32 fF against 27.56 fF).
# (Without -buffer_name, insert_buffer crashed here in makeNewInstName.)
set dout_buffers 0
foreach pin_name [violating_pins max_capacitance] {
  if {![string match */u_macro/dout* $pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_dout_buffer_$dout_buffers -net_name eco_dout_net_$dout_buffers
  utl::info FLW 977 "$pin_name: buffer eco_dout_buffer_$dout_buffers at the pin for [llength $loads] loads"
  incr dout_buffers
}

# 2c. clock nets whose sinks see more than the clock-tree stage's slew
# target at the slow corner on the extracted wires, split by location as
# that stage splits them (flow/clock_nets.tcl). On run 31's routed block
# a bank's read-clock leaf ran 700 um from its clkbuf_16 to nine registers
# and gave them 320 ps of clock slew at the typical corner (sign-off: at
# most 150 ps), though the stage's estimate had read it under its target.
# The stage's own rounds estimate every net from the placement again, which
# would drop the extraction, so only its procedures are taken: the file
# without its last line, the call of those rounds. The split edits the
# database directly, so it comes after the last repair command (EST-0104).
set channel [open $::env(FLOW_DIR)/clock_nets.tcl]
set text [read $channel]
close $channel
if {![regsub {\nclock_nets::repair\s*$} $text "\n" text]} {
  utl::error FLW 915 "flow/clock_nets.tcl does not end with the call of clock_nets::repair"
}
namespace eval :: $text
# names apart from the clock-tree stage's clock_split_N
set clock_nets::index 100000
if {[$block findInst clock_split_$clock_nets::index] ne "NULL"} {
  utl::error FLW 916 "clock_split_$clock_nets::index exists already"
}
lassign [clock_nets::bad_nets] worst clock_nets_over
utl::info FLW 917 [format "clock nets: worst clock-pin slew %.3f ns at the slow corner, %d nets over %.3f ns" \
  $worst [llength $clock_nets_over] $clock_nets::slew_target]
set clock_buffers 0
foreach net $clock_nets_over {
  incr clock_buffers [clock_nets::split $net]
}
utl::info FLW 918 "clock nets: $clock_buffers new clock drivers"

# 5. legalize the new and changed cells only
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
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
utl::info FLW 981 "[dict size $changed] cells new, resized or moved"

# The global router routes the nets whose pins the repairs changed or
# moved, and those nets lose their wires: a net that is new, that gained
# or lost a pin, or that reaches a new, resized or moved cell. Every other
# net keeps its wires, and the detailed router routes only the nets
# without a wire. Up to run 22 this stage destroyed every signal wire and
# routed the whole block again along the kept global routes (2 h 48 min
# with three antenna rounds). Its local routing now follows the local ECO
# (flow/eco_local.tcl), which routed its changes clean on runs 19 and 22.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 985 "[dict size $touched] nets changed by the repairs; wires destroyed on $destroyed"
# A net without a global route would not be routed (run 18: 38 such nets
# after the incremental global route). Such a net gets its routes from
# before the ECO.
set unguided {}
set restored 0
foreach net [unwired_nets $block] {
  if {[llength [$net getGuides]] > 0} {
    continue
  }
  if {[dict exists $routed_guides [$net getName]]} {
    restore_guides $net [dict get $routed_guides [$net getName]]
    incr restored
  } else {
    lappend unguided $net
  }
}
utl::info FLW 991 "$restored nets without a global route got their routes from before the ECO; [llength $unguided] have none"
if {[llength $unguided] > 0} {
  utl::error FLW 996 "[llength $unguided] nets have no global route, e.g. [[lindex $unguided 0] getName]"
}

# Every signal net loses its wires, and the detailed router routes the
# block again along the global routes (flow/eco_route.tcl): among kept
# wires it stalled on run 31's changes, at 431 violations with the 81
# changed nets rerouted and at 11,250 with their 25,864 neighbours as well.
eco_full_reroute
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
eco_detailed_route 6 {*}$route_args

# At most ECO_ANTENNA_ROUNDS rounds of the router's diodes. The local ECO
# buffers the pins that diodes cannot mend.
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set count [check_antennas]
  utl::info FLW 990 "antenna round $round: $count nets over the ratio"
  if {$count == 0} {
    break
  }
  repair_antennas
  eco_detailed_route 6 {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# the router's own count of violations left in the last pass
set violations [eco_drc_count $drc_report]
utl::info FLW 989 "the last detailed routing left $violations violations ($drc_report)"
set unwired [unwired_nets $block]
if {[llength $unwired] > 0} {
  utl::warn FLW 994 "[llength $unwired] nets are left without a wire, e.g. [[lindex $unwired 0] getName]"
}

# The padding beside conb_1 keeps it from logic cells (npc.2), not from
# fillers, and the flow's own fill stage runs without it. Run 20 stopped
# here, after three hours of routing, on a padding check with the padding
# still set ([ERROR DPL-0033], u_order/u_map/u_macro_306), and wrote
# nothing: the routed database is now saved before the check, under a name
# that the later steps do not read.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill_unchecked.odb
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
