# Port timing of the block or of the hand-off top

set side $::env(HANDOFF_SIDE)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
source [file dirname [info script]]/views.tcl

# load the block or the top
# The block is the hand-off netlist with its parasitics, in OpenSTA. The
# top instantiates the abstract with its timing model, in OpenROAD.
puts "handoff ports: $side, $mode at $corner"
read_corner_views sky130 $corner
if {$side eq "block"} {
  read_verilog $::env(HANDOFF_DIR)/hawea_rsp.v
  link_design hawea_rsp
  read_spef $::env(HANDOFF_DIR)/hawea_rsp_$corner.spef
} else {
  set sram_lefs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
  read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
  read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
  foreach lef [lsort [glob $sram_lefs/sky130_sram_*.lef]] {
    read_lef $lef
  }
  read_lef $::env(HANDOFF_DIR)/hawea_rsp.lef
  read_liberty $::env(HANDOFF_LIB)
  read_verilog $::env(HANDOFF_TOP)
  link_design handoff_top

  # compare the abstract's pins with the model's
  set master [[ord::get_db] findMaster hawea_rsp]
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    lappend lef_pins [$mterm getName]
  }
  set lib_pins {}
  foreach port [get_lib_pins */hawea_rsp/*] {
    if {![$port is_bus]} {
      lappend lib_pins [get_name $port]
    }
  }
  puts "handoff ports: [llength $lef_pins] pins in the abstract, [llength $lib_pins] in the model"
  if {[lsort $lef_pins] ne [lsort $lib_pins]} {
    error "handoff ports: the abstract's and the model's pins differ"
  }
}
read_sdc $::env(HANDOFF_SDC)
if {$side eq "top"} {
  # The model's arcs already carry the block's derates.
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells */hawea_rsp]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells */hawea_rsp]
}

# report each port's worst slack
proc slack {port side} {
  set value [get_property $port slack_$side]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return none
  }
  return [format %.4f $value]
}
set channel [open $::env(HANDOFF_REPORT) w]
set names {}
foreach port [get_ports *] {
  lappend names [get_full_name $port]
}
foreach name [lsort -dictionary $names] {
  set port [get_ports $name]
  # A port held by case analysis has no timing, whatever slack it shows.
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    puts $channel "port $name [get_property $port direction] setup none hold none"
    continue
  }
  puts $channel "port $name [get_property $port direction] setup [slack $port max] hold [slack $port min]"
}
close $channel
puts "handoff ports: done"
