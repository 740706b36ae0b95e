# Hawea-RSP setup before placement repair

# Limit the fanout, so that repair builds buffer trees for the scan enable,
# the resets and wide enables. Without a limit it strings the buffers of a
# large net in a chain (30 in a row on scan_en, 12 ns).
set_max_fanout 24 [current_design]

# Keep the delay cells for hold repair. Picked as fanout buffers they cost
# 1 to 1.6 ns a stage.
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}

# Buffer the SRAM inputs with far drivers
source $::env(FLOW_DIR)/sram_buffers.tcl
