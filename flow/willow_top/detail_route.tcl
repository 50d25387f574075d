source flow/willow_top/load.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc build/willow_top/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $::env(TOP_OUT)
