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

# Takes the wires off every signal net, so that the detailed router routes
# the whole block again along the global routes that the database holds:
# those of the routed block for the nets that the ECO left alone, and the
# incremental global router's for the nets that it changed. Among kept
# wires the router stalled: run 31's ECO routed its 81 changed nets to 431
# violations, 414 of them against kept nets, and rerouting the nets that
# its report named gave 431 again; with every net whose global route
# shares a gcell with a changed net's rerouted as well (25,864 nets) it
# stalled at 11,250 from its tenth pass on. The routing stage itself,
# which starts from no wire, routed the same block to 0 (run 31).
# Returns the number of nets that lost their wires.
proc eco_full_reroute {} {
  set block [ord::get_db_block]
  set taken 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  utl::info FLW 919 "wires taken off all $taken signal nets; the detailed router routes the block again"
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
