# Clock tree measurement at one corner

set corner $::env(CLOCK_CORNER)
set views $::env(VIEWS_DIR)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set cell_lib [dict get {
  slow sky130_fd_sc_hd__ss_100C_1v60.lib
  fast sky130_fd_sc_hd__ff_n40C_1v95.lib
  typical sky130_fd_sc_hd__tt_025C_1v80.lib
} $corner]

# load the corner
puts "clock_report: $corner corner, $::env(CLOCK_DB)"
read_liberty $cell_libs/$cell_lib
foreach lib [lsort [glob $views/*.lib]] {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
if {[info exists ::env(CLOCK_DAMAGE)] && $::env(CLOCK_DAMAGE) ne ""} {
  puts "clock_report: damaging the design with $::env(CLOCK_DAMAGE)"
  source $::env(CLOCK_DAMAGE)
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
# Read the layout's extraction when it is given, since the placement
# estimate put u_regs/drain 0.081 ns further from the mean than the
# extraction did on run 27's routed layout.
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
  set spef $::env(CLOCK_SPEF_DIR)/hawea_rsp_[dict get {slow ss fast ff typical tt} $corner].spef
  if {![file exists $spef]} {
    puts "FAIL $corner: no parasitics at $spef"
    exit 1
  }
  read_spef $spef
  puts "clock_report: $corner parasitics from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  puts "clock_report: $corner parasitics estimated from the placement"
}

set port_groups {clk_core {in_* out_*} clk_cfg {cfg_*}}
set spread_floor 0.300
set spread_fraction 0.02
set macro_limit 0.500
set slew_limit 0.150

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF" || abs($time) > 1e6} {
    return ""
  }
  return $time
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find the clock pins of the registers that a set of ports reaches.
proc port_registers {patterns} {
  set pins {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      continue
    }
    foreach pin [get_fanin -to $ports -startpoints_only -flat] {
      if {[string match */CLK [get_full_name $pin]]} {
        lappend pins [get_full_name $pin]
      }
    }
    foreach pin [get_fanout -from $ports -endpoints_only -flat] {
      set clock_pin [file dirname [get_full_name $pin]]/CLK
      if {[get_pins -quiet $clock_pin] ne ""} {
        lappend pins $clock_pin
      }
    }
  }
  return [lsort -unique $pins]
}

set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^clk[0-9]$} $name] && [$iterm getNet] ne "NULL"} {
      lappend macro_pins [$inst getName]/$name
    }
  }
}

set failures 0
proc fail {item text} {
  puts "FAIL $::corner $item: $text"
  incr ::failures
}

puts [format "%-8s %-9s %6s %6s %6s %6s %7s %6s %6s" \
  corner clock sinks min mean max skew spread slew]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]

  # arrivals at registers and SRAM clock pins
  set times {}
  set registers {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set time [arrival $pin]
    if {$time ne ""} {
      dict set registers [get_full_name $pin] $time
      lappend times $time
    }
  }
  set worst_slew 0.0
  set worst_slew_pin ""
  foreach pin [dict keys $registers] {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin $pin
    }
  }
  set macros {}
  foreach pin $macro_pins {
    set time [arrival [get_pins $pin]]
    if {$time ne "" && [lsearch -exact [get_name [get_property [get_pins $pin] clocks]] $name] >= 0} {
      dict set macros $pin $time
      lappend times $time
      set slew [get_property [get_pins $pin] slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin $pin
      }
    }
  }
  if {[dict size $registers] == 0} {
    fail $name "no register reached by a propagated clock"
    continue
  }
  set register_mean [mean [dict values $registers]]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]

  # spread at the port registers
  set spread 0.0
  set spread_pin ""
  if {[dict exists $port_groups $name]} {
    set port_pins [port_registers [dict get $port_groups $name]]
    if {[llength $port_pins] == 0} {
      fail $name "no port registers found"
    }
    foreach pin $port_pins {
      if {![dict exists $registers $pin]} {
        continue
      }
      set offset [expr {abs([dict get $registers $pin] - $register_mean)}]
      if {$offset > $spread} {
        set spread $offset
        set spread_pin $pin
      }
    }
    set spread_limit [expr {max($spread_floor, $spread_fraction * $period)}]
    if {$spread > $spread_limit} {
      fail $name [format "port register %s is %.3f ns from the mean (limit %.3f)" $spread_pin $spread $spread_limit]
    }
  }

  puts [format "%-8s %-9s %6d %6.3f %6.3f %6.3f %7.3f %6.3f %6.3f" \
    $corner $name [llength $times] $low [mean $times] $high [expr {$high - $low}] $spread $worst_slew]
  puts [format "  %s worst slew at %s, widest port register %s" $name $worst_slew_pin $spread_pin]
  if {$corner eq "typical" && $worst_slew > $slew_limit} {
    fail $name [format "clock pin slew %.3f ns at %s (limit %.3f)" $worst_slew $worst_slew_pin $slew_limit]
  }

  # each SRAM clock pin against its read registers
  dict for {pin time} $macros {
    set port [string index $pin end]
    set outputs [get_pins -quiet [file dirname $pin]/dout$port*]
    set read_times {}
    if {[llength $outputs] > 0} {
      foreach end [get_fanout -from $outputs -endpoints_only -flat -levels 4] {
        set clock_pin [file dirname [get_full_name $end]]/CLK
        if {[dict exists $registers $clock_pin]} {
          lappend read_times [dict get $registers $clock_pin]
        }
      }
    }
    if {[llength $read_times] == 0} {
      puts [format "  %-44s %6.3f  no read registers" $pin $time]
      continue
    }
    set offset [expr {$time - [mean $read_times]}]
    puts [format "  %-44s %6.3f  %+.3f from %d read registers" $pin $time $offset [llength $read_times]]
    if {abs($offset) > $macro_limit} {
      fail $pin [format "%+.3f ns from its read registers (limit %.3f)" $offset $macro_limit]
    }
  }
}

puts "clock_report: $corner done, $failures failures"
