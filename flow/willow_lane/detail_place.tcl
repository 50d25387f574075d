source flow/willow_lane/load.tcl
lane_open scan_stitch

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
lane_connect_supplies

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

lane_save detail_place
write_def $lane_build/detail_place.def
