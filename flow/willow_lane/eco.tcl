# ECO on the routed lane: a buffer at the driver of each net whose pins
# come near the slew limit on the extracted wires.
#
# Repair before routing sees estimated wires. Lane run 17 ended with one net
# (the AOI22x1 _29631_) whose routed wire took its three loads to 0.354 ns
# against the Liberty limit of 0.32 ns at SS, though repair had kept a 20%
# margin on the estimate.
source flow/willow_lane/load.tcl
lane_open_routed route_repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS
exec [info nameofexecutable] -exit -no_init -threads [ord::thread_count] flow/willow_lane/eco_nets.tcl \
  > $lane_build/logs/eco_nets.log 2>@ stderr
set list [open $lane_build/reports/eco_nets.txt]
set nets [lsearch -all -inline -not [split [read $list] "\n"] {}]
close $list

# BUFFERS
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set count 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the database"
  }
  set driver [$net getFirstOutput]
  set driver_inst [$driver getInst]
  lassign [$driver_inst getLocation] x y
  set loads [expr {[llength [$net getITerms]] - 1}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets $name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_slew_buf_$count -net_name eco_slew_net_$count
  puts "eco: buffered $name ($loads loads) at [$driver getName] as eco_slew_buf_$count"
  incr count
}
lane_connect_supplies

# Only the new buffers are legalized, each with a free site on both sides,
# so that no other cell moves.
if {$count} {
  set_placement_padding -instances [get_cells eco_slew_buf_*] -left 1 -right 1
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $lane_build/reports/eco_congestion.rpt

# ROUTING
# A router run on the routed lane for the touched nets alone stopped with
# DRT-1231 in lane run 22 (no access point for the SE pin of
# u_fold.write_row[1], far from every change), so after any change every
# signal net loses its wires and the lane is routed again from the updated
# guides.
set reroute {}
if {$count} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend reroute [$net getName]
    }
  }
}
puts "eco: routing [llength $reroute] nets again"
if {[llength $reroute]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $lane_build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
lane_save eco

# RESULT
# The saved database keeps the router's patches; extraction comes after.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $lane_build/eco_after.spef
read_spef $lane_build/eco_after.spef
lane_report eco_after
