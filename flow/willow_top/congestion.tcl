source flow/willow_top/load.tcl

# GLOBAL ROUTE
# Top signals route on M2 to M7, and M8 and M9 carry only supply.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose -allow_congestion -congestion_report_file $::env(TOP_CONGESTION)

# TIMING ON ROUTED WIRES
estimate_parasitics -global_routing
puts "mode $mode, corner $corner, global route, ideal clocks"
report_worst_slack -max
report_tns
report_checks -path_delay max -format end -group_path_count 6
