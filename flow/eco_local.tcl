# Hawea-RSP local ECO on the routed block
#
# Reads the routed database of the results folder ECO_SOURCE and its SDC,
# with the parasitics that flow/eco_extract.tcl extracted from it in a
# session of its own (the kit's maximum RC rules for the slow corner, its
# minimum rules for the fast one), and then:
#   1. for each cell that drives a slew or capacitance miss against limits
#      ECO_LOCAL_MARGIN percent under the SDC's: a buffer halfway to its
#      loads if they lie over ECO_LOCAL_SPLIT_UM away, else the cell two
#      sizes up; and a buffer at each SRAM output that drives too much;
#   2. puts a buffer beside each input pin whose net breaks an antenna rule
#      (check_antennas), so that the long wire ends on the buffer's gate
#      and only a short wire reaches the pin;
#   3. legalizes the new and resized cells with every other cell locked,
#      routes the nets of those cells globally, destroys their wires, and
#      routes in detail only the nets without a wire: every other net keeps
#      its wires; then up to ECO_LOCAL_ANTENNA_ROUNDS rounds for pins that
#      the new routes break: the router's diodes first, then steps 2 and 3;
#   4. puts the fill back.
# Writes 6_1_fill.odb and its SDC into this variant's results, for the
# flow's final report and GDS (make eco_local).
#
# Why this stage: the ECO (flow/eco.tcl) routes the whole block again, which
# took run 20 three and a half hours, and its antenna rounds add diodes
# after its slew repair. An SRAM input has a gate area of 0.06 um2
# (flow/sram_views.sh), so a long met4 wire to it breaks the side-area ratio
# whatever diodes the net carries (run 19: 5 such nets, e.g.
# u_ring/g_bank[4].u_bank/net4864 at addr1[4], 15,849 against 8,694), and
# the antenna repair adds nothing to a net that already carries diodes. Run
# 19's sign-off found 77 slew misses at the slow corner, 59 of them on
# antenna diodes of nets whose drivers the diodes overloaded.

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
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner {slow fast} {
  set spef $::env(RESULTS_DIR)/eco_before_$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 968 "no parasitics at $spef"
  }
  read_spef -corner $corner $spef
}

set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}
remove_fillers
global_route -start_incremental

