# Hawea-RSP floorplan and scan check

set faults 0
proc fault {message} {
  global faults
  incr faults
  puts "check_floorplan: FAIL $message"
}
proc note {message} {
  puts "check_floorplan: $message"
}
proc to_um {dbu_value} {
  return [expr {$dbu_value / 1000.0}]
}

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_MUTATION)] && $::env(CHECK_MUTATION) != ""} {
  note "applying $::env(CHECK_MUTATION)"
  source $::env(CHECK_MUTATION)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [to_um [$die dx]]
set die_height [to_um [$die dy]]
set halo $::env(FP_HALO)
set spine_width $::env(FP_SPINE_WIDTH)
note "checking [file tail $::env(CHECK_DB)], die $die_width x $die_height um"

# plan
set outer_gap 40.0
set south_channel 30.0
set row_channels {60.0 40.0 60.0}
set north_channel 100.0
set snap_slack 6.9
set corridor_min 110.0
set target_utilization 46.0
set utilization_tolerance 1.5
set max_aspect 1.5

# flow settings
note "flow settings"
if {$::env(MAX_ROUTING_LAYER) != "met4"} {
  fault "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not met4"
}
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$aspect > $max_aspect} {
  fault "aspect ratio [format %.2f $aspect] exceeds $max_aspect"
}

# macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found $inst
    }
  }
  return $found
}
set banks [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
set table [lindex [macros_of sky130_sram_1kbyte_1rw1r_32x256_8] 0]
set map [lindex [macros_of sky130_sram_1kbyte_1rw1r_8x1024_8] 0]
if {[llength $banks] != 8 || $table == "" || $map == ""} {
  fault "expected 8 banks, a table and a map"
  exit 1
}
foreach inst $banks {
  regexp {bank[^0-9/]*([0-9]+)} [$inst getName] -> index
  set bank($index) $inst
}

# macro positions and orientations
note "macros"
set bank_width [to_um [[$bank(0) getMaster] getWidth]]
set spine_x [expr {$outer_gap + $bank_width}]
set east_x [expr {$spine_x + $spine_width}]
if {abs($east_x + $bank_width + $outer_gap - $die_width) > 0.01} {
  fault "die width $die_width does not hold gaps, columns and a $spine_width um spine"
}
set west_orient {R0 MX R0 MX}
set east_orient {MY R180 MY R180}
set previous_top 0.0
set planned_channels [concat $south_channel $row_channels]
for {set row 0} {$row < 4} {incr row} {
  set west $bank($row)
  set east $bank([expr {$row + 4}])
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$west getOrient] != [lindex $west_orient $row] || [$east getOrient] != [lindex $east_orient $row]} {
    fault "row [expr {$row + 1}] banks are [$west getOrient] and [$east getOrient], plan has [lindex $west_orient $row] and [lindex $east_orient $row]"
  }
  if {abs([to_um [$west_box xMin]] - $outer_gap) > 0.01 || abs([to_um [$east_box xMin]] - $east_x) > 0.01} {
    fault "row [expr {$row + 1}] banks are not at x = $outer_gap and $east_x"
  }
  if {[$west_box yMin] != [$east_box yMin]} {
    fault "row [expr {$row + 1}] banks stand at different heights"
  }
  set channel [expr {[to_um [$west_box yMin]] - $previous_top}]
  set planned [lindex $planned_channels $row]
  if {$channel < $planned - 0.01 || $channel > $planned + $snap_slack} {
    fault "channel below row [expr {$row + 1}] is [format %.2f $channel] um, plan $planned um"
  }
  set previous_top [to_um [$west_box yMax]]
}
set north_space [expr {$die_height - $previous_top}]
if {$north_space < $north_channel - 0.01 || $north_space > $north_channel + $snap_slack} {
  fault "north channel is [format %.2f $north_space] um, plan $north_channel um"
}

