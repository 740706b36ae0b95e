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
