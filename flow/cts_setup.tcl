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