# 1. slew and capacitance, against limits ECO_LOCAL_MARGIN percent under
# the SDC's (constraints/hawea_rsp.sdc sets 1.5 ns of slew on the design;
# the capacitance limits are the cells' own)
set margin [expr {1.0 - $::env(ECO_LOCAL_MARGIN) / 100.0}]
set_max_transition [expr {1.5 * $margin}] [current_design]
proc violating_pins {check} {
  set file $::env(REPORTS_DIR)/eco_local_$check.rpt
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
set db [ord::get_db]
proc master_exists {db name} {
  return [expr {[$db findMaster $name] ne "NULL"}]
}
set drivers {}
set sram_outputs {}
foreach pin_name [concat [violating_pins max_slew] [violating_pins max_capacitance]] {
  set driver [driver_of $pin_name]
  if {$driver eq ""} {
    continue
  }
  set name [get_full_name $driver]
  if {[string match */u_macro/dout* $name]} {
    lappend sram_outputs $name
  } else {
    lappend drivers $name
  }
}
# the SDC's own limit again, for the SDC that this stage writes
set_max_transition 1.5 [current_design]
# The SRAM outputs held to the same margin under their own capacitance
# limit, read from the views' dout buses. Run 32's sign-off found
# u_ring/g_bank[7].u_bank/u_macro/dout1[23] at 27.99 fF at ss against
# 27.56 fF, a net that this stage's extraction also read at 27.9 to
# 28.0 fF (report_net) and that its capacitance check had not listed.
set sram_cap_limit ""
foreach lib_file $::env(ADDITIONAL_LIBS) {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  foreach {all limit} [regexp -all -inline {bus\s*\(\s*dout\d*\s*\)\s*\{[^\}]*?max_capacitance\s*:\s*([0-9.eE+-]+)} $text] {
    if {$sram_cap_limit eq "" || $limit < $sram_cap_limit} {
      set sram_cap_limit $limit
    }
  }
}
if {$sram_cap_limit eq ""} {
  utl::error FLW 937 "no capacitance limit on an SRAM output bus in $::env(ADDITIONAL_LIBS)"
}
set sram_cap_target [expr {$sram_cap_limit * $margin}]
set sram_report $::env(REPORTS_DIR)/eco_local_sram_net.rpt
set sram_checked 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  # an output without a net reads as NULL
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  report_net -digits 6 -corner slow [get_full_name $net] > $sram_report
  set channel [open $sram_report]
  set text [read $channel]
  close $channel
  if {![regexp {Total capacitance: ([0-9.]+(?:[eE][+-]?[0-9]+)?)(?:-([0-9.]+(?:[eE][+-]?[0-9]+)?))?} $text -> low high]} {
    utl::error FLW 938 "no total capacitance for [get_full_name $net] in $sram_report"
  }
  if {$high eq ""} {
    set high $low
  }
  incr sram_checked
  if {$high > $sram_cap_target} {
    lappend sram_outputs [get_full_name $pin]
    utl::info FLW 939 [format "%s drives %.2f fF, over %.2f fF (%s%% under its limit of %.2f fF)" \
      [get_full_name $pin] [expr {$high * 1e3}] [expr {$sram_cap_target * 1e3}] $::env(ECO_LOCAL_MARGIN) [expr {$sram_cap_limit * 1e3}]]
  }
}
utl::info FLW 929 "$sram_checked SRAM outputs checked against [format %.2f [expr {$sram_cap_target * 1e3}]] fF"
# A driver whose loads lie far away drives a wire whose own resistance
# makes the slew (run 24: u_filter/u_table/place5563, a buf_8 608 um from
# the SRAM input din0[14], 1.69 ns after two sizes up; the clock gate
# u_filter/u_coef_gate, an sdlclkp_4 1,025 um from its tree's root, 1.55
# ns). Such a net gets a buffer halfway to its loads, which drives the
# loads nearer to it than to the driver: a clkbuf_16 on a clock net, a
# buf_8 on any other. A nearer driver is upsized two sizes.
proc center {db_pin} {
  set box [$db_pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set split_limit [expr {$::env(ECO_LOCAL_SPLIT_UM) * $dbu}]
set splits 0
set upsized 0
set resized {}
foreach driver [lsort -unique $drivers] {
  set driver_pin [get_pins $driver]
  set db_driver [sta::sta_to_db_pin $driver_pin]
  set driver_xy [center $db_driver]
  set loads [get_pins -of_objects [get_nets -of_objects $driver_pin] -filter "direction == input"]
  set far 0
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    set xy [center [sta::sta_to_db_pin $load]]
    set far [expr {max($far, [distance $driver_xy $xy])}]
    incr sum_x [lindex $xy 0]
    incr sum_y [lindex $xy 1]
  }
  if {[llength $loads] > 0 && $far > $split_limit} {
    set n [llength $loads]
    set mid [list [expr {([lindex $driver_xy 0] + $sum_x / $n) / 2}] [expr {([lindex $driver_xy 1] + $sum_y / $n) / 2}]]
    set moved {}
    foreach load $loads {
      set xy [center [sta::sta_to_db_pin $load]]
      if {[distance $mid $xy] < [distance $driver_xy $xy]} {
        lappend moved $load
      }
    }
    set cell sky130_fd_sc_hd__buf_8
    if {[[$db_driver getNet] getSigType] eq "CLOCK" || [string match *clkbuf* [get_property [get_cells -of_objects $driver_pin] ref_name]] ||
        [string match *dlclkp* [get_property [get_cells -of_objects $driver_pin] ref_name]]} {
      set cell sky130_fd_sc_hd__clkbuf_16
    }
    insert_buffer -buffer_cell $cell -load_pins $moved \
      -location [list [expr {[lindex $mid 0] / double($dbu)}] [expr {[lindex $mid 1] / double($dbu)}]] \
      -buffer_name eco_local_split_$splits -net_name eco_local_split_net_$splits
    utl::info FLW 957 "$driver: loads up to [format %.0f [expr {$far / double($dbu)}]] um away; $cell eco_local_split_$splits halfway drives [llength $moved] of [llength $loads] loads"
    incr splits
    continue
  }
  set cell [get_cells -of_objects [get_pins $driver]]
  set master [get_property $cell ref_name]
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> prefix size]} {
    utl::warn FLW 967 "$driver: no larger size of $master is known; left"
    continue
  }
  set bigger {}
  foreach step {1 2 3 4 6 8 12 16} {
    if {$step > $size && [master_exists $db ${prefix}_$step] &&
        [lsearch -exact $::env(DONT_USE_CELLS) ${prefix}_$step] < 0} {
      lappend bigger ${prefix}_$step
    }
  }
  if {[llength $bigger] == 0} {
    utl::warn FLW 966 "$driver: $master is the largest size; left"
    continue
  }
  set new [lindex $bigger [expr {min(1, [llength $bigger] - 1)}]]
  replace_cell $cell $new
  lappend resized [sta::sta_to_db_inst $cell]
  utl::info FLW 965 "$driver: [get_full_name $cell] from $master to $new"
  incr upsized
}
utl::info FLW 964 "$upsized cells upsized and $splits nets split for slew or capacitance"
set index 0
foreach pin_name [lsort -unique $sram_outputs] {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name eco_local_dout_buffer_$index -net_name eco_local_dout_net_$index
  utl::info FLW 963 "$pin_name: buffer eco_local_dout_buffer_$index at the pin for [llength $loads] loads"
  incr index
}

