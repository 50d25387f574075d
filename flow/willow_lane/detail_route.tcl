source flow/willow_lane/load.tcl
lane_open_routed global_route

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $lane_build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

lane_save detail_route
