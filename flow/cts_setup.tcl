# Hawea-RSP setup before the clock tree

source $::env(FLOW_DIR)/legalize_setup.tcl

# Drive each clock from a strong buffer beside its pin. Left to itself the
# tree builder puts the root at the middle of the sinks, and the port's
# driver then charges 2 mm of wire (3.5 ns of slew on clk_core).
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set core [$block getCoreArea]
foreach port {clk_core clk_cfg} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set root [odb::dbInst_create $block $root_master "${port}_root"]
  set tree [odb::dbNet_create $block "${port}_tree"]
  $tree setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $tree
  }
  [$root findITerm A] connect $net
  [$root findITerm X] connect $tree

  # just inside the core, level with the pin
  set pin [lindex [$bterm getBPins] 0]
  set y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$root_master getHeight])}]
  $root setLocation [expr {[$core xMin] + 2000}] $y
  $root setPlacementStatus PLACED
  utl::info FLW 950 "$port drives [llength [$tree getITerms]] pins through ${port}_root"
}
global_connect

# Move each clock gate among the registers that it clocks.
# Global placement leaves a gate beside its enable logic (u_filter/u_acc_gate
# stood 1,038 um from its 529 registers in run 27), and the gated tree then
# begins with a wire long enough to break the clock-pin slew limit. The
# enables of the gates had 2.9 ns of setup slack or more.
set gate_reach [expr {$::env(CLOCK_GATE_REACH_UM) * [$block getDbUnitsPerMicron]}]
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match *lclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sinks
    incr sum_x $x
    incr sum_y $y
  }
  if {$sinks == 0} {
    continue
  }
  set middle_x [expr {$sum_x / $sinks}]
  set middle_y [expr {$sum_y / $sinks}]
  lassign [$inst getLocation] x y
  if {abs($middle_x - $x) + abs($middle_y - $y) <= $gate_reach} {
    continue
  }

  # take the place of the register nearest the middle, which can lie over
  # a macro (run 29's first try put ring slot gates over bank 3)
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $middle_x) + abs($sink_y - $middle_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set target_x $sink_x
      set target_y $sink_y
    }
  }
  if {abs($target_x - $x) + abs($target_y - $y) > $gate_reach} {
    $inst setLocation $target_x $target_y
    incr gates_moved
  }
}
detailed_placement
utl::info FLW 946 "$gates_moved clock gates moved among their registers"

# Take the SRAM clock pins off the tree until it is built. The tree builder
# puts them on one macro tree with the 128 clock gates and balances that
# tree badly (8.2 ns to bank 0 at the slow corner). cts_macros.tcl hangs each
# pin on the nearest leaf of the register tree once the tree is built.
set ::cts_macro_clocks {}
foreach iterm [[$block findNet clk_core_tree] getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lappend ::cts_macro_clocks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
utl::info FLW 951 "[llength $::cts_macro_clocks] SRAM clock pins held off the tree"
