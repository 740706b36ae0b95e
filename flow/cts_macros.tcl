# Hawea-RSP SRAM clock pins on the built tree

# Collect the leaves of the register tree, which no gate follows.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_core_tree_regs [$inst getName]]} {
    lappend leaves $inst
  }
}

set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set index 0

# Hang each SRAM clock pin on the leaf nearest its own pin. The leaves are
# cut for the registers round the pin, so the pin is clocked with them.
foreach macro_clock $::cts_macro_clocks {
  lassign $macro_clock name pin
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$best eq "" || $distance < $nearest} {
      set best $leaf
      set nearest $distance
    }
  }
  set net [[$best findITerm X] getNet]
  $iterm connect $net
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 953 [format "%s/%s on %s, %.0f um from its driver" \
    $name $pin [$net getName] [expr {$nearest / double($dbu)}]]

  # Drive a far pin from its own buffer beside it. The write clocks face the
  # outer gaps, 700 um or more from any leaf, and the wire alone gave them
  # the worst clock-pin slew.
  if {$nearest > 150 * $dbu} {
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    set branch [odb::dbNet_create $block "sram_clock_$index"]
    $branch setSigType CLOCK
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    incr index
  }
}
global_connect
