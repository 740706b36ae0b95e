# Floorplan check case: a turned bank
# Deliberate bad input: bank 1 stands R0 in place of MX, so its read pins
# face channel B. check_floorplan must reject it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] == "sky130_sram_2kbyte_1rw1r_32x512_8"
      && [regexp {bank[^0-9/]*1([^0-9]|$)} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
