# Hand-off constraints of one mode and corner

set kit $::env(HANDOFF_KIT)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set sdc_name hawea_rsp_${mode}_$corner.sdc
if {$kit eq "ihp"} {
  set sdc_name hawea_rsp_ihp_$mode.sdc
}
source [file dirname [info script]]/views.tcl

# load the corner
puts "handoff sdc: $kit $mode at $corner"
read_corner_views $kit $corner
read_db $::env(HANDOFF_DB)
if {$kit eq "sky130"} {
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
}

# read the project's constraints
set ::env(SDC_MODE) $mode
read_sdc constraints/hawea_rsp.sdc

# measure the mean clock arrivals
# The project's SDC counts the port budgets from the register nearest the
# mean. The hand-off file gives them as numbers from the clock edge at the
# port, so each budget moves by the mean arrival at this corner.
set means {}
foreach clock {clk_core clk_cfg} {
  dict set means $clock [mean_clock_arrival $clock]
  puts [format "handoff sdc: %s mean arrival %.4f ns" $clock [dict get $means $clock]]
}

# write the constraints as read
set raw $out_dir/work/${sdc_name}.raw
write_sdc -no_timestamp $raw

# rewrite the budgets as numbers
set channel [open $raw]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set body {}
set rewritten 0
set reference {^(set_(input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$}
foreach line $lines {
  # Leave out the comments, and the design's name, which a top level rejects.
  if {[regexp {^(#|current_design )} $line]} {
    continue
  }
  if {[regexp $reference $line -> command direction value clock middle tail]} {
    if {![dict exists $means $clock]} {
      error "handoff sdc: no mean arrival for $clock in: $line"
    }
    if {$direction eq "input"} {
      set value [expr {$value + [dict get $means $clock]}]
    } else {
      set value [expr {$value - [dict get $means $clock]}]
    }
    set line [format "%s %.4f -clock \[get_clocks {%s}\] %s%s" $command $value $clock $middle $tail]
    incr rewritten
  } elseif {[string match "*-reference_pin*" $line]} {
    error "handoff sdc: unparsed reference pin in: $line"
  }
  # Restore the derate types. write_sdc drops them when the cell and net
  # derates are equal, and a derate without a type also scales the checks.
  if {[regexp {^set_timing_derate (-early|-late) ([0-9.]+)$} $line -> side value]} {
    set line "set_timing_derate -cell_delay -net_delay $side $value"
  }
  lappend body $line
}
if {$kit eq "sky130" && $rewritten == 0} {
  error "handoff sdc: no port budget had a reference pin"
}

# write the hand-off file
set header [list "# Hawea-RSP $mode constraints, written by make handoff (flow/handoff/sdc.tcl)"]
if {$kit eq "sky130"} {
  lappend header "# from constraints/hawea_rsp.sdc on the signed-off layout with its $corner parasitics."
  lappend header [format "# Port budgets count from the mean clock arrival at %s: clk_core %.4f ns, clk_cfg %.4f ns." \
    $corner [dict get $means clk_core] [dict get $means clk_cfg]]
} else {
  lappend header "# from constraints/hawea_rsp.sdc on the IHP reference netlist."
  lappend header "# The netlist has no clock tree, so the clocks are ideal and the port budgets count from the clock edge."
}
set channel [open $out_dir/$sdc_name w]
puts $channel [join [concat $header $body] "\n"]
close $channel
puts "handoff sdc: wrote $out_dir/$sdc_name ($rewritten budgets moved by the mean arrival)"

# write the model's constraints
# The model is of the functional mode. Its inputs get the driver's slew in
# place of the driver, because write_timing_model would count the driver's
# own delay into every arc, and the top level adds its own. The output
# loads go too, since the model's tables take the load at the top level.
# The derates are in the model's libraries.
if {$kit eq "sky130" && $mode eq "func"} {
  set model {}
  foreach line $body {
    if {![regexp {^set_(driving_cell|load|timing_derate) } $line]} {
      lappend model $line
    }
  }
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set name [get_full_name $port]
    lappend model [format "set_input_transition -rise %.4f \[get_ports {%s}\]" \
      [get_property $port slew_max_rise] $name]
    lappend model [format "set_input_transition -fall %.4f \[get_ports {%s}\]" \
      [get_property $port slew_max_fall] $name]
  }
  set channel [open $out_dir/work/model_$corner.sdc w]
  puts $channel [join $model "\n"]
  close $channel
  puts "handoff sdc: wrote $out_dir/work/model_$corner.sdc"
}
puts "handoff sdc: done"
