# Hawea-RSP taps

# Cut the rows under each macro and its halo, then tap the rest.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(FP_HALO) -halo_width_y $::env(FP_HALO)
