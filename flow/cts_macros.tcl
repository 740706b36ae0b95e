# Hawea-RSP SRAM clock pins on the built tree
#
# cts_setup.tcl took the SRAM clock pins off the tree before it was built.
# Each goes back on a net of the ungated clk_core tree, chosen by timing:
# a read port's pin should be clocked with the registers that take its read
# data, so the net whose arrival (slow corner, estimated parasitics) best
# matches their mean is chosen. On the nearest leaf alone, bank 1's read
# clock came 1.4 ns after its read registers (run 11), which cost the read
# paths their setup slack. A write port has no read registers and goes on the
# nearest leaf.
#
# A pin more than 150 um from its net's driver gets two clock buffers of its
# own, one beside that driver and one beside the pin, so that the long wire
# hangs on no register leaf and ends on a buffer: hung on a leaf, an 800 um
# write-clock wire gave the leaf's registers 434 ps of clock slew at the
# typical corner (run 11), and driven from the far end alone it gave the
# SRAM pin 529 ps at the slow corner.
#
# Needs the SDC read with the tree marked built, and estimated parasitics.

namespace eval cts_macros {
  variable far_um 150.0
  # slow-corner delay of the two clkbuf_16 and the wire between them
  variable buffer_ns 0.70
  # cost of distance against arrival mismatch, ns per um
  variable distance_ns_per_um 0.0003
  variable index 0
}

# the clock net at the top of a chain of buffers
proc cts_macros::tree_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getInst] getMaster]
    if {![string match sky130_fd_sc_hd__clkbuf_* [$master getName]]} {
      return [$net getName]
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
  return [$net getName]
}

# nets of the ungated clk_core tree (buffers only, up to the port), with their driver
proc cts_macros::candidates {} {
  set block [ord::get_db_block]
  set result {}
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" || [tree_root $net] ne "clk_core"} {
      continue
    }
    lappend result [list $inst $net]
  }
  return $result
}

proc cts_macros::arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF" || abs($time) > 1e6} {
    return ""
  }
  return $time
}

# mean clock arrival at the registers that take a read port's data
proc cts_macros::read_target {macro port} {
  set outputs [get_pins -quiet $macro/dout$port*]
  if {[llength $outputs] == 0} {
    return ""
  }
  set times {}
  foreach end [get_fanout -from $outputs -endpoints_only -flat -levels 4] {
    set time [arrival [file dirname [get_full_name $end]]/CLK]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

proc cts_macros::hang {} {
  variable far_um
  variable buffer_ns
  variable distance_ns_per_um
  variable index
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set nets [candidates]
  utl::info FLW 954 "[llength $nets] nets of the ungated clk_core tree to hang SRAM clock pins on"
  set leaves {}
  set timed {}
  foreach candidate $nets {
    lassign $candidate inst net
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $candidate
    }
    set time [arrival [$inst getName]/X]
    if {$time ne ""} {
      lappend timed [list $inst $net $time]
    }
  }

  set plan {}
  foreach macro_clock $::cts_macro_clocks {
    lassign $macro_clock name pin
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set target [read_target $name [string index $pin end]]
    set best ""
    if {$target ne ""} {
      foreach candidate $timed {
        lassign $candidate inst net time
        lassign [$inst getLocation] lx ly
        set distance [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}]
        set extra [expr {$distance > $far_um ? $buffer_ns : 0.0}]
        set cost [expr {abs($time + $extra - $target) + $distance_ns_per_um * $distance}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $inst $net $distance [expr {$time + $extra}]]
          set best_cost $cost
        }
      }
    } else {
      foreach candidate $leaves {
        lassign $candidate inst net
        lassign [$inst getLocation] lx ly
        set distance [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $inst $net $distance ""]
        }
      }
    }
    lappend plan [list $iterm $name $pin $target $best]
  }

  # connect after choosing, so that every choice saw the same tree
  foreach item $plan {
    lassign $item iterm name pin target best
    lassign $best inst net distance expected
    if {$distance > $far_um} {
      lassign [$inst getLocation] lx ly
      lassign [$iterm getAvgXY] found px py
      set source $net
      foreach {bx by} [list $lx $ly $px $py] {
        set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
        set branch [odb::dbNet_create $block "sram_clock_$index"]
        incr index
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $branch
        $buffer setLocation [expr {round($bx)}] [expr {round($by)}]
        $buffer setPlacementStatus PLACED
        set source $branch
      }
      $iterm connect $source
      set how "through two buffers of its own"
    } else {
      $iterm connect $net
      set how "directly"
    }
    if {$target eq ""} {
      set aim "write port, nearest leaf"
    } else {
      set aim [format "read registers at %.3f ns, expected %.3f ns" $target $expected]
    }
    utl::info FLW 953 [format "%s/%s on %s, %.0f um from its driver, %s; %s" \
      $name $pin [$net getName] $distance $how $aim]
  }
  global_connect
  detailed_placement
}

cts_macros::hang
