source flow/willow_lane/load.tcl
lane_open_routed cts
estimate_parasitics -placement
lane_report tree

# REPAIR
# Hold keeps a margin for the few ps that flat timing at the top reads
# worse than the lane alone.
# The slew margin covers the routed wires' excess over the estimate: lane run
# 16 ended with 31 pins at 0.340 ns against 0.32 ns after global-route repair.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
lane_connect_supplies

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
lane_report repaired
lane_save cts_repair
