# Hawea-RSP constraints

# mode and kit
# Sign-off sets SDC_MODE to func or shift. The flow leaves it unset, times the
# functional clocks with test_mode and scan_en free, and so repairs the scan
# paths too.
set mode flow
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {flow func shift}} {
  error "SDC_MODE is $mode, and must be func or shift"
}

if {[llength [get_lib_cells -quiet */sg13g2_buf_2]]} {
  set kit ihp
  set port_driver sg13g2_buf_2
} else {
  set kit sky130
  set port_driver sky130_fd_sc_hd__buf_2
}

# clk_core period
# CORE_PERIOD_NS shortens it only for the IHP setup check's trial, which must fail.
set core_period 13.3333
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
}

# clocks
if {$mode eq "shift"} {
  # One 40 ns tester clock drives both clock ports while shifting, so the
  # two clocks share one waveform and are timed together.
  create_clock -name clk_core -period 40.0 [get_ports clk_core]
  create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
} else {
  create_clock -name clk_core -period $core_period [get_ports clk_core]
  create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
}
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test inputs
if {$mode eq "func"} {
  # Functional operation ties test_mode and scan_en low.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "shift"} {
  # Shifting holds test_mode and scan_en high.
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# interfaces
set mover_inputs [get_ports {in_valid in_gate in_last in_data[*] out_ready}]
set mover_outputs [get_ports {in_ready out_valid out_data[*]}]
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# port drivers and loads
set_driving_cell -lib_cell $port_driver [all_inputs]
set_load 0.020 [all_outputs]

# slew limit
if {$kit eq "sky130"} {
  # The SRAMs' address and mask inputs are held to this limit in place of
  # their own 0.04 ns, which no cell meets at the slow corner. It equals the
  # cells' own limit.
  set_max_transition 1.5 [current_design]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
if {$kit eq "sky130"} {
  # The sky130 SRAMs have only a typical view, so they get twice the derate.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
}

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# data mover
set_input_delay {*}$core -max 5.3 $mover_inputs
set_input_delay {*}$core -min 0.0 $mover_inputs
set_output_delay {*}$core -max 5.3 $mover_outputs
set_output_delay {*}$core -min 0.0 $mover_outputs

# register port
set_input_delay {*}$cfg -max 18.0 $register_inputs
set_input_delay {*}$cfg -min 0.0 $register_inputs
set_output_delay {*}$cfg -max 18.0 $register_outputs
set_output_delay {*}$cfg -min 0.0 $register_outputs

# scan ports
# While shifting, the tester has 18 ns of its 40 ns period, the register
# port's budget. The flow times the scan paths at the functional period, so
# there the tester's share (45%) is scaled to a clk_core period.
set core_scan_budget [expr {0.45 * $core_period}]
if {$mode eq "flow"} {
  set scan_budget $core_scan_budget
} else {
  set scan_budget 18.0
}
# In the flow the tester's clock is clk_core, whose flops are nearly all of
# the chains. scan_en and test_mode are static in each mode, so the flow
# gives them no input delay and their trees, which reach every scan flop,
# clock gate and reset bypass, get the whole period, as in shift, where they
# have 22 ns of the tester's 40.
if {$mode eq "flow"} {
  set static_inputs [get_ports {scan_en test_mode}]
  set scan_inputs [get_ports {scan_in[*]}]
  set_input_delay {*}$core 0.0 $static_inputs
  set_input_delay {*}$core -max $scan_budget $scan_inputs
  set_input_delay {*}$core -min 0.0 $scan_inputs
} else {
  # Each scan input is timed against the clock of its chain's first flop,
  # so that its path to that flop has one clock: the tester's edge reaches
  # those flops through their own tree. The stitching puts the 83 clk_cfg
  # flops at the head of chain 0 (scan_in[0]); chains 1 to 7 hold clk_core
  # flops only.
  set cfg_scan_inputs [get_ports {scan_en scan_in[0]}]
  set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set_input_delay {*}$cfg -max $scan_budget $cfg_scan_inputs
  set_input_delay {*}$cfg -min 0.0 $cfg_scan_inputs
  set_input_delay {*}$core -max $scan_budget $core_scan_inputs
  set_input_delay {*}$core -min 0.0 $core_scan_inputs
}
if {$mode eq "func" && $kit eq "sky130"} {
  # In func, scan_en is held low, so every scan flop loads its D pin, and
  # scan_in[1] to scan_in[7] reach only the SCD pins of their chains' first
  # flops: no value that they carry is ever captured. They keep the
  # tester's 18 ns, which exceeds a clk_core period, so setup is checked one
  # period later and hold at the usual edge. The testbench drives a random
  # byte on scan_in in every cycle of its func runs, on the RTL and in the
  # gate-level simulation of the final netlist, and every record matches
  # the reference model. The IHP netlist has no chains, so its scan inputs
  # reach nothing.
  set_multicycle_path -setup 2 -from $core_scan_inputs
  set_multicycle_path -hold 1 -from $core_scan_inputs
}
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs
if {$mode eq "flow"} {
  # The clk_cfg flops use the scan inputs and test_mode only while shifting,
  # when one tester clock drives both clock ports. The shift mode times those
  # paths, and in the flow the two clocks have no common period to time
  # them by.
  set_false_path -from [concat $scan_inputs $static_inputs] -to [get_clocks clk_cfg]
}
if {$mode eq "shift" && $kit eq "sky130"} {
  # While shifting, scan_en holds every scan flop's SCE pin high, so each
  # flop loads its SCD pin and no D pin captures. The D pins of the clk_core
  # scan flops therefore have no hold relation to clk_cfg in this mode; the
  # scan path that crosses from clk_cfg (chain 0, through its lockup latch)
  # ends on an SCD pin and keeps its check, and setup stays timed. The scan
  # shift simulation of the final netlist holds scan_en high and compares
  # every bit that leaves every chain, so a flop that took its D pin would
  # fail it. The IHP netlist has no scan flops.
  set core_scan_d {}
  foreach cell [all_registers -clock clk_core -edge_triggered -cells] {
    if {[string match "*__sdf*" [get_property $cell ref_name]]} {
      lappend core_scan_d [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  set_false_path -hold -from [get_clocks clk_cfg] -to $core_scan_d
}

# asynchronous inputs
# Crossings and reset pins are bounded by this delay, less than one clk_core
# period after uncertainty, so that they settle within a cycle of the clock
# that receives them. The reset trees reach about 3,500 flops and take
# about 10 ns at the slow corner.
set crossing_bound 12.0
set reset_pins [get_ports {rst_core_n rst_cfg_n}]

# A zero input delay on each reset only anchors its bound, so that the flow
# times and repairs the reset paths as sign-off does.
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$cfg 0.0 [get_ports rst_cfg_n]

# The resets assert asynchronously and reach reset synchronizers, and in test
# mode the flops directly, so they need a bound but no clock period.
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_pins
# A reset pin has no hold relation to either clock.
set_false_path -hold -from $reset_pins

# register port crossing
# While shifting, both clocks come from the tester and every path is timed.
if {$mode ne "shift"} {
  set port_to_core [get_cells {u_cfg/request* u_cfg/access_we* u_cfg/access_addr* u_cfg/access_wdata*}]
  set core_to_port [get_cells {u_cfg/core_ack* u_cfg/core_rdata*}]

  # The request flag enters a two-flop synchronizer on clk_core, and the core
  # copies the held access fields only after that synchronizer has passed the
  # request, so these paths need a bound but no clk_core period.
  set_max_delay -ignore_clock_latency $crossing_bound -from $port_to_core -to [get_clocks clk_core]
  # The synchronizer takes the request flag at any phase, and the held fields
  # never change while the core copies them.
  set_false_path -hold -from $port_to_core -to [get_clocks clk_core]

  # The acknowledge flag enters a two-flop synchronizer on clk_cfg, and
  # cfg_rdata loads the held read data only after that synchronizer has
  # passed the acknowledge, so these paths need a bound but no clk_cfg period.
  set_max_delay -ignore_clock_latency $crossing_bound -from $core_to_port -to [get_clocks clk_cfg]
  # The synchronizer takes the acknowledge flag at any phase, and the held
  # read data never changes while clk_cfg loads it.
  set_false_path -hold -from $core_to_port -to [get_clocks clk_cfg]
}
