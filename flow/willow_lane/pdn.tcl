source flow/willow_lane/load.tcl
lane_open tapcell

lane_connect_supplies
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows, and M5 straps carry the supply to the top as the
# block's pins. A strap pair every 5.4 um crosses each 8.36 um wide SRAM at
# least once.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The SRAM supply pins are horizontal M4 stripes, joined to the M5 straps
# that pass over them.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

lane_save pdn
