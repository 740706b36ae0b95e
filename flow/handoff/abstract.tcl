# Hand-off abstract and power-aware netlist

set out_dir $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# write the netlists
# The timing netlist keeps the antenna diodes, whose pins the parasitics
# name, and leaves out fill and taps. The power-aware one keeps every cell.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/hawea_rsp.v
write_verilog -include_pwr_gnd $out_dir/hawea_rsp.pg.v
puts "handoff abstract: wrote $out_dir/hawea_rsp.v without [llength $physical] fill and tap masters, and $out_dir/hawea_rsp.pg.v"

# check the pin edges
# Signal pins must sit on the die edge, met2 on the north and met3 on the
# west. The supply pins are on met5.
set die [$block getDieArea]
set top [$die yMax]
set failures 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set edge [expr {$layer eq "met5"}]
      } elseif {$layer eq "met2"} {
        set edge [expr {[$box yMax] == $top}]
      } elseif {$layer eq "met3"} {
        set edge [expr {[$box xMin] == [$die xMin]}]
      } else {
        set edge 0
      }
      if {!$edge} {
        puts "handoff abstract: FAIL pin $name on $layer is off its edge"
        incr failures
      }
    }
  }
}

# check met5 against the supply pins
proc covered {box boxes} {
  foreach pin $boxes {
    if {[$box xMin] >= [lindex $pin 0] && [$box yMin] >= [lindex $pin 1] &&
        [$box xMax] <= [lindex $pin 2] && [$box yMax] <= [lindex $pin 3]} {
      return 1
    }
  }
  return 0
}
set straps 0
set loose 0
foreach net [$block getNets] {
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "met5"} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      incr straps
      if {![covered $box $pins]} {
        puts "handoff abstract: FAIL met5 shape of [$net getName] at [$box xMin] [$box yMin] is not a pin"
        incr loose
      }
    }
  }
}
puts "handoff abstract: $straps met5 supply shapes, $loose of them outside the VDD and VSS pins"
incr failures $loose

# write the abstract
set raw $out_dir/work/hawea_rsp.raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set channel [open $raw]
set text [read $channel]
close $channel

# cover met1 to met4 and leave met5 open
# The bloated abstract obstructs every layer, met5 and the wells too. Over
# the block, only met5 between the straps is free for the top level.
set die_box [format "%g %g %g %g" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set obstruction "  OBS\n"
foreach layer {li1 met1 met2 met3 met4} {
  append obstruction "    LAYER $layer ;\n      RECT $die_box ;\n"
}
append obstruction "  END\nEND hawea_rsp"
if {![regsub {\n  OBS\n.*?\n  END\nEND hawea_rsp} $text "\n$obstruction" text]} {
  error "handoff abstract: no obstruction section in $raw"
}

# write the view
set lef $out_dir/hawea_rsp.lef
set channel [open $lef w]
puts $channel "# Hawea-RSP abstract, written by make handoff (flow/handoff/abstract.tcl)"
puts -nonewline $channel $text
close $channel
puts "handoff abstract: wrote $lef"
if {$failures} {
  error "handoff abstract: $failures pin or met5 faults"
}
