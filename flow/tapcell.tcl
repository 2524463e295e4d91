set tap $::env(TAP_CELL_NAME)

# rows end 2 um short of each SRAM, so no cell sits in its halo
tapcell \
  -distance 25 \
  -tapcell_master $tap \
  -endcap_master $tap \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
