# Placement check case: a damaged placed database
# Deliberate bad input for check_place: a bank off the manufacturing grid, a
# cell cut from VDD and an unclocked flop, whose input is an unconstrained
# endpoint. place_faults.sdc adds a constraint that matches nothing.
set block [ord::get_db_block]

# move a bank by one database unit
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {$x + 1}] $y
    $inst setPlacementStatus FIRM
    break
  }
}

# cut one cell from its supply
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VPWR] != "NULL"} {
    [$inst findITerm VPWR] disconnect
    break
  }
}

# add a flop without a clock
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] fault_flop]
[$flop findITerm D] connect [odb::dbNet_create $block fault_data]
[$flop findITerm CLK] connect [odb::dbNet_create $block fault_clock]
