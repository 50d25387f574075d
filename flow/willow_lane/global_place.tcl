source flow/willow_lane/load.tcl
lane_open scan_swap

# PORT BUFFERS
# Every switching port gets its own buffer next to the pin.
buffer_ports
lane_connect_supplies

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

lane_save global_place
