source flow/willow_top/load.tcl

# TREE
# The lanes' clock pins are sinks with the insertion delay of their views,
# and the nine spine gates of the shift phases are inner nodes of the tree.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# ARRIVALS
set ::clock_tree_built 1
read_sdc constraints/willow_top/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set report [open build/willow_top/reports/cts_arrivals.txt w]
set top_mean [mean_clock_arrival clk]
puts $report [format "mean top register arrival  %.1f ps" $top_mean]
for {set lane 0} {$lane < 8} {incr lane} {
  set pin [get_pins u_lane$lane/clk]
  puts $report [format "u_lane%d/clk  %.1f ps" $lane [get_property $pin arrival_max_rise]]
}
close $report
report_clock_skew
report_worst_slack -max
report_worst_slack -min

write_db $::env(TOP_OUT)
