# ECO on the routed lane: a buffer for each net whose pins come near the
# slew limit on the extracted wires, and the clock cells beyond the outer
# supply straps moved inside them; then the lane is routed again.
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
set lines [lsearch -all -inline -not [split [read $list] "\n"] {}]
close $list

# BUFFERS
# A buffer drives the net's pins that came near the limit (all of its loads
# if the driver's own pin did), placed halfway from the driver to their
# centre. A weak driver with its loads nearby then gets a buffer among them,
# and a long wire is cut in two: in lane run 22 a buffer at the driver of
# net803 left its far load, place801, 100 um away at 0.326 ns.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set count 0
foreach line $lines {
  set fields [split $line " "]
  set name [lindex $fields 0]
  set marked [lrange $fields 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the database"
  }
  set driver [$net getFirstOutput]
  set driver_pin [sta::find_pin [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
  if {$driver_pin eq "NULL" || $driver_pin eq ""} {
    error "eco: driver [$driver getName] of $name is not in the timing graph"
  }
  set all_loads {}
  set near {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    lappend all_loads $pin
    if {[get_full_name $pin] in $marked} {
      lappend near $pin
    }
  }
  if {[get_full_name $driver_pin] in $marked || ![llength $near]} {
    set near $all_loads
  }
  set sx 0.0
  set sy 0.0
  foreach pin $near {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok px py
    set sx [expr {$sx + $px}]
    set sy [expr {$sy + $py}]
  }
  lassign [$driver getAvgXY] ok dx dy
  set bx [expr {($dx + $sx / [llength $near]) / 2.0 / $dbu}]
  set by [expr {($dy + $sy / [llength $near]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $near -location [list $bx $by] \
    -buffer_name eco_slew_buf_$count -net_name eco_slew_net_$count
  puts [format "eco: buffered %s (%d of %d loads) from %s at (%.2f, %.2f) um as eco_slew_buf_%d" \
    $name [llength $near] [llength $all_loads] [$driver getName] $bx $by $count]
  incr count
}
lane_connect_supplies

# SUPPLY EDGES
# A clock buffer switches every cycle and draws more current than any other
# standard cell (delaybuf_7_clk 15 uW at SS in lane run 22, against 1 uW or
# less for a data cell). Beyond the outermost M5 strap of either supply a
# cell is fed along the rails alone: in lane run 22 that buffer, 2 um inside
# the right edge and 3 um past the last VSS strap, made the VSS drop 0.437%
# against 0.4%. Each clock buffer or inverter whose centre lies more than
# 1 um past that strap (a cell astride it drew 0.5 to 0.9 mV) moves to the
# strap's inner side.
set reach [expr {1 * $dbu}]
set inner_left -1
set inner_right -1
foreach supply {VDD VSS} {
  set left -1
  set right -1
  foreach bterm [[$block findNet $supply] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        if {$left < 0 || [$box xMin] < $left} {
          set left [$box xMin]
        }
        if {[$box xMax] > $right} {
          set right [$box xMax]
        }
      }
    }
  }
  if {$left < 0} {
    error "eco: $supply has no M5 pin shape"
  }
  set inner_left [expr {max($inner_left, $left)}]
  set inner_right [expr {$inner_right < 0 ? $right : min($inner_right, $right)}]
}
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$centre > $inner_right + $reach} {
    set x [expr {$inner_right - [$master getWidth]}]
  } elseif {$centre < $inner_left - $reach} {
    set x $inner_left
  } else {
    continue
  }
  puts [format "eco: clock cell %s moved from %.3f to %.3f um" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double($x) / $dbu}]]
  $inst setLocation $x $y
  dict unset before [$inst getName]
  incr moved
}
puts "eco: $moved clock cells moved inside the straps ([expr {double($inner_left) / $dbu}] to [expr {double($inner_right) / $dbu}] um)"

# Only the new buffers and the moved clock cells are legalized, each with a
# free site on both sides, so that no other cell moves.
set changed [expr {$count + $moved}]
set free {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend free [$inst getName]
  }
}
if {[llength $free]} {
  set_placement_padding -instances [get_cells $free] -left 1 -right 1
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
if {$changed} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend reroute [$net getName]
    }
  }
}
puts "eco: routing [llength $reroute] nets again"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[llength $reroute]} {
  detailed_route -output_drc $lane_build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# MARKERS
# The second routing can end with a marker or two at an SRAM pin (lane run
# 22: one M4 short at u_bank.g_sram[0]). As after the first routing, the
# nets that a marker names lose their wires and are routed again, up to
# three times; a marker that stays is left to sign-off's routing check.
proc eco_marked {report} {
  set marked {}
  if {![file exists $report]} {
    return $marked
  }
  set in [open $report]
  while {[gets $in line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $marked} {
        lappend marked $name
      }
    }
  }
  close $in
  return $marked
}
set report $lane_build/reports/eco_drc.rpt
for {set round 1} {[llength $reroute] && $round <= 3} {incr round} {
  set marked [eco_marked $report]
  if {![llength $marked]} {
    break
  }
  foreach name $marked {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: marked net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: marker round $round, routing [llength $marked] marked nets again: $marked"
  set report $lane_build/reports/eco_drc_$round.rpt
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}
puts "eco: [llength [eco_marked $report]] marked nets left"
lane_save eco

# RESULT
# The saved database keeps the router's patches; extraction comes after.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $lane_build/eco_after.spef
read_spef $lane_build/eco_after.spef
lane_report eco_after
