# Hawea-RSP placement checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
if {[env_var_exists_and_non_empty CHECK_MUTATION]} {
  puts "applying $::env(CHECK_MUTATION)"
  source $::env(CHECK_MUTATION)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]

# constraints, read afresh so that every warning shows
# Report each object query that matches nothing, since a pattern with a
# wildcard that matches nothing draws no warning of its own.
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [string map [list @ $command] {
    set result [::checked_@ {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      puts "empty query: @ $args"
    }
    return $result
  }]
}
puts "== sdc"
read_sdc $::env(FLOW_SDC)
if {[env_var_exists_and_non_empty CHECK_EXTRA_SDC]} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}
puts "== end sdc"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints
puts "== endpoints"
check_setup -verbose -unconstrained_endpoints
puts "== end endpoints"

# macros: placed, fixed, inside the die, on the grid, apart
puts "== macros"
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "macro fault: $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    puts "macro fault: $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "macro fault: $name reaches outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 || $x % $grid != 0 || $y % $grid != 0} {
    puts "macro fault: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other == $inst} {
      break
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macro fault: $name overlaps [$other getName]"
    }
  }
}
puts "macros checked: [llength $macros]"
puts "== end macros"

# supplies: every supply pin on its net, and both grids whole
puts "== supply"
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type != "POWER" && $type != "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set wanted [expr {$type == "POWER" ? "VDD" : "VSS"}]
    if {$net == "NULL"} {
      puts "supply fault: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getName] != $wanted} {
      puts "supply fault: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
puts "supply pins checked: $supply_pins"
# Before legalization the cells sit off their rails, so judge the grid alone.
set grid_args [expr {$::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    puts "supply fault: grid $net: $message"
  } else {
    puts "grid $net: whole"
  }
}
puts "== end supply"

# legality, once cells are legalized
if {$::env(CHECK_LEGAL)} {
  puts "== legality"
  if {[catch {check_placement -verbose} message]} {
    puts "placement fault: $message"
  } else {
    puts "placement: legal"
  }
  puts "== end legality"
}

# timing at the slow corner, for the record
puts "== timing"
report_worst_slack -max
report_tns -max
report_worst_slack -min
puts "== end timing"
