source flow/willow_lane/load.tcl

lane_read_libs
lane_read_lefs
read_verilog $lane_build/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# SYNTHESIZED AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# CORE AND DIE
set site_width 0.054
set row_height 0.270
set margin 1.08
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {$core_area / $core_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# REPORT
set report [open $lane_build/reports/floorplan.txt w]
puts $report [format "cells            %d" $cell_count]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "macro_area_um2   %.1f" $macro_area]
puts $report [format "core_um          %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um           %.3f x %.3f" $die_width $die_height]
puts $report [format "utilization_pct  %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

lane_save floorplan
