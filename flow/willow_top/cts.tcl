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
# GATE CLONES
# One top gate and the sum gate behind it each clocked about 2,000 registers
# from one place, so each drove a tree along the whole spine, and the two
# trees in series made the clock 1.08 ns deep (top run 13). Their enables
# came from registers at the leaves, 500 to 800 ps after the gates, and the
# tap capture flops sat on a late branch. Each gate is now cloned once for
# every region that holds its registers: three columns (the west capture
# strip, the spine and the east output strip) by eight bands of 77 um. A
# clone stands at the middle of its registers, so the ungated tree reaches
# every region and each clone drives a short local tree. The sum gate's
# clone of a region takes its clock from the top gate's clone of the same
# region. The original cell keeps the region that it shares with the most
# registers. Clones take the original's enable and test enable.
set die [$block getDieArea]
proc gate_region {x y} {
  set column [expr {$x < [$::die dx] / 3 ? 0 : ($x < 2 * [$::die dx] / 3 ? 1 : 2)}]
  set band [expr {min(7, $y * 8 / [$::die dy])}]
  return [expr {$band * 3 + $column}]
}

# Splits the gate's sinks by region. in_nets maps a region to the clock net
# that the region's copy takes (the gate's own input where it is empty).
# A sink whose instance matches apart gets a copy of its own in its region.
# The sinks whose instances match a pattern in together, and stand within
# TOGETHER_REACH um of their median height, share one copy, whatever their
# column and band, in the region of their centre (together_region).
set ::together_reach 40
proc together_sinks {net together} {
  set matched [lmap iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    expr {[$iterm isInputSignal] && [lsearch -exact [lmap pattern $together {string match $pattern $name}] 1] >= 0 ? $iterm : [continue]}
  }]
  if {![llength $matched]} {
    return {}
  }
  set heights [lsort -real [lmap iterm $matched {lindex [$iterm getAvgXY] 2}]]
  set median [lindex $heights [expr {[llength $heights] / 2}]]
  return [lmap iterm $matched {expr {abs([lindex [$iterm getAvgXY] 2] - $median) <= $::together_reach * 1000 ? $iterm : [continue]}}]
}
proc together_region {net together} {
  set sinks [together_sinks $net $together]
  if {![llength $sinks]} {
    return ""
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [gate_region [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}
proc clone_gate {gate_inst in_nets {apart ""} {together {}}} {
  set block [ord::get_db_block]
  set out_net [[$gate_inst findITerm GCLK] getNet]
  set groups [dict create]
  set shared [together_sinks $out_net $together]
  set shared_region [together_region $out_net $together]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set region [gate_region $x $y]
    if {$iterm in $shared} {
      set region ${shared_region}_together
    } elseif {$apart ne "" && [string match $apart [[$iterm getInst] getName]]} {
      append region _apart
    }
    dict lappend groups $region $iterm
  }
  set keep_region ""
  dict for {region sinks} $groups {
    if {[string match *_apart $region] || [string match *_together $region]} continue
    if {$keep_region eq "" || [llength $sinks] > [llength [dict get $groups $keep_region]]} {
      set keep_region $region
    }
  }
  set clock_net [[$gate_inst findITerm CLK] getNet]
  set copies [dict create]
  dict for {region sinks} $groups {
    if {$region eq $keep_region} {
      set copy $gate_inst
      set net $out_net
    } else {
      set copy [odb::dbInst_create $block [$gate_inst getMaster] "[$gate_inst getName]_r$region"]
      foreach pin {ENA SE} {
        set pin_net [[$gate_inst findITerm $pin] getNet]
        if {$pin_net ne "NULL"} {
          [$copy findITerm $pin] connect $pin_net
        }
      }
      set net [odb::dbNet_create $block "[$out_net getName]_r$region"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set in_region [lindex [split $region _] 0]
    [$copy findITerm CLK] disconnect
    [$copy findITerm CLK] connect [expr {[dict exists $in_nets $in_region] ? [dict get $in_nets $in_region] : $clock_net}]
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $copy setPlacementStatus PLACED
    dict set copies $region $net
    puts [format "%-45s region %-8s %4d sinks" [$copy getName] $region [llength $sinks]]
  }
  return $copies
}

set top_gate [$block findInst u_clock_control.u_top_gate.u_cell]
set sum_gate [$block findInst u_sum_gate.u_cell]
# SELECT ON ONE COPY
# The best-offset select's registers stand in the spine from 90 to 161 um
# across, on both sides of the column line at 120 um, and most of them from
# 280 to 330 um high, across the line between bands 3 and 4 at 307.8 um; the
# sum outputs that feed it stand along the spine beside it. Their registers
# fell to several sum gate copies. In top run 25 the
# path from u_best_select.node_score[0][69] (copy of region 10) to
# node_hyp[1][18] (region 11) missed setup by 14.7 ps at sign-off with 755
# ps of data, since the capturing copy's registers came out 117 ps before
# the launching one's: 38 ps apart on the routed wires, the rest the 5%
# derates on the 400 ps of tree that the two did not share. Top run 26 (same
# flow) missed by 52.8 ps on 89 such endpoints. Those of these registers
# within 40 um of their median height now share one sum gate copy, placed at
# their centre, so that their paths share the tree down to that copy's own
# leaves; in top runs 23 and 24 the same registers, held in one region by
# placement, shared their clock in the same way (80.2 ps of reconvergence
# credit). The select's leaf hyp registers and the sum outputs further along
# the spine keep their regions' copies: with all 406 registers, spread over
# 430 um of the spine, on one copy (trial 28a), that copy's tree came out
# 720 ps deep where the others' stood at 400 to 540 ps.
set select_registers {u_best_select.* u_lane_sum.out_*}
# The sum gate's own region decides where the top gate's copy feeds it; its
# sinks are split first, so every sum region gets a top copy to take from.
set sum_regions [dict create]
foreach iterm [[[$sum_gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    dict set sum_regions [gate_region $x $y] 1
  }
}
set select_region [together_region [[$sum_gate findITerm GCLK] getNet] $select_registers]
if {$select_region eq ""} {
  error "no register of $select_registers behind the sum gate"
}
dict set sum_regions $select_region 1
# DECISION PORT ON ONE COPY
# The decision port's 43 registers sit on the east edge across the line
# between bands 3 and 4, and stood 41.4 ps (top run 30) and 48.4 ps (run 31)
# after the mean clock arrival at SS, where the port rule allows 44.45 ps:
# the tap capture and sum capture flops, clocked ahead, pull the mean down.
# They now share one copy of the top gate, which the balance clocks
# PORT_LEAD ps ahead of the other copies.
set top_copies [clone_gate $top_gate [dict create] "" {u_dec_port.*}]
# A sum region without top registers has no top copy: its sum copy takes
# the top gate's copy of the nearest region in the same column.
set sum_inputs [dict create]
foreach region [dict keys $sum_regions] {
  set best ""
  dict for {top_region net} $top_copies {
    if {![string is integer $top_region]} continue
    set distance [expr {abs($top_region / 3 - $region / 3) + ($top_region % 3 != $region % 3 ? 100 : 0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  dict set sum_inputs $region [lindex $best 1]
}
# The lane_sum capture registers take the lanes' results, which leave the
# lanes late, and missed hold at FF by up to 41 ps (1,611 of top run 19's
# 4,088 hold buffers were theirs). They get copies of their own, clocked
# CAPTURE_LEAD ps ahead; their setup from the lanes had over 600 ps.
clone_gate $sum_gate $sum_inputs u_lane_sum.capture_* $select_registers

# SUM GATE ENABLE
# Each sum gate copy takes its enable from a copy of the enable register
# beside it, clocked with the copy's own input. The register drives ENA
# through an inverter, since the flop has only QN.
set enable_net [[$sum_gate findITerm ENA] getNet]
set enable_inverter [[$enable_net getFirstOutput] getInst]
set enable_flop [[[[$enable_inverter findITerm A] getNet] getFirstOutput] getInst]
if {![string match DFF* [[$enable_flop getMaster] getName]]} {
  error "the sum gate's enable comes from [$enable_flop getName], not a register"
}
foreach copy [$block getInsts] {
  if {![string match u_sum_gate.u_cell_r* [$copy getName]]} continue
  set suffix [string range [$copy getName] [string length u_sum_gate.u_cell] end]
  set flop [odb::dbInst_create $block [$enable_flop getMaster] sum_gate_enable$suffix]
  set inverter [odb::dbInst_create $block [$enable_inverter getMaster] sum_gate_enable_inverter$suffix]
  [$flop findITerm D] connect [[$enable_flop findITerm D] getNet]
  [$flop findITerm CLK] connect [[$copy findITerm CLK] getNet]
  set flop_net [odb::dbNet_create $block sum_gate_enable_qn$suffix]
  [$flop findITerm QN] connect $flop_net
  [$inverter findITerm A] connect $flop_net
  set copy_enable [odb::dbNet_create $block sum_gate_enable_ena$suffix]
  [$inverter findITerm Y] connect $copy_enable
  [$copy findITerm ENA] disconnect
  [$copy findITerm ENA] connect $copy_enable
  foreach inst [list $flop $inverter] {
    $inst setLocation {*}[$copy getLocation]
    $inst setPlacementStatus PLACED
  }
}
global_connect

# TIE CELLS
# The spine gates and their copies take SE from one tie cell, whose net
# crossed the die and left 0.40 ns of slew at the south lane gates (top run
# 13). Each load gets a tie cell of its own beside it.
set tie [[[$top_gate findITerm SE] getNet] getFirstOutput]
set tie_master [[[$tie getInst] getMaster] getName]
set tie_lib [get_name [get_property [lindex [get_lib_cells */$tie_master] 0] library]]
repair_tie_fanout -separation 1 $tie_lib/$tie_master/[[$tie getMTerm] getName]

detailed_placement

# TRUNK AND SPINE
# The clk port sits on the west edge at the height of the channel between
# rows 1 and 2, and the lane pins are spaced evenly about that height, so
# the trunk runs east along the channel to the spine centre. There it splits
# into the lanes' spine tree, which reaches the eight lane gates through the
# same number of buffers and the same wire length, and the top's root. The
# top's registers sit a lane's inner insertion later than the lane gates,
# and that difference is made by one chain at the centre, where every path
# between top registers shares it. The stock builder only builds the tree
# under each gate copy and the free registers' tree.
source flow/willow_top/balance.tcl
set ::balance_corner ""

set clk_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2000.0}]

set lane_gates {}
set row_pins [dict create]
set row_ys {}
for {set lane 0} {$lane < 8} {incr lane} {
  set gate [sta::sta_to_db_inst [lindex [get_cells -filter "ref_name =~ ICG*" u_clock_control.g_lane_gate*$lane*.u_gate.u_cell] 0]]
  lappend lane_gates $gate
  dict lappend row_pins [expr {$lane / 2}] [$gate findITerm CLK]
}
set spine_x [expr {[tcl::mathop::+ {*}[lmap gate $lane_gates {lindex [$gate getLocation] 0}]] / 8000.0 + 1.5}]
dict for {row iterms} $row_pins {
  lappend row_ys [list [expr {[tcl::mathop::+ {*}[lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]] / 2000.0}] $row]
}
set row_ys [lsort -real -index 0 $row_ys]
set centre_y [expr {[tcl::mathop::+ {*}[lmap row $row_ys {lindex $row 0}]] / 4.0}]

# The top's sinks: every pin that the clk port reaches without a gate
# between, other than the lane gates.
set top_sinks {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni [lmap gate $lane_gates {$gate getName}]} {
    lappend top_sinks $iterm
  }
}

# Trunk: a driver beside the port and one repeater halfway along the channel.
set net [trunk_buffer clock_trunk_0 $trunk_master 1.0 $port_y $clk_net]
set net [trunk_buffer clock_trunk_1 $trunk_master [expr {$spine_x / 2}] $port_y $net]
set trunk_net [trunk_buffer clock_trunk_2 $trunk_master $spine_x $port_y $net]

# Spine tree: from the centre, halfway to each half's node, the half's node,
# then a buffer at each lane row. Every row node is three buffers and 230 um
# of wire from the centre. Returns the row nets by row.
proc spine_tree {prefix in_net} {
  set root [trunk_buffer ${prefix}_root $::trunk_master $::spine_x $::centre_y $in_net]
  set nets [dict create]
  foreach half {south north} rows [list [lrange $::row_ys 0 1] [lrange $::row_ys 2 3]] {
    set node_y [expr {([lindex $rows 0 0] + [lindex $rows 1 0]) / 2.0}]
    set net [trunk_buffer ${prefix}_${half}_0 $::trunk_master $::spine_x [expr {($::centre_y + $node_y) / 2}] $root]
    set node_net [trunk_buffer ${prefix}_${half}_1 $::trunk_master $::spine_x $node_y $net]
    foreach row $rows {
      lassign $row row_y index
      dict set nets $index [list $row_y [trunk_buffer ${prefix}_row_$index $::trunk_master $::spine_x $row_y $node_net]]
    }
  }
  return $nets
}

# Lanes and top share the spine tree down to each row. A row's buffer
# drives the row's two lane gates and the row's top buffer, which feeds the
# gate copies whose height is nearest that row, each through a buffer at its
# height on the spine and one more where it stands across a lane. The paths
# between a lane and the top's registers of its row then part only below
# the row node. The free registers take a buffer at the centre and a tree of
# the builder's.
set top_rows [dict create]
dict for {index node} [spine_tree clock_spine $trunk_net] {
  lassign $node row_y row_net
  foreach iterm [dict get $row_pins $index] {
    move_pin $iterm $row_net
  }
  dict set top_rows $index [list $row_y [trunk_buffer clock_top_row_$index $trunk_master $spine_x $row_y $row_net]]
}
set free_net [trunk_buffer clock_free $trunk_master $spine_x $centre_y $trunk_net]
set ::copy_feeds [dict create]
foreach iterm $top_sinks {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    move_pin $iterm $free_net
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / 1000.0}]
  set y [expr {$y / 1000.0}]
  set node [lindex [lsort -real -index 0 [lmap {index node} $top_rows {list [expr {abs([lindex $node 0] - $y)}] [lindex $node 1]}]] 0 1]
  set name [string map {u_clock_control.u_top_gate.u_cell top u_sum_gate.u_cell sum} [$inst getName]]
  set net [trunk_buffer clock_tap_$name $trunk_master $spine_x $y $node]
  set feed_buffer clock_tap_$name
  if {abs($x - $spine_x) > 20} {
    set net [trunk_buffer clock_across_$name $trunk_master $spine_x $y $net]
    set feed_buffer clock_across_$name
  }
  move_pin $iterm $net
  dict set ::copy_feeds [$inst getName] [[$block findInst $feed_buffer] findITerm A]
}
set top_root_net $trunk_net

# LOCAL TREES
# The builder makes the free registers' tree and one under each gate copy
# and the ring clock mux. It balances none of them against another, which is
# done below. Its trees had unbuffered wires of up to 400 um, so the clock
# nets then get a repeater every 80 um.
# Output nets of the cells that the clock passes through (gates, the ring
# clock mux, buffers), from net down.
proc clock_children {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [is_register $inst]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found [$out getNet]
      }
    }
  }
  return $found
}
# The ring clock mux is an AND and an AO21 after synthesis; its output net
# keeps the RTL name.
set tree_nets [list $free_net]
set pending [list $top_root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach child [clock_children $net] {
    set driver [[$child getFirstOutput] getInst]
    if {$driver in $lane_gates} continue
    lappend pending $child
    if {[string match ICG* [[$driver getMaster] getName]] || [$child getName] eq "ring_clock"} {
      lappend tree_nets $child
    }
  }
}
puts "clock nets for the builder: [llength $tree_nets]"
detailed_placement
estimate_parasitics -placement
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -clk_nets [lmap net $tree_nets {$net getName}]
repair_clock_nets -max_wire_length 80

set ::clock_tree_built 1
read_sdc constraints/willow_top/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

# BALANCE
# Followers first hang on their gate's output itself; flow/willow_top/balance.tcl
# then brings the groups to one arrival. Only the gates among them move: the
# builder's dummy loads (clkload*, inverters) count as followers too, and
# moving them hung ten of them, up to 44 um away, on the gate copy of
# region 10 in top run 28 (56.5 fF, 296 ps of slew at SS on global routes),
# where they balance nothing.
proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}
set top_copies [top_copies]
foreach copy $top_copies {
  set gate_net [[$copy findITerm GCLK] getNet]
  lassign [group_sinks $gate_net] registers followers
  foreach iterm $followers {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    set old [$iterm getNet]
    if {$old ne $gate_net} {
      move_pin $iterm $gate_net
      drop_unloaded $old
    }
  }
}
settle

set lane_insertion [read_lane_insertion]
balance_clock $lane_insertion

# ARRIVALS
set report [open build/willow_top/reports/cts_arrivals.txt w]
set top_mean [mean_clock_arrival clk]
puts $report [format "mean top register arrival  %.1f ps" $top_mean]
set taps {}
foreach pin [get_pins -quiet u_tap_capture.capture*/CLK] {
  lappend taps [get_property $pin arrival_max_rise]
}
puts $report [format "mean tap capture arrival   %.1f ps" [mean $taps]]
for {set lane 0} {$lane < 8} {incr lane} {
  puts $report [format "u_lane%d/clk  %.1f ps" $lane [rise_arrival u_lane$lane/clk]]
}
puts $report [format "lane registers at %.1f ps (pin mean and %s ps of inner insertion)" [expr {[lane_pin_mean] + $lane_insertion}] $lane_insertion]
puts $report "trunk and spine buffers [llength $::trunk_cells], pad buffers $::pad_cells"
close $report
report_clock_skew
report_worst_slack -max
report_worst_slack -min

write_db $::env(TOP_OUT)
