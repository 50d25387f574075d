source flow/willow_lane/load.tcl
lane_open_routed cts_repair

# ROUTE
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $lane_build/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
lane_report routed

# REPAIR
# The slew margin covers the routed wires' excess over the estimate: lane run
# 16 ended with 31 pins at 0.340 ns against 0.32 ns after global-route repair.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
lane_connect_supplies

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $lane_build/reports/global_route_repair_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
lane_report repaired
lane_save global_route