# SRAM top edges, except where a macro is flush with the core edge
foreach inst [concat $banks $table $map] {
  set box [$inst getBBox]
  set top [to_um [$box yMax]]
  set offset [expr {fmod($top - 0.8 + 1000 * 6.9, 6.9)}]
  if {[$box yMin] != [[$block getCoreArea] yMin] && min($offset, 6.9 - $offset) > 0.01} {
    fault "[$inst getName] top edge at $top um is not 0.8 um above a multiple of 6.9 um"
  }
}

# tables in the spine
set row1_top [to_um [[$bank(0) getBBox] yMax]]
set map_box [$map getBBox]
set table_box [$table getBBox]
if {[$map getOrient] != "R180" || [$table getOrient] != "MY"} {
  fault "clutter map is [$map getOrient] and basis table [$table getOrient], plan has R180 and MY"
}
if {[to_um [$map_box yMax]] > $row1_top + 0.01} {
  fault "clutter map reaches above channel A"
}
set table_channel [expr {[to_um [$table_box yMin]] - [to_um [$map_box yMax]]}]
if {$table_channel < 80.0 - 0.01 || $table_channel > 80.0 + 6.9} {
  fault "channel between the clutter map and the basis table is [format %.2f $table_channel] um, plan 80 um"
}
if {[$table_box yMax] > [[$bank(1) getBBox] yMax]} {
  fault "basis table reaches above row 2"
}
foreach inst [list $map $table] {
  set box [$inst getBBox]
  set alley [expr {[to_um [$box xMin]] - $spine_x}]
  set corridor [expr {$east_x - [to_um [$box xMax]] - $halo}]
  if {abs($alley - 40.0) > 0.01} {
    fault "alley west of [$inst getName] is [format %.2f $alley] um, plan 40 um"
  }
  if {$corridor < $corridor_min} {
    fault "corridor east of [$inst getName] is [format %.1f $corridor] um"
  }
}

# halos: no row under a macro or its halo
note "halos and blockages"
set halo_dbu [expr {round($halo * 1000)}]
foreach inst [concat $banks $table $map] {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_dbu + 1}]
  set y1 [expr {[$box yMin] - $halo_dbu + 1}]
  set x2 [expr {[$box xMax] + $halo_dbu - 1}]
  set y2 [expr {[$box yMax] + $halo_dbu - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
      fault "row [$row getName] reaches into the halo of [$inst getName]"
      break
    }
  }
}

