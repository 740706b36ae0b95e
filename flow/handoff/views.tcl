# Liberty views of one corner

proc read_corner_views {kit corner} {
  if {$kit eq "ihp"} {
    set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    read_liberty $ref/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
    foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x8_c2_bm_bist} {
      read_liberty $ref/sg13g2_sram/lib/${macro}_${corner}.lib
    }
    return
  }
  set ref $::env(PDK_ROOT)/sky130A/libs.ref
  set name [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]
  read_liberty $ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$name.lib
  # The SRAMs ship a typical view only.
  foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_liberty $ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
  }
}

# The same views with the SDC's cell derates written into their delay
# tables (flow/handoff/derate_lib.py), late for max and early for min.
proc read_derated_views {corner dir} {
  set name [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]
  set libs [list sky130_fd_sc_hd__$name]
  foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    lappend libs ${macro}_TT_1p8V_25C
  }
  foreach lib $libs {
    read_liberty -max $dir/${lib}_late.lib
    read_liberty -min $dir/${lib}_early.lib
  }
}
