# Hawea-RSP detailed routing of an ECO on a routed block
#
# The detailed router can stop before its first pass with DRT-1231, a pin
# without an access point, on a net that the ECO did not touch (run 31's
# ECO: u_cfg/cfg_rdata[14] RESET_B). Each such stop takes the wires off
# every net of the named pin's cell, and the router runs again, up to
# max_attempts times. Any other error stops the stage.
proc eco_detailed_route {max_attempts args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= $max_attempts} {incr attempt} {
    set ::eco_route_output ""
    if {![catch {tee -variable ::eco_route_output [list detailed_route {*}$args]} message]} {
      return
    }
    if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $::eco_route_output -> pin_name]} {
      error $message
    }
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 997 "no cell for the pin $pin_name without an access point"
    }
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    utl::warn FLW 995 "detailed routing, try $attempt: $pin_name has no access point; wires taken off $count nets of [$inst getName]"
  }
  utl::error FLW 998 "detailed routing stopped on pins without access points in $max_attempts tries"
}

# Takes the wires off every net whose global route crosses a gcell that
# the global route of a seed net crosses, so that the detailed router can
# move the neighbours of the nets that it routes again. The seeds are the
# nets given by name, or else every net without a wire. Run 31's ECO
# routed its 81 changed nets among kept wires and stalled at 431
# violations, 414 of them between a changed net and a kept one, many at the
# router's worker boundaries every 48.3 um; rerouting the nets that its
# report named gave 431 again. Returns the number of nets that lost wires.
proc eco_widen_reroute {{names {}}} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set seeds {}
  if {[llength $names] > 0} {
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend seeds $net
      }
    }
  } else {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] ne "NULL"} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend seeds $net
      }
    }
  }
  set cells [dict create]
  foreach net $seeds {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $step_x}]} {$x < [$box xMax] / $step_x} {incr x} {
        for {set y [expr {[$box yMin] / $step_y}]} {$y < [$box yMax] / $step_y} {incr y} {
          dict set cells $x,$y 1
        }
      }
    }
  }
  set taken 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set hit 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $step_x}]} {!$hit && $x < [$box xMax] / $step_x} {incr x} {
        for {set y [expr {[$box yMin] / $step_y}]} {$y < [$box yMax] / $step_y} {incr y} {
          if {[dict exists $cells $x,$y]} {
            set hit 1
            break
          }
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  utl::info FLW 919 "[llength $seeds] seed nets cross [dict size $cells] gcells; wires taken off $taken nets that cross them"
  return $taken
}

# the nets that a report of the detailed router names, with their names as
# written, since a list reading drops the escapes of the bus bits and
# findNet then misses the net (run 31: 455 of 875 found)
proc eco_drc_nets {report} {
  set nets [dict create]
  if {![file exists $report]} {
    return {}
  }
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {[string match net:* $word]} {
          dict set nets [string range $word 4 end] 1
        }
      }
    }
  }
  close $channel
  return [dict keys $nets]
}

# the number of violations in a report of the detailed router
proc eco_drc_count {report} {
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}