# 2. antenna: the input pins that a check_antennas report marks. A
# "Pin:" line names the pin, and a "(VIOLATED)" line below it, before the
# next pin, marks it. Pins on clock nets are left, since a buffer there
# would move the clock.
proc antenna_pins {report} {
  set pins {}
  set channel [open $report]
  set pin ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match "*VIOLATED*" $line] && $pin ne ""} {
      lappend pins [string map {"\\" ""} $pin]
    }
  }
  close $channel
  set kept {}
  foreach pin_name [lsort -unique $pins] {
    set db_pin [sta::sta_to_db_pin [get_pins $pin_name]]
    set is_clock 0
    catch {set is_clock [get_property [get_pins $pin_name] is_clock]}
    if {[[$db_pin getNet] getSigType] eq "CLOCK" || $is_clock == 1} {
      utl::warn FLW 971 "$pin_name is on the clock net [[$db_pin getNet] getName]; left"
      continue
    }
    lappend kept $pin_name
  }
  return $kept
}
# A buffer beside the pin: for an SRAM pin, a point 4 um out of the macro
# side nearest the pin; for a cell's pin, the cell's own place. The
# legalizer takes it to the nearest free sites.
set antenna_buffers 0
proc buffer_beside {pin_name} {
  global antenna_buffers dbu
  set db_pin [sta::sta_to_db_pin [get_pins $pin_name]]
  set box [$db_pin getBBox]
  set inst [$db_pin getInst]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
    set out [expr {4 * $dbu}]
    set sides [list \
      [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $out}] $y] \
      [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $out}] $y] \
      [expr {$y - [$macro yMin]}] [list $x [expr {[$macro yMin] - $out}]] \
      [expr {[$macro yMax] - $y}] [list $x [expr {[$macro yMax] + $out}]]]
    set best ""
    foreach {distance point} $sides {
      if {$best eq "" || $distance < $best} {
        set best $distance
        lassign $point x y
      }
    }
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $pin_name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_antenna_buffer_$antenna_buffers -net_name eco_antenna_net_$antenna_buffers
  utl::info FLW 972 "$pin_name: buffer eco_antenna_buffer_$antenna_buffers beside the pin"
  incr antenna_buffers
}
# The new cells, known by comparison (insert_buffer puts the hierarchy and a
# number around the name that it is given), and the resized ones are
# legalized with every other cell locked. Their nets lose their wires (a net
# that lost a pin to a buffer still reaches that pin); the global router
# routes them, and the detailed router then routes every net without a wire
# and keeps the others.
proc route_changes {resized tag} {
  global block dbu old_insts
  set changed $resized
  foreach inst [$block getInsts] {
    if {![dict exists $old_insts [$inst getName]]} {
      lappend changed $inst
      dict set old_insts [$inst getName] 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach inst $changed {
    lassign [$inst getLocation] x y
    utl::info FLW 969 "$tag: [$inst getName] ([[$inst getMaster] getName]) at [format {%.2f %.2f} \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] um"
  }
  utl::info FLW 962 "$tag: [llength $changed] cells new or resized"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_local_congestion_$tag.rpt
  set unwired 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
      }
    }
  }
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
      incr unguided
      utl::warn FLW 961 "[$net getName] has no wire and no global route"
    }
  }
  utl::info FLW 960 "$tag: wires destroyed on $unwired nets; $unguided nets without a wire have no global route"
  if {$unguided > 0} {
    utl::error FLW 959 "$unguided nets would stay unrouted"
  }
  set drc_report $::env(REPORTS_DIR)/6_eco_local_drc_$tag.rpt
  eco_detailed_route 6 -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set violations [eco_drc_count $drc_report]
  utl::info FLW 975 "$tag: the detailed routing left $violations violations ($drc_report)"
  # Among kept wires the router can stall (run 31's ECO: 431 violations
  # among 81 changed nets); the whole block is then routed again
  # (flow/eco_route.tcl).
  if {$violations > 0} {
    eco_full_reroute
    eco_detailed_route 6 -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set violations [eco_drc_count $drc_report]
    utl::info FLW 920 "$tag: routed again as a whole, the detailed routing left $violations violations"
  }
  return $violations
}

