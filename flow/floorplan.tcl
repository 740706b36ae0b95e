# Hawea-RSP floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# planned sizes in um
set outer_gap 40.0
set spine_width $::env(FP_SPINE_WIDTH)
set halo $::env(FP_HALO)
set south_channel 30.0
set row_channels {60.0 40.0 60.0}
set north_channel 100.0
set corridor_min 110.0
set table_channel 80.0
set table_alley 40.0
set band_rows 5
set row_height 2.72

proc to_dbu {value} {
  return [expr {round($value * 1000.0)}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Put a top edge 0.8 um above a multiple of 6.9 um, the offset at which SRAM
# columns have routed on this kit, never below the planned edge.
proc snap_top {planned} {
  return [expr {ceil(($planned - 0.8) / 6.9 - 1e-6) * 6.9 + 0.8}]
}

proc snap_grid {value} {
  return [expr {round($value / 0.005) * 0.005}]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {abs([$box xMin] - [to_dbu $x]) > 1 || abs([$box yMin] - [to_dbu $y]) > 1} {
    utl::error FLW 901 "[$inst getName] landed at [$box xMin] [$box yMin], not at $x $y"
  }
  utl::info FLW 902 [format "%s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

proc soft_blockage {x1 y1 x2 y2} {
  if {$x2 - $x1 < 0.01 || $y2 - $y1 < 0.01} {
    return
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
  $blockage setSoft
}

# find the macros
set banks [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
set tables [macros_of sky130_sram_1kbyte_1rw1r_32x256_8]
set maps [macros_of sky130_sram_1kbyte_1rw1r_8x1024_8]
if {[llength $banks] != 8 || [llength $tables] != 1 || [llength $maps] != 1} {
  utl::error FLW 903 "expected 8 banks, 1 table and 1 map, found [llength $banks], [llength $tables] and [llength $maps]"
}
set table [lindex $tables 0]
set map [lindex $maps 0]
if {![string match "*u_filter*" [$table getName]] || ![string match "*u_order*" [$map getName]]} {
  utl::error FLW 904 "table [$table getName] or map [$map getName] is not in its unit"
}

# order the banks by the index in their names
foreach inst $banks {
  if {![regexp {bank[^0-9/]*([0-9]+)} [$inst getName] -> index] || $index > 7
      || [info exists bank($index)]} {
    utl::error FLW 905 "cannot tell the bank number of [$inst getName]"
  }
  set bank($index) $inst
}

# columns
set bank_master [$bank(0) getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set west_x $outer_gap
set spine_x [expr {$west_x + $bank_width}]
set east_x [expr {$spine_x + $spine_width}]
set planned_width [expr {$east_x + $bank_width + $outer_gap}]
if {abs($planned_width - $die_width) > 0.01} {
  utl::error FLW 906 "die is $die_width um wide, the plan needs $planned_width um"
}

# rows from the south, each snapped up
set row_bottom {}
set row_top {}
set y $south_channel
foreach channel [concat $row_channels 0] {
  set top [snap_top [expr {$y + $bank_height}]]
  lappend row_bottom [expr {$top - $bank_height}]
  lappend row_top $top
  set y [expr {$top + $channel}]
}
set north_space [expr {$die_height - [lindex $row_top 3]}]
if {$north_space < $north_channel - 0.01} {
  utl::error FLW 907 "north channel is $north_space um, the plan needs $north_channel um"
}

# banks: H in the west column, V in the east, read pins facing channels A and C
set west_orient {R0 MX R0 MX}
set east_orient {MY R180 MY R180}
for {set row 0} {$row < 4} {incr row} {
  set y [lindex $row_bottom $row]
  place_at $bank($row) $west_x $y [lindex $west_orient $row]
  place_at $bank([expr {$row + 4}]) $east_x $y [lindex $east_orient $row]
}

# Stack the clutter map and the basis table at the spine's south end, west
# of one wide corridor. Level with row 3 the table cut the spine in two, and
# centred over the map it split the filter between two corridors; global
# routing overflowed both times (design review, row 14). A narrow alley
# against the west column keeps the banks' read-address pins reachable.
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set stack_x [expr {$spine_x + $table_alley}]

# Put the map flush with the core's south edge, because a sliver of rows
# beneath it would get no taps. R180 turns the pins of the one port it uses
# to the channel above it and to the corridor.
set map_width [expr {[[$map getMaster] getWidth] / double($dbu)}]
set map_height [expr {[[$map getMaster] getHeight] / double($dbu)}]
set map_x [snap_grid $stack_x]
place_at $map $map_x $core_bottom R180
if {$core_bottom + $map_height > [lindex $row_top 0] + 0.01} {
  utl::error FLW 908 "clutter map reaches above channel A"
}

# Put the table over it, MY, so that port 0 faces the channel and the
# corridor and port 1 the filter above.
set table_width [expr {[[$table getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[$table getMaster] getHeight] / double($dbu)}]
set table_x [snap_grid $stack_x]
set table_top [snap_top [expr {$core_bottom + $map_height + $table_channel + $table_height}]]
place_at $table $table_x [expr {$table_top - $table_height}] MY
if {$table_top > [lindex $row_top 1] + 0.01} {
  utl::error FLW 914 "basis table reaches above row 2"
}

# check the corridor east of the stack
set corridor [expr {$east_x - $table_x - $table_width - $halo}]
if {$corridor < $corridor_min} {
  utl::error FLW 909 "corridor beside the tables is $corridor um"
}

# read-register bands in channels A and C, over the read data pins
proc read_pin_span {insts} {
  set x1 1e12
  set x2 -1e12
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[string match "dout1*" [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        set x1 [expr {min($x1, [$box xMin] / 1000.0)}]
        set x2 [expr {max($x2, [$box xMax] / 1000.0)}]
      }
    }
  }
  return [list $x1 $x2]
}

set bands {}
foreach lower {0 2} {
  set upper [expr {$lower + 1}]
  set middle [expr {([lindex $row_top $lower] + [lindex $row_bottom $upper]) / 2.0}]
  set band_y1 [expr {round(($middle - $band_rows * $row_height / 2.0) / $row_height) * $row_height}]
  set band_y2 [expr {$band_y1 + $band_rows * $row_height}]
  foreach column {0 4} {
    lassign [read_pin_span [list $bank([expr {$lower + $column}]) $bank([expr {$upper + $column}])]] x1 x2
    lappend bands [list $x1 $band_y1 $x2 $band_y2]
  }
}

# Block the channels and gaps softly, so that only repair buffers land in
# them. Logic placed there chokes the channel mouths in global routing.
soft_blockage 0 0 $west_x $die_height
soft_blockage [expr {$die_width - $outer_gap}] 0 $die_width $die_height
foreach column_x [list $west_x $east_x] {
  set x2 [expr {$column_x + $bank_width}]
  set y 0.0
  for {set row 0} {$row <= 4} {incr row} {
    if {$row < 4} {
      set y2 [lindex $row_bottom $row]
    } else {
      set y2 $die_height
    }
    set channel_bands {}
    foreach band $bands {
      lassign $band bx1 by1 bx2 by2
      if {$by1 >= $y && $by2 <= $y2 && $bx1 >= $column_x && $bx2 <= $x2} {
        lappend channel_bands $band
      }
    }
    if {$channel_bands == {}} {
      soft_blockage $column_x $y $x2 $y2
    } else {
      lassign [lindex $channel_bands 0] bx1 by1 bx2 by2
      soft_blockage $column_x $y $x2 $by1
      soft_blockage $column_x $by2 $x2 $y2
      soft_blockage $column_x $by1 $bx1 $by2
      soft_blockage $bx2 $by1 $x2 $by2
    }
    if {$row < 4} {
      set y [lindex $row_top $row]
    }
  }
}
# Block the alley and the channel between the map and the table softly, like
# the other channels. Logic placed in that channel could leave it only
# through its east mouth, and its nets overflowed over the table (run 7).
soft_blockage $spine_x 0 $stack_x $table_top
soft_blockage $stack_x [expr {$core_bottom + $map_height}] [expr {$table_x + $table_width}] \
  [expr {$table_top - $table_height}]
utl::info FLW 910 "rows at [join [lmap y $row_bottom {format %.3f $y}] { }] um"
foreach band $bands {
  utl::info FLW 913 [format "read-register band %.2f %.2f %.2f %.2f" {*}$band]
}

# pins: data buses on the north edge over the spine, in the data mover's order
set north_pins [list in_valid in_ready in_gate in_last]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend north_pins "in_data\[$bit\]"
}
lappend north_pins out_valid out_ready
for {set bit 0} {$bit < 128} {incr bit} {
  lappend north_pins "out_data\[$bit\]"
}

# register, clock and test pins in the northern 200 um of the west edge
set west_pins [list clk_core rst_core_n clk_cfg rst_cfg_n cfg_req cfg_we]
foreach {bus width} {cfg_addr 12 cfg_wdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend west_pins "$bus\[$bit\]"
  }
}
lappend west_pins cfg_ack
for {set bit 0} {$bit < 32} {incr bit} {
  lappend west_pins "cfg_rdata\[$bit\]"
}
lappend west_pins test_mode scan_en
foreach bus {scan_in scan_out} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend west_pins "$bus\[$bit\]"
  }
}

# Spread the pins evenly and put each on a track of its layer.
set north_first [expr {$spine_x + 10.0}]
set north_step [expr {($spine_width - 20.0) / ([llength $north_pins] - 1)}]
set index 0
foreach pin $north_pins {
  set x [expr {0.23 + 0.46 * round(($north_first + $index * $north_step - 0.23) / 0.46)}]
  place_pin -pin_name $pin -layer met2 -location [list $x $die_height] -pin_size {0.28 1.0} -force_to_die_boundary
  incr index
}
set west_first [expr {$die_height - 3.0}]
set west_step [expr {195.0 / ([llength $west_pins] - 1)}]
set index 0
foreach pin $west_pins {
  set y [expr {0.34 + 0.68 * round(($west_first - $index * $west_step - 0.34) / 0.68)}]
  place_pin -pin_name $pin -layer met3 -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
  incr index
}
set placed [expr {[llength $north_pins] + [llength $west_pins]}]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  utl::error FLW 911 "placed $placed pins of $ports ports"
}
utl::info FLW 912 "[llength $north_pins] pins north, [llength $west_pins] pins west"
