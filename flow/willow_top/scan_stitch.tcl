source flow/willow_top/load.tcl
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]

# CLOCK BRANCHES
# A scan flop's branch is the cell that drives its clock pin: the top's spine
# gate, the sum pipeline's gate or the ring clock mux.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set branch [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  dict lappend flops [$branch getName] $inst
}

# ORDER
# Branch by branch, largest first, and within a branch along a snake of
# 6 um columns from west to east, so that the chains change branch at most
# twice between them. The registers stand in north-south columns (the
# capture strip, both sides of the spine, the output strip), so most links
# join neighbours in one column.
set band 6000
set branches [lsort -command {apply {{a b} {
  expr {[llength [dict get $::flops $b]] - [llength [dict get $::flops $a]]}}}} [dict keys $flops]]
set order {}
foreach branch $branches {
  set keyed {}
  foreach inst [dict get $flops $branch] {
    lassign [$inst getLocation] x y
    set column [expr {$x / $band}]
    lappend keyed [list $column [expr {$column % 2 ? $y : $die_top - $y}] $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [list [lindex $entry 2] $branch]
  }
  puts [format "branch %-50s %5d flops" $branch [llength [dict get $flops $branch]]]
}

# CHAINS
# Eight chains of nearly equal length. A chain must not end on the first
# stage of a synchronizer, so such a tail swaps places with the flop before it.
set chains 8
set total [llength $order]
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $order $first $last]
  if {[string match *stage1* [[lindex $members end 0] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  lappend chain_flops $members
}

# HEADS AND TAILS
# Chain c starts at the kept head buffer g_chain[c].u_scan_head and ends on
# scan_out[c], which the RTL ties low until this stage.
set heads {}
foreach inst [$block getInsts] {
  if {[regexp {g_chain\\?\[(\d+)\\?\]\.u_scan_head} [$inst getName] -> chain]} {
    dict set heads $chain $inst
  }
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# STITCHING
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set head [dict get $heads $chain]
  set previous_net [output_net [$head findITerm Y] scan_head_$chain]
  set previous_branch ""
  foreach flop [lindex $chain_flops $chain] {
    lassign $flop inst branch
    # Crossing to another clock branch, the chain passes a latch that is
    # open while the launching branch's clock is low, so the launch edge
    # cannot race the capture edge of the new branch.
    if {$previous_branch ne "" && $branch ne $previous_branch} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup_$lockups]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block scan_lockup_${lockups}_q]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net [$inst findITerm QN] scan_tail_$chain]
    set previous_branch $branch
    set previous_inst $inst
  }

  # The tie net that held scan_out[c] low gives up the port, which gets a
  # buffer of its own beside its pin. The tie net carries the port's name,
  # which must go to the port's new net, or the netlist joins them again.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  if {[$tie_net getName] eq [$port getName]} {
    $tie_net rename scan_out_tie
  }
  set port_net [odb::dbNet_create $block [$port getName]]
  $port connect $port_net
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  [$port_buffer findITerm A] connect $previous_net
  [$port_buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $port_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2000}]
  $port_buffer setPlacementStatus PLACED
  puts [format "chain %d: %4d flops, head %s" $chain [llength [lindex $chain_flops $chain]] [$head getName]]
}
puts "lockup latches: $lockups"
global_connect

write_db $::env(TOP_OUT)
