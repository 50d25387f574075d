source flow/willow_top/load.tcl
source flow/willow_top/sizes.tcl

# Pins sit on M4 tracks on the west and east edges and on M5 tracks on the
# north edge.
proc on_track {value pitch offset} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc place_column {names x top pitch} {
  set y $top
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x [on_track $y 0.048 0.012]] \
      -pin_size {0.24 0.024} -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# RING AND RESETS
# West edge, north of row 0, in the order the ring enters and leaves.
set north_lane_top [expr {[lindex [dict get $lane_origin 0] 1] + $lane_height}]
set ring_names [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 0 7] \
  ring_out_valid [bus ring_out_data 0 7] rst_n]
place_column $ring_names 0 [expr {$die_height - 0.5}] 0.432

# CORE CLOCK
# West edge, in the channel between rows 1 and 2, the middle of the die. From
# the north end of the edge, the clock took 285 ps to reach the root of its
# tree in the spine (top run 14's first tree); from here its wire runs 85 um
# along the channel.
set channel_y [expr {([lindex [dict get $lane_origin 2] 1] + [lindex [dict get $lane_origin 4] 1] + $lane_height) / 2}]
place_column clk 0 $channel_y 0.432

# TAPS
# Subcarrier 2r takes the north half of row r and subcarrier 2r + 1 the
# south half, each from tap_valid down through its 96 data bits, so the
# capture strip follows subcarrier order from north to south.
for {set subcarrier 0} {$subcarrier < 8} {incr subcarrier} {
  set row_top [expr {[lindex [dict get $lane_origin [expr {$subcarrier & ~1}]] 1] + $lane_height}]
  set half [expr {$lane_height / 2}]
  set top [expr {$row_top - ($subcarrier % 2) * $half - 0.5}]
  set names [concat "tap_valid\[$subcarrier\]" [bus tap_data [expr {96 * $subcarrier}] [expr {96 * $subcarrier + 95}]]]
  place_column $names 0 $top [expr {($half - 1.0) / 97}]
}

# DECISION PORT
# East edge, centred on the die.
set dec_names [concat dec_valid dec_ready [bus dec_offset 0 8] [bus dec_rotation 0 15] \
  [bus dec_swap 0 7] [bus dec_tap_zero 0 7]]
place_column $dec_names $die_width [expr {$die_height / 2 + 0.48 * [llength $dec_names] / 2}] 0.48

# TEST PORTS
# North edge, centred on the spine: the mode pins, the phase, then each
# level's chain heads and tails.
set test_names [concat test_mode scan_en scan_fill [bus scan_phase 0 1]]
for {set level 0} {$level < 9} {incr level} {
  lappend test_names {*}[bus scan_in [expr {8 * $level}] [expr {8 * $level + 7}]]
  lappend test_names {*}[bus scan_out [expr {8 * $level}] [expr {8 * $level + 7}]]
}
set x [expr {$spine_x - 0.192 * [llength $test_names] / 2}]
foreach name $test_names {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.048 0.012] $die_height] \
    -pin_size {0.024 0.24} -force_to_die_boundary
  set x [expr {$x + 0.192}]
}

# Every pin must be placed, so a port added to the RTL stops here.
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "unplaced pins: $unplaced" }

write_db $::env(TOP_OUT)
