# Hawea-RSP clock nets split by location after the tree is built
#
# The tree builder makes few levels for a small gated branch and leaves one
# leaf net to reach sinks that lie far apart: in run 11 a bank's read-clock
# leaf spanned 1,825 um for ten registers, and leaves that also feed an SRAM
# write-clock buffer ran 800 um. Their registers saw up to 434 ps of clock
# slew at the typical corner, against the specification's 150 ps.
#
# Each clock net whose sinks see more than the slew target at the slow
# corner (estimated parasitics) has its sinks grouped by location, and each
# group gets its own driver at its centre: a copy of the tree buffer that
# drove the net, or, behind a clock gate, a new buffer. A first version
# always added a buffer level, and the port registers behind it came 0.76 ns
# from the mean arrival at the slow corner. Sourced by post_cts.tcl with the SDC read and
# parasitics estimated; the procedures share nothing through globals.

namespace eval clock_nets {
  # slow-corner sink slew that starts a split; the typical corner reads
  # about 0.7 of the slow corner's slew on this tree
  variable slew_target 0.170
  # largest span of one group, um
  variable group_span 200.0
  variable small_master sky130_fd_sc_hd__clkbuf_8
  variable large_master sky130_fd_sc_hd__clkbuf_16
  variable index 0
}

# clock pins (registers, clock gates, SRAMs) and their worst slew
proc clock_nets::bad_nets {} {
  variable slew_target
  set nets [dict create]
  set pins [concat [get_pins -quiet -hierarchical */CLK] \
    [get_pins -quiet -hierarchical */clk0] [get_pins -quiet -hierarchical */clk1]]
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew eq "INF"} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $slew_target} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      dict set nets [get_full_name $net] [sta::sta_to_db_net $net]
    }
  }
  return [list $worst [dict values $nets]]
}

# group sink positions by k-means, started from quantiles on the long axis
proc clock_nets::groups {points count} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    set point [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]]
    lappend centres [lrange $point 1 2]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set nearest ""
      set i 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set best $i
        }
        incr i
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved 0
    set next {}
    foreach group $members centre $centres {
      if {[llength $group] == 0} {
        lappend next $centre
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      set centre_new [list [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}]]
      if {$centre_new ne $centre} {
        set moved 1
      }
      lappend next $centre_new
    }
    set centres $next
    if {!$moved} {
      break
    }
  }
  set result {}
  foreach group $members centre $centres {
    if {[llength $group] > 0} {
      lappend result [list $centre $group]
    }
  }
  return $result
}

# split one net's sinks into groups, each behind its own buffer
proc clock_nets::split {net} {
  variable group_span
  variable small_master
  variable large_master
  variable index
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $iterm $x $y]
  }
  if {[llength $points] < 2} {
    return 0
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set count [expr {min([llength $points], max(2, int(ceil($span / $group_span))))}]
  set core [$block getCoreArea]

  # A net driven by a tree buffer is split by copies of that buffer, each
  # beside its group, on the same input net, so that no level is added and
  # the group keeps its arrival. A net driven by anything else (a clock
  # gate) gets a buffer for each group.
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set input ""
  if {$driver ne "" && [string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      set input ""
    }
  }
  set groups [groups $points $count]
  set kept ""
  if {$input ne ""} {
    # the driver keeps the group nearest to it
    lassign [$driver getLocation] dx dy
    set nearest ""
    set i 0
    foreach group $groups {
      lassign [lindex $group 0] gx gy
      set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set kept $i
      }
      incr i
    }
  }
  set made 0
  set i 0
  foreach group $groups {
    lassign $group centre members
    lassign $centre x y
    if {$kept ne "" && $i == $kept} {
      set master [$driver getMaster]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $driver setLocation $x $y
      incr i
      continue
    }
    incr i
    if {$input ne ""} {
      set master [$driver getMaster]
      set source $input
    } else {
      set master [[ord::get_db] findMaster \
        [expr {[llength $members] > 12 ? $large_master : $small_master}]]
      set source $net
    }
    set buffer [odb::dbInst_create $block $master "clock_split_$index"]
    # A net named as its buffer makes the written Verilog declare one
    # name twice, which Icarus refuses (run 14's final netlist).
    set branch [odb::dbNet_create $block "clock_split_net_$index"]
    incr index
    $branch setSigType CLOCK
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $branch
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr made
  }
  utl::info FLW 970 [format "%s: %d sinks over %.0f um split into %d groups, %d new drivers" \
    [$net getName] [llength $points] $span [llength $groups] $made]
  return $made
}

# up to three rounds, each judged on fresh estimates
proc clock_nets::repair {} {
  for {set round 1} {$round <= 3} {incr round} {
    lassign [bad_nets] worst nets
    utl::info FLW 971 [format "clock split round %d: worst clock-pin slew %.3f ns, %d nets over target" \
      $round $worst [llength $nets]]
    if {[llength $nets] == 0} {
      return
    }
    set made 0
    foreach net $nets {
      incr made [split $net]
    }
    utl::info FLW 972 "clock split round $round: $made buffers"
    if {$made == 0} {
      break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  lassign [bad_nets] worst nets
  foreach net [lrange $nets 0 19] {
    utl::info FLW 974 "still over the slew target: [$net getName]"
  }
  utl::info FLW 973 [format "clock split: worst clock-pin slew %.3f ns after three rounds, %d nets over target" \
    $worst [llength $nets]]
}

clock_nets::repair
