source flow/willow_lane/load.tcl
lane_open macro_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# GROUPS
# Every port sits on the east (spine) edge, in groups from the north. The
# core clock and reset sit between taps and results, so that the clock tree
# starts halfway along the lane.
set groups [list \
  [get_ports {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] seq_*}] \
  [get_ports {tap_valid tap_first tap_data[*]}] \
  [get_ports {clk rst_n}] \
  [get_ports {res_valid res_score[*] res_hyp[*]}] \
  [get_ports {test_mode scan_en scan_fill scan_in[*] scan_out[*]}]]

set grouped 0
foreach group $groups {
  incr grouped [llength $group]
}
if {$grouped != [llength [get_ports *]]} {
  error "[expr {[llength [get_ports *]] - $grouped}] ports belong to no pin group"
}

# POSITIONS
# Each group gets a share of the edge in proportion to its pins, with a 2 um
# gap between groups, and its pins are spread evenly over that share.
set edge_margin 2.0
set group_gap 2.0
set span [expr {$die_top - 2 * $edge_margin - ([llength $groups] - 1) * $group_gap}]
set pitch [expr {$span / $grouped}]
set y [expr {$die_top - $edge_margin}]
foreach group $groups {
  foreach port [lsort -dictionary [lmap port $group {get_name $port}]] {
    set y [expr {$y - $pitch}]
    place_pin -pin_name $port -layer $::env(PIN_LAYER) -location [list $die_right [expr {$y + $pitch / 2}]] \
      -pin_size {0.240 0.024} -force_to_die_boundary
  }
  set y [expr {$y - $group_gap}]
}

lane_save pin_place
