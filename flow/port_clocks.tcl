# Hawea-RSP port-register clocks

# Bring the clock of each clk_core port register to within PORT_CLOCK_NS of
# the mean arrival of all clk_core registers. The tree builder balances
# gated against free branches coarsely, and the port registers, at the
# north edge far from the root, came 0.19 to 0.35 ns late (run 27). A late
# register moves to the net of the ungated tree whose arrival lies nearest
# the mean, within PORT_CLOCK_REACH_UM; behind a clock gate, the gate's
# clock input moves to such a net instead. An early one gets up to three
# clkbuf_2 in front of its clock pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(PORT_CLOCK_NS)
set reach [expr {$::env(PORT_CLOCK_REACH_UM) * $dbu}]

proc port_clock_mean {} {
  set times {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set time [cts_macros::arrival [get_full_name $pin]]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# the clock pins of registers that the data mover ports reach
set port_pins {}
set ports [get_ports {in_* out_*}]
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
set mean [port_clock_mean]
utl::info FLW 940 "[llength $port_pins] clk_core port registers, mean arrival [format %.3f $mean] ns"

# the clock gate that a clock net comes from, if any
proc port_clock_gate {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match *lclkp* $master]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# move late registers of the ungated tree, at most PORT_CLOCK_LOADS to a
# net, since each added load delays the whole net
set moved 0
set gates {}
set added_loads [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set timed {}
  foreach candidate [cts_macros::candidates] {
    lassign $candidate inst net
    set time [cts_macros::arrival [$inst getName]/X]
    if {$time ne ""} {
      lappend timed [list $inst $net $time]
    }
  }
  set moves 0
  foreach pin_name $port_pins {
    set time [cts_macros::arrival $pin_name]
    if {$time eq "" || $time - $mean <= $limit} {
      continue
    }
    set db_pin [sta::sta_to_db_pin [get_pins $pin_name]]
    set gate [port_clock_gate [$db_pin getNet]]
    if {$gate ne ""} {
      lappend gates $gate
      continue
    }
    lassign [[$db_pin getInst] getLocation] x y
    set best ""
    foreach candidate $timed {
      lassign $candidate inst net arrival
      lassign [$inst getLocation] buffer_x buffer_y
      set name [$net getName]
      if {abs($buffer_x - $x) + abs($buffer_y - $y) > $reach || $net eq [$db_pin getNet] ||
          ([dict exists $added_loads $name] && [dict get $added_loads $name] >= $::env(PORT_CLOCK_LOADS))} {
        continue
      }
      set cost [expr {abs($arrival - $mean)}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set best_net $net
        set best_time $arrival
      }
    }
    if {$best eq "" || $best_time >= $time - $limit / 2} {
      continue
    }
    $db_pin disconnect
    $db_pin connect $best_net
    dict incr added_loads [$best_net getName]
    utl::info FLW 941 "round $round: $pin_name [format %+.3f [expr {$time - $mean}]] ns late: moved to [$best_net getName]"
    incr moved
    incr moves
  }
  estimate_parasitics -placement
  set mean [port_clock_mean]
  if {$moves == 0} {
    break
  }
}

# move the clock input of each gate of late registers to an earlier net
set gates_moved 0
foreach gate [lsort -unique $gates] {
  set late 0.0
  foreach pin_name $port_pins {
    set db_pin [sta::sta_to_db_pin [get_pins $pin_name]]
    if {[port_clock_gate [$db_pin getNet]] eq $gate} {
      set time [cts_macros::arrival $pin_name]
      if {$time ne ""} {
        set late [expr {max($late, $time - $mean)}]
      }
    }
  }
  set input [cts_macros::arrival [$gate getName]/CLK]
  if {$late <= $limit || $input eq ""} {
    continue
  }
  set target [expr {$input - $late}]
  set clock_iterm [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  set best ""
  foreach candidate $timed {
    lassign $candidate inst net arrival
    lassign [$inst getLocation] buffer_x buffer_y
    if {abs($buffer_x - $x) + abs($buffer_y - $y) > $reach || $net eq [$clock_iterm getNet] ||
        $arrival > $input - $limit / 2} {
      continue
    }
    set cost [expr {abs($arrival - $target)}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set best_net $net
    }
  }
  if {$best eq ""} {
    utl::warn FLW 942 "[$gate getName]: registers [format %.3f $late] ns late, no earlier net within reach"
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect $best_net
  utl::info FLW 942 "[$gate getName]: registers [format %.3f $late] ns late, clock input moved to [$best_net getName]"
  incr gates_moved
}
estimate_parasitics -placement

# delay early registers
estimate_parasitics -placement
set mean [port_clock_mean]
set added 0
foreach pin_name $port_pins {
  for {set step 0} {$step < 3} {incr step} {
    set time [cts_macros::arrival $pin_name]
    if {$time eq "" || $mean - $time <= $limit} {
      break
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins $pin_name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name port_clock_buffer_$added -net_name port_clock_net_$added
    utl::info FLW 943 "$pin_name [format %.3f [expr {$mean - $time}]] ns early: clock buffer port_clock_buffer_$added"
    incr added
    estimate_parasitics -placement
  }
}
estimate_parasitics -placement
set mean [port_clock_mean]
set worst 0.0
set worst_pin ""
foreach pin_name $port_pins {
  set time [cts_macros::arrival $pin_name]
  if {$time ne "" && abs($time - $mean) > $worst} {
    set worst [expr {abs($time - $mean)}]
    set worst_pin $pin_name
  }
}
utl::info FLW 944 "$moved port registers moved, $gates_moved clock gates moved to earlier nets, $added clock buffers added; widest $worst_pin [format %.3f $worst] ns from the mean [format %.3f $mean] ns"
