source flow/willow_top/load.tcl

# CLOCK BALANCE ON THE GLOBAL ROUTES
# The tree stage balanced the groups on placement parasitics; here the same
# steps run again on the global routes (flow/willow_top/balance.tcl), at
# SS, and only add buffers where a group came out early. In top run 20 the
# registers of copies r10 and r11 stood 4 ps apart at the tree stage and
# 133 ps apart at global route. The stage is a session of its own: repair
# in the same session, after the buffers were added through the database,
# stopped with EST-0104 (inconsistent parasitics state).
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
pin_access
global_route -verbose -resistance_aware
estimate_parasitics -global_routing
source flow/willow_top/balance.tcl
set ::balance_corner slow
proc settle {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
balance_clock [read_lane_insertion]
global_route -end_incremental
check_placement -verbose
write_db $::env(TOP_OUT)
