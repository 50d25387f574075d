source flow/willow_top/load.tcl

# ROUTE
# Top signals route on M2 to M7, and M8 and M9 carry only supply.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
pin_access
# The lanes' scan_out nets cross the die to the north edge, and on top run
# 17's placement each took about 45 ps for every 60 um through its
# repeaters; the router assigns the layers of such long nets by their
# resistance, so that they take the upper layers, which the top leaves
# nearly empty (7.9% of M2 to M7 used in top run 16).
global_route -verbose -resistance_aware -congestion_report_file build/willow_top/reports/global_route_congestion.rpt
estimate_parasitics -global_routing

# REPAIR
# The slew margin covers the routed wires' excess over the estimate: top
# run 15 ended with 29 repeater inputs on the lanes' scan_out wires at up to
# 0.444 ns against 0.32 ns. Top run 16 still left 6 repeater inputs at up to
# 0.575 ns, each behind one 250 to 350 um wire on a south lane's scan_out net
# that repair had not split, and those nets missed setup by up to 87 ps.
# Repair keeps the 180 um wire limit of placement (top run 18's trial took
# the sum gate's enable from -160.1 to -53.1 ps against 100 um), and setup
# repair keeps the repeaters that it places, since taking one out can leave
# such a wire again.
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 180
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal -verbose
# Hold repair stopped with RSZ-3009 on the 1.08 ns tree of top run 13, so
# it stays capped and in a catch, and the flow goes on with what is left,
# which the reports list. The cap is 12% of the instances, since the tap
# inputs alone can take two buffers each.
repair_hold 10 12
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/willow_top/reports/global_route_repair_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
foreach sta_corner {slow fast} {
  foreach side {max min} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $side -corner $sta_corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "%s %s %s worst slack %.1f ps" {global route} $sta_corner [dict get {max setup min hold} $side] $worst]
  }
}
report_tns
write_db $::env(TOP_OUT)
