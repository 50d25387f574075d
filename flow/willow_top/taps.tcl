source flow/willow_top/load.tcl

# TAP CELLS
# Rows stop 1.08 um short of the lanes' sides to keep their edge pins
# reachable, and 0.54 um short of their ends.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

write_db $::env(TOP_OUT)