# blockages: every channel and gap covered, except the read-register bands
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc uncovered_area {x1 y1 x2 y2 boxes} {
  # sweep the region on the grid that the box edges make
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    foreach x [list $bx1 $bx2] {
      if {$x > $x1 && $x < $x2} { lappend xs $x }
    }
    foreach y [list $by1 $by2] {
      if {$y > $y1 && $y < $y2} { lappend ys $y }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      set covered 0
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$cx > $bx1 && $cx < $bx2 && $cy > $by1 && $cy < $by2} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set open [expr {$open + double([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
      }
    }
  }
  return [expr {$open / 1e6}]
}
set die_x2 [$die xMax]
set die_y2 [$die yMax]
set gap_dbu [expr {round($outer_gap * 1000)}]
foreach {name x1 x2} [list "west gap" 0 $gap_dbu "east gap" [expr {$die_x2 - $gap_dbu}] $die_x2] {
  set open [uncovered_area $x1 0 $x2 $die_y2 $blocked]
  if {$open > 0.01} {
    fault "$name has [format %.1f $open] um2 without a blockage"
  }
}
# Channels A and C may leave open a read-register band of at most ten rows.
set band_limit [expr {10 * 2.72}]
foreach column {0 4} {
  set x1 [[$bank($column) getBBox] xMin]
  set x2 [[$bank($column) getBBox] xMax]
  set y1 0
  for {set row 0} {$row <= 4} {incr row} {
    set y2 [expr {$row < 4 ? [[$bank([expr {$column + $row}]) getBBox] yMin] : $die_y2}]
    set open [uncovered_area $x1 $y1 $x2 $y2 $blocked]
    set allowed [expr {$row == 1 || $row == 3 ? $band_limit * ($x2 - $x1) / 1e3 : 0.0}]
    if {$open > $allowed + 0.01} {
      fault "channel below row [expr {$row + 1}] of column [expr {$column / 4}] has [format %.1f $open] um2 open, allowed [format %.1f $allowed]"
    }
    if {$row < 4} {
      set y1 [[$bank([expr {$column + $row}]) getBBox] yMax]
    }
  }
}

# utilization by the plan's definition: scan-replaced cell area over the
# core less macros, halos and blockages
note "utilization"
set area_file $::env(CHECK_AREA_REPORT)
if {![file exists $area_file]} {
  fault "no scan-replaced cell area report at $area_file"
} else {
  set handle [open $area_file]
  regexp {([0-9.]+) um2} [read $handle] -> cell_area
  close $handle
  set keepouts $blocked
  foreach inst [concat $banks $table $map] {
    set box [$inst getBBox]
    lappend keepouts [list [expr {max([$box xMin] - $halo_dbu, 0)}] [expr {max([$box yMin] - $halo_dbu, 0)}] \
                           [expr {min([$box xMax] + $halo_dbu, $die_x2)}] [expr {min([$box yMax] + $halo_dbu, $die_y2)}]]
  }
  set placeable [uncovered_area 0 0 $die_x2 $die_y2 $keepouts]
  set utilization [expr {100.0 * $cell_area / $placeable}]
  note "cell area [format %.0f $cell_area] um2, placeable [format %.0f $placeable] um2, utilization [format %.1f $utilization]%"
  # spine width that would give the target exactly
  set wanted [expr {$cell_area / ($target_utilization / 100.0)}]
  set sized [expr {$spine_width + ($wanted - $placeable) / $die_height}]
  note "spine for $target_utilization%: [format %.1f $sized] um (now $spine_width um)"
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fault "utilization [format %.1f $utilization]% is not within $utilization_tolerance points of $target_utilization%"
  }
}

# pins
note "pins"
set north_order [list in_valid in_ready in_gate in_last]
for {set bit 0} {$bit < 32} {incr bit} { lappend north_order "in_data\[$bit\]" }
lappend north_order out_valid out_ready
for {set bit 0} {$bit < 128} {incr bit} { lappend north_order "out_data\[$bit\]" }
set west_order [list clk_core rst_core_n clk_cfg rst_cfg_n cfg_req cfg_we]
for {set bit 0} {$bit < 12} {incr bit} { lappend west_order "cfg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend west_order "cfg_wdata\[$bit\]" }
lappend west_order cfg_ack
for {set bit 0} {$bit < 32} {incr bit} { lappend west_order "cfg_rdata\[$bit\]" }
lappend west_order test_mode scan_en
for {set bit 0} {$bit < 8} {incr bit} { lappend west_order "scan_in\[$bit\]" }
for {set bit 0} {$bit < 8} {incr bit} { lappend west_order "scan_out\[$bit\]" }

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    fault "port $name is missing"
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  fault "port $name has no pin"
  return {}
}
set last -1
foreach name $north_order {
  set pin [pin_box $name]
  if {$pin == {}} continue
  lassign $pin layer x1 y1 x2 y2
  if {$y2 != $die_y2 || $layer != "met2"} {
    fault "$name is not a met2 pin on the north edge"
  }
  if {$x1 <= $last} {
    fault "$name is out of order on the north edge"
  }
  set last $x1
}
set last [expr {$die_y2 + 1}]
set lowest_allowed [expr {$die_y2 - 200000}]
foreach name $west_order {
  set pin [pin_box $name]
  if {$pin == {}} continue
  lassign $pin layer x1 y1 x2 y2
  if {$x1 != 0 || $layer != "met3"} {
    fault "$name is not a met3 pin on the west edge"
  }
  if {$y1 < $lowest_allowed} {
    fault "$name lies below the northern 200 um of the west edge"
  }
  if {$y2 >= $last} {
    fault "$name is out of order on the west edge"
  }
  set last $y2
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "SIGNAL"} {
    incr signal_ports
  } else {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] != "met5"} {
          fault "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
          break
        }
      }
    }
  }
}
if {$signal_ports != [llength $north_order] + [llength $west_order]} {
  fault "block has $signal_ports signal ports, the pin plan [expr {[llength $north_order] + [llength $west_order]}]"
}

