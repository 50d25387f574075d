source flow/willow_lane/load.tcl
lane_open_routed eco_hold

# FILL
filler_placement $::env(FILL_CELLS)
lane_connect_supplies
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
lane_save final
write_def $lane_build/final.def
write_verilog $lane_build/final.v

# PARASITICS
# The kit has one extraction rule set, so one SPEF serves every corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $lane_build/final.spef
read_spef $lane_build/final.spef
lane_report final
report_clock_skew
