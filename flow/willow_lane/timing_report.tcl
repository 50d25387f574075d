source flow/willow_lane/load.tcl

set mode $::env(LANE_MODE)
lane_read_libs
read_db $lane_build/detail_place.odb
read_sdc constraints/willow_lane/$mode.sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set report $lane_build/reports/timing_$mode.txt
puts "timing at the slow corner, mode $mode, ideal clocks"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_wns -digits 1

# CELLS
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set summary [open $lane_build/reports/cells.txt w]
  puts $summary [format "cells            %d" $cells]
  puts $summary [format "slvt_cells       %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
  puts $summary [format "cell_area_um2    %.1f" $area]
  puts $summary [format "utilization_pct  %.1f" [expr {100 * ($area + $macro_area) / $core_area}]]
  close $summary

  # CONGESTION
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -verbose -congestion_report_file $lane_build/reports/congestion.rpt
}
