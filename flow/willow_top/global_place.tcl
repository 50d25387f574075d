source flow/willow_top/load.tcl
set block [ord::get_db_block]

# ROW GRID
set rows {}
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $rows]]

# Holds a register at a point, on the row and site nearest to it, until the
# rest is placed around it.
proc hold_register {inst x y} {
  global rows row_ys
  if {[$inst getPlacementStatus] eq "FIRM"} return
  set row_y [lindex $row_ys 0]
  foreach candidate $row_ys {
    if {abs($candidate - $y) < abs($row_y - $y)} { set row_y $candidate }
  }
  $inst setOrient [dict get $rows $row_y]
  $inst setLocation [expr {round($x / 54.0) * 54}] $row_y
  $inst setPlacementStatus FIRM
  lappend ::held $inst
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
  set box [[[$::block findBTerm $name] getBPins] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc db_inst {cell} {
  return [sta::sta_to_db_inst $cell]
}

# SYNTHESIS BUFFERS
# The buffer trees from synthesis know nothing of placement, so they are
# removed and rebuilt after it. The chain head buffers are kept.
set_dont_touch [get_cells *u_scan_head*]
remove_buffers

set held {}
set core [$block getCoreArea]
set margin 540

# TAP CAPTURE
# Each capture flop sits at its pin in the west strip, because the taps
# arrive with 578 ps of the cycle gone.
foreach port [get_ports {tap_valid[*] tap_data[*]}] {
  lassign [port_center [get_full_name $port]] x y
  foreach cell [get_cells -of_objects [get_fanout -from $port -flat -endpoints_only]] {
    hold_register [db_inst $cell] [expr {[$core xMin] + $margin}] $y
  }
}

# DECISION PORT
# The output registers sit at their pins in the east strip.
foreach port [get_ports {dec_valid dec_offset[*] dec_rotation[*] dec_swap[*] dec_tap_zero[*]}] {
  lassign [port_center [get_full_name $port]] x y
  foreach cell [get_fanin -to $port -flat -only_cells -startpoints_only] {
    set inst [db_inst $cell]
    hold_register $inst [expr {[$core xMax] - $margin - [[$inst getMaster] getWidth]}] $y
  }
}

# LANE EDGE
# The tap retiming flops and the result capture flops sit in the spine
# beside the lane pins they drive or take.
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_inst [$block findInst u_lane$lane]
  set lane_box [$lane_inst getBBox]
  foreach iterm [$lane_inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match tap_* $name] && ![string match res_* $name]} continue
    set pin [get_pins u_lane$lane/$name]
    # A result bit that feeds several registers (res_valid) has no single
    # capture flop to hold.
    if {[$iterm isInputSignal]} {
      set cells [get_fanin -to $pin -flat -only_cells -startpoints_only]
    } else {
      set cells [get_cells -of_objects [get_fanout -from $pin -flat -endpoints_only]]
      if {[llength $cells] > 1} continue
    }
    lassign [pin_center $iterm] x y
    foreach cell $cells {
      set inst [db_inst $cell]
      if {![[$inst getMaster] isSequential]} continue
      if {$lane % 2 == 0} {
        hold_register $inst [expr {[$lane_box xMax] + 2 * $margin}] $y
      } else {
        hold_register $inst [expr {[$lane_box xMin] - 2 * $margin - [[$inst getMaster] getWidth]}] $y
      }
    }
  }
}

# SEQUENCER
# The acquisition sequencer joins the status of all eight lanes and starts
# them together, so its registers sit in the middle of the spine.
source flow/willow_top/sizes.tcl
set middle_x [expr {round($spine_x * 1000)}]
set middle_y [expr {round($die_height * 500)}]
foreach cell [get_cells -filter "ref_name =~ SDFH*" u_acq_seq.*] {
  hold_register [db_inst $cell] $middle_x $middle_y
}
puts "held [llength $held] edge and sequencer registers"

# GLOBAL PLACEMENT
# The timing-driven placer's trial buffering stops on the scan enable net,
# which reaches every SE pin (RSZ-2008, wire step options empty), so that
# net is left to the repair after placement.
set scan_enable_net [get_nets -of_objects [get_pins u_lane0/scan_en]]
set_dont_touch $scan_enable_net
global_placement -density 0.6 -timing_driven
unset_dont_touch $scan_enable_net

foreach inst $held { $inst setPlacementStatus PLACED }

# PORT BUFFERS AND REPAIR
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
# The top's control and test nets run the height of the die into lane pins
# that state no slew limit, so long wires are broken up by length as well,
# at 180 um, the spacing that the resizer reports as delay-optimal
# (RSZ-0065). With 100 um, each scan_out net of the south lanes kept ten
# repeaters (about 520 ps) to the north edge in top run 17.
estimate_parasitics -placement
repair_design -max_wire_length 180

write_db $::env(TOP_OUT)
