# Hawea-RSP scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set stripe_height 40000

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    utl::error FLW 930 "port $name has no net"
  }
  return [$bterm getNet]
}

# Return the net that carries an input port into the logic, past the buffer
# that buffer_ports may have put behind it.
proc input_net {name} {
  set net [port_net $name]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] != "NULL"}]
}

# Follow a clock net back through buffers, inverters and clock gates to the
# port that feeds it.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm != "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next == "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Find the flop behind scan_out[i]: the port is the AND of test_mode and
# that flop's output, perhaps with buffers on the way.
proc tail_flop {index} {
  set found {}
  set frontier [list [port_net "scan_out\[$index\]"]]
  for {set depth 0} {$depth < 6 && $frontier != {}} {incr depth} {
    set next {}
    foreach net $frontier {
      set driver [driver_of $net]
      if {$driver == "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[is_scan_flop $inst]} {
        lappend found $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    utl::error FLW 931 "scan_out\[$index\] is driven by [llength $found] flops"
  }
  return [lindex $found 0]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Order flops along a serpentine through horizontal stripes, so that
# neighbours in a chain are neighbours on the die.
proc serpentine {insts stripe_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr {$y / $stripe_height}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# sort the scan flops by clock domain
set tails {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend tails [tail_flop $index]
}
set cfg_flops {}
set core_flops {}
set root_of_net [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [lsearch -exact $tails $inst] >= 0} {
    continue
  }
  if {[$inst findITerm CLK] == "NULL"} {
    utl::error FLW 932 "[$inst getName] ([[$inst getMaster] getName]) has no rising-edge clock pin"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $root_of_net $clock_net]} {
    dict set root_of_net $clock_net [clock_root $clock_net]
  }
  switch -- [dict get $root_of_net $clock_net] {
    clk_core { lappend core_flops $inst }
    clk_cfg { lappend cfg_flops $inst }
    default { utl::error FLW 933 "[$inst getName] is clocked from neither clk_core nor clk_cfg" }
  }
}
foreach inst $tails {
  if {[clock_root [[$inst findITerm CLK] getNet]] != "clk_core"} {
    utl::error FLW 934 "chain end [$inst getName] is not on clk_core"
  }
}

# Size the chains within one flop of each other. The clk_cfg flops fill the
# heads of the first chains, so that a chain crosses to clk_core only once.
set total [expr {[llength $cfg_flops] + [llength $core_flops] + $chain_count}]
set sizes {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend sizes [expr {$total / $chain_count + ($index < $total % $chain_count)}]
}
set cfg_flops [serpentine $cfg_flops $stripe_height]
set core_flops [serpentine $core_flops $stripe_height]

set scan_enable [input_net scan_en]
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set cfg_next 0
set core_next 0
for {set index 0} {$index < $chain_count} {incr index} {
  set room [expr {[lindex $sizes $index] - 1}]
  set cfg_take [expr {min($room, [llength $cfg_flops] - $cfg_next)}]
  set chain_cfg [lrange $cfg_flops $cfg_next [expr {$cfg_next + $cfg_take - 1}]]
  incr cfg_next $cfg_take
  set core_take [expr {$room - $cfg_take}]
  set chain_core [lrange $core_flops $core_next [expr {$core_next + $core_take - 1}]]
  incr core_next $core_take
  lappend chain_core [lindex $tails $index]

  # stitch from scan_in[i] through the clk_cfg flops, a lockup latch, then clk_core
  set previous [input_net "scan_in\[$index\]"]
  foreach inst $chain_cfg {
    connect_pin $inst SCD $previous
    connect_pin $inst SCE $scan_enable
    set previous [output_net $inst]
  }
  set latches 0
  if {$chain_cfg != {}} {
    # Hold the last clk_cfg bit through the high phase of clk_cfg, so that
    # the clk_core flop after it sees no hold race between the two trees.
    set last [lindex $chain_cfg end]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$index"]
    lassign [$last getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    connect_pin $latch D $previous
    connect_pin $latch GATE_N [[$last findITerm CLK] getNet]
    set previous [odb::dbNet_create $block "scan_lockup_${index}_q"]
    connect_pin $latch Q $previous
    set latches 1
  }
  foreach inst $chain_core {
    connect_pin $inst SCD $previous
    connect_pin $inst SCE $scan_enable
    set previous [output_net $inst]
  }
  set length [expr {[llength $chain_cfg] + [llength $chain_core]}]
  puts $report "chain $index: $length flops ([llength $chain_cfg] clk_cfg, $latches lockup latch), ends at [[lindex $tails $index] getName]"
  utl::info FLW 935 "chain $index: $length flops, [llength $chain_cfg] on clk_cfg, ends at [[lindex $tails $index] getName]"
}
close $report
if {$cfg_next != [llength $cfg_flops] || $core_next != [llength $core_flops]} {
  utl::error FLW 936 "stitched $cfg_next of [llength $cfg_flops] clk_cfg and $core_next of [llength $core_flops] clk_core flops"
}

# Set the new latches on the power grid.
global_connect
