# Well taps and end caps
# Taps stand 25 um apart in a checkerboard, so every cell is well within the kit's 30 um of a
# tap along both wells, including the short rows in the macro channels.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
