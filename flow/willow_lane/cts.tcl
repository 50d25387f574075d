source flow/willow_lane/load.tcl
lane_open detail_place

set block [ord::get_db_block]

# SRAM CLOCK PINS
set sram_pins [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend sram_pins [$inst findITerm rclk] [$inst findITerm wclk]
  }
}
set sram_net [[lindex $sram_pins 0] getNet]

# TREE
# The tree builder would balance the SRAM pins on a macro tree and delay
# every register branch to match it. The SRAM pins are left out of the
# register tree and get a small tree of their own behind their gate.
foreach iterm $sram_pins {
  $iterm disconnect
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable -repair_clock_nets

# SRAM TREE
# Each SRAM's two clock pins load about 50 fF, so every SRAM gets a buffer
# next to its pins, fed from a buffer in front of its column. A trunk buffer
# beside the gate drives both column buffers, because the gate is an ICGx1
# that placement may put far from the columns: in lane run 44 it stood 44 um
# away, its 25 fF output net gave 394 ps of slew, and the SRAMs came 117 ps
# after the register mean at global route.
set db [ord::get_db]
set buffer_master [$db findMaster $::env(CTS_ROOT_BUFFER)]

proc sram_clock_buffer {name x y in_net} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  set out_net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $out_net setSigType CLOCK
  [$buffer findITerm Y] connect $out_net
  return $out_net
}

set gate [[lindex [$sram_net getITerms] 0] getInst]
foreach iterm [$sram_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
lassign [$gate getLocation] gate_x gate_y
set trunk_net [sram_clock_buffer sram_clock_trunk $gate_x $gate_y $sram_net]

set columns [dict create]
foreach {read_pin write_pin} $sram_pins {
  lassign [$read_pin getAvgXY] found read_x read_y
  lassign [$write_pin getAvgXY] found write_x write_y
  set column [lindex [[$read_pin getInst] getLocation] 0]
  dict lappend columns $column [list $read_pin $write_pin [expr {max($read_x, $write_x)}] [expr {($read_y + $write_y) / 2}]]
}

set index 0
foreach {column members} $columns {
  set ys [lmap member $members {lindex $member 3}]
  set column_x [expr {[tcl::mathfunc::max {*}[lmap member $members {lindex $member 2}]] + 4000}]
  set column_net [sram_clock_buffer sram_clock_column_$index $column_x [lindex $ys 1] $trunk_net]
  foreach member $members {
    lassign $member read_pin write_pin x y
    set leaf_net [sram_clock_buffer sram_clock_leaf_[[$read_pin getInst] getId] [expr {$x + 1500}] $y $column_net]
    $read_pin connect $leaf_net
    $write_pin connect $leaf_net
  }
  incr index
}

# BUFFERS ON THE STRAPS
# A clock buffer draws the most current of any cell, and the 18 nm followpin
# rails between it and the next strap pair gave the lane's worst supply drop
# (4.1 mV beside the inner SRAM column's leaves in lane run 16). Every clock
# buffer more than 0.8 um from its nearest VDD strap moves to stand under the
# nearest strap pair whose rows reach it; cts_repair legalizes.
set straps [list]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        lappend straps [list $net_name [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}
proc strap_pair_centers {y} {
  set vdd [list]
  foreach strap $::straps {
    lassign $strap net x y0 y1
    if {$net eq "VDD" && $y >= $y0 && $y <= $y1} {
      lappend vdd $x
    }
  }
  return [lsort -integer $vdd]
}
set core [$block getCoreArea]
set rows [$block getRows]
proc row_reaches {x y width} {
  foreach row $::rows {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
      return 1
    }
  }
  return 0
}
set strap_pitch_half 2700
set snapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf* $name] && ![string match sram_clock_* $name]} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set center [expr {$x + $width / 2}]
  set best ""
  foreach strap_x [strap_pair_centers $y] {
    # The pair's VDD strap is first and its VSS strap 192 nm east of it.
    set target [expr {$strap_x + 96 - $width / 2}]
    if {abs($strap_x - $center) <= 800} {
      set best ""
      break
    }
    if {[row_reaches $target $y $width] && ($best eq "" || abs($target - $x) < abs($best - $x))} {
      set best $target
    }
  }
  if {$best ne "" && abs($best - $x) <= 2 * $strap_pitch_half} {
    $inst setLocation $best $y
    incr snapped
  }
}
puts "clock buffers moved under a strap pair: $snapped"

# SRAM BRANCH
# The gate's clock input is moved to the ungated tree net whose arrival puts
# the SRAM pins about 40 ps ahead of the mean register arrival, which keeps
# the SRAM inputs' 50 ps hold out of the hold buffers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

proc rise_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set sram_gate [[lindex [$sram_net getITerms] 0] getInst]
foreach iterm [$sram_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set sram_gate [$iterm getInst]
  }
}
set gate_clock [$sram_gate findITerm CLK]
set first_sram [lindex $sram_pins 0]
set sram_arrival [rise_arrival [[$first_sram getInst] getName]/[[$first_sram getMTerm] getName]]
set gate_arrival [rise_arrival [$sram_gate getName]/CLK]
set target [expr {$gate_arrival - ($sram_arrival - ([mean_clock_arrival clk] - $::env(SRAM_CLOCK_LEAD)))}]

# Candidates are the nets of the ungated tree, from the clk port through
# the tree's buffers only, and the latest one not after the target wins, so
# that the SRAMs lead by at least the planned time.
set best [[$block findBTerm clk] getNet]
set best_error [expr {abs($target)}]
set pending [list $best]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set out [$inst findITerm Y]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && [$out getNet] ne "NULL"} {
      lappend pending [$out getNet]
      set error [expr {$target - [rise_arrival [$inst getName]/Y]}]
      if {$error >= 0 && $error < $best_error} {
        set best [$out getNet]
        set best_error $error
      }
    }
  }
}
$gate_clock disconnect
$gate_clock connect $best
puts [format "SRAM clock gate: pins at %.1f ps, gate at %.1f ps, target %.1f ps, moved to %s, %.1f ps off" \
  $sram_arrival $gate_arrival $target [$best getName] $best_error]

# ARRIVALS
# Port budgets count from the mean register arrival once the tree exists.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk]
set report [open $lane_build/reports/cts_arrivals.txt w]
puts $report [format "mean register arrival  %.1f ps" $register_mean]
foreach iterm $sram_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  puts $report [format "%-50s %.1f ps, %.1f ps ahead" [get_full_name $pin] $arrival [expr {$register_mean - $arrival}]]
}
close $report
report_clock_skew
report_worst_slack -max
report_worst_slack -min

lane_save cts
