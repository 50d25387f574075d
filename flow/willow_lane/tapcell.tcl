source flow/willow_lane/load.tcl
lane_open pin_place

# Taps every 25 um in each row leave every cell well inside the kit's 30 um
# tap distance. The rows are cut back by the halo around each SRAM.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

lane_save tapcell
