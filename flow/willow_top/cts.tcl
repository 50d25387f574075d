source flow/willow_top/load.tcl

set block [ord::get_db_block]

# CLOCK GATES
# The RTL's ICGx1 drives a lane pin with a 260 ps slew and the root of a
# tree across the spine in 60 to 120 ps, so every top gate is the x3 of the
# same cell.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
foreach gate [get_cells -filter "ref_name =~ ICGx1*" *] {
  [sta::sta_to_db_inst $gate] swapMaster $gate_master
}

# LANE GATES
# Each gate stands in the spine beside its lane's clock pin, so the lane's
# branch ends in a short wire.
for {set lane 0} {$lane < 8} {incr lane} {
  set gate [lindex [get_cells -filter "ref_name =~ ICG*" u_clock_control.g_lane_gate*$lane*.u_gate.u_cell] 0]
  set gate_inst [sta::sta_to_db_inst $gate]
  set lane_inst [$block findInst u_lane$lane]
  lassign [[$lane_inst findITerm clk] getAvgXY] found pin_x pin_y
  set lane_box [$lane_inst getBBox]
  set offset [expr {$pin_x > ([$lane_box xMin] + [$lane_box xMax]) / 2 ? 2700 : -2700 - [[$gate_inst getMaster] getWidth]}]
  $gate_inst setLocation [expr {$pin_x + $offset}] $pin_y
  $gate_inst setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# TREE
# The nine spine gates of the shift phases are inner nodes of the tree, and
# the lanes' clock pins are sinks with the insertion delay of their views.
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
