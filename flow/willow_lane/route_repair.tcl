source flow/willow_lane/load.tcl
lane_open_routed detail_route

# MARKED NETS
# The router can stop with a few markers at SRAM pins. The nets it names
# lose their wires and are routed again on their guides.
set block [ord::get_db_block]
set marked {}
set report [open $lane_build/reports/route_drc.rpt]
while {[gets $report line] >= 0} {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni $marked} {
      lappend marked $name
    }
  }
}
close $report
foreach name $marked {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "marked net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "rerouting [llength $marked] marked nets: $marked"

# The router takes every net again, keeping the guides.
if {[llength $marked]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $lane_build/reports/route_repair_drc.rpt -droute_end_iter 64 -verbose 1
}

lane_save route_repair