set report $::env(REPORTS_DIR)/eco_local_antennas_before.log
set count [check_antennas -report_file $report]
utl::info FLW 970 "$count nets over the antenna ratio in the source"
foreach pin_name [antenna_pins $report] {
  buffer_beside $pin_name
}
utl::info FLW 973 "$antenna_buffers input pins get a buffer"

# 3. legalize and route the changes
set violations [route_changes $resized pass1]
# Routing the changed nets again can break an antenna rule on another
# pin (run 24: u_ring/net5428, whose driver was upsized), and a new net can
# break it on its own (run 25: the split of u_ring/place4956, a 470 um wire
# to the new buffer; a buffer beside that buffer's input met the same wire).
# Each round first lets the router's repair add diodes where it can (it
# adds none to a net that carries diodes), routes, and then buffers the
# pins still over the ratio, in up to ECO_LOCAL_ANTENNA_ROUNDS rounds.
for {set round 1} {$round <= $::env(ECO_LOCAL_ANTENNA_ROUNDS)} {incr round} {
  set count [check_antennas]
  utl::info FLW 974 "antenna round $round: $count nets over the ratio"
  if {$count == 0} {
    break
  }
  repair_antennas
  set drc_report $::env(REPORTS_DIR)/6_eco_local_drc_diodes$round.rpt
  eco_detailed_route 6 -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set violations [eco_drc_count $drc_report]
  set report $::env(REPORTS_DIR)/eco_local_antennas_round$round.log
  set count [check_antennas -report_file $report]
  utl::info FLW 956 "antenna round $round: $count nets over the ratio after the diodes; the router left $violations violations"
  if {$count == 0} {
    break
  }
  global_route -start_incremental
  set before $antenna_buffers
  foreach pin_name [antenna_pins $report] {
    buffer_beside $pin_name
  }
  if {$antenna_buffers == $before} {
    global_route -end_incremental
    break
  }
  set violations [route_changes {} round$round]
}
set count [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
utl::info FLW 958 "$count nets over the antenna ratio after the stage; the last detailed routing left $violations violations"

# 4. fill; the routed database is saved before the placement check
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill_unchecked.odb
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