# scan chains
note "scan chains"
proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] != "NULL"}]
}
proc is_repeater {inst} {
  return [regexp {__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} [[$inst getMaster] getName]]
}
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [$bterm getNet]
}
# scan inputs reached from a net, through repeaters
proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {($pin == "SCD" && [is_scan_flop $inst]) || ($pin == "D" && [string match *dlxtn* [[$inst getMaster] getName]])} {
      lappend found $inst
    } elseif {[$iterm isInputSignal] && [is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          set found [concat $found [scan_sinks [$out getNet]]]
        }
      }
    }
  }
  return $found
}
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver == ""} { return "" }
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm != "NULL"} { set next [$iterm getNet]; break }
    }
    if {$next == "NULL"} { return "" }
    set net $next
  }
  return ""
}
proc tail_of {index} {
  set frontier [list [port_net "scan_out\[$index\]"]]
  set found {}
  for {set depth 0} {$depth < 8 && $frontier != {}} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
          lappend found $inst
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] != "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

set scan_flops 0
set scan_enable_nets {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
set seen [dict create]
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set net [port_net "scan_in\[$index\]"]
  set length 0
  set latches 0
  set domains {}
  set last ""
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} break
    if {[llength $sinks] > 1} {
      fault "chain $index forks after [llength $domains] elements"
      break
    }
    set inst [lindex $sinks 0]
    if {[dict exists $seen $inst]} {
      fault "chain $index runs into [$inst getName] twice"
      break
    }
    dict set seen $inst $index
    if {[is_scan_flop $inst]} {
      incr length
      set domain [clock_root [[$inst findITerm CLK] getNet]]
      lappend domains $domain
      lappend scan_enable_nets [[$inst findITerm SCE] getNet]
      set last $inst
    } else {
      incr latches
      lappend domains latch
    }
    set net [[$inst findITerm Q] getNet]
    if {$net == "NULL"} break
  }
  lappend lengths $length
  # one pass from clk_cfg to clk_core, through a latch
  set pattern [join [lmap domain $domains {expr {$domain == "clk_cfg" ? "g" : $domain == "clk_core" ? "c" : $domain == "latch" ? "l" : "x"}}] ""]
  if {![regexp {^(g+l)?c+$} $pattern]} {
    fault "chain $index crosses clocks as [regsub -all {(.)\1+} $pattern {\1..}] (g clk_cfg, l lockup latch, c clk_core)"
  }
  set tail [tail_of $index]
  if {[llength $tail] != 1 || $last != [lindex $tail 0]} {
    fault "chain $index does not end at the flop behind scan_out\[$index\]"
  }
  note "chain $index: $length flops, $latches lockup latch"
}
set stitched [tcl::mathop::+ {*}$lengths]
if {$stitched != $scan_flops} {
  fault "chains hold $stitched of $scan_flops scan flops"
}
if {[lindex [lsort -integer $lengths] end] - [lindex [lsort -integer $lengths] 0] > 1} {
  fault "chain lengths $lengths differ by more than one flop"
}
# every scan enable from scan_en, through repeaters at most
proc driven_from_port {net port} {
  for {set depth 0} {$depth < 256} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] == $port}]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next == "NULL"} {
      return 0
    }
    set net $next
  }
  return 0
}
foreach net [lsort -unique $scan_enable_nets] {
  if {$net == "NULL" || ![driven_from_port $net scan_en]} {
    fault "scan enable net [expr {$net == "NULL" ? "(none)" : [$net getName]}] is not driven from scan_en"
  }
}

if {$faults} {
  note "$faults faults"
  exit 1
}
note "passed"
