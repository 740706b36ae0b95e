# Hawea-RSP setup before each legalization

# Keep a site free on each side of a tie cell, because conb_1 abutting
# o21ai_0 or and3_1 breaks the npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Put the buffers that repair has just added on the supply nets.
global_connect
