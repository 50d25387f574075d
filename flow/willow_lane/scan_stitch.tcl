source flow/willow_lane/load.tcl
lane_open global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# CHAIN HEADS
# Each chain starts at the output of its head buffer from the RTL, whose
# name carries the chain number.
set heads [dict create]
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_HEAD_CELLS) [$inst getName]]} {
    regexp {\[([0-9]+)\\?\][^\[]*$} [$inst getName] -> chain
    dict set heads $chain $inst
  }
}
if {[dict size $heads] != $chains} {
  error "expected $chains chain heads, found [dict size $heads]"
}

# SCAN FLOPS BY CLOCK BRANCH
# A branch is the net on the flops' clock pins, so each clock gate output is
# one branch and the ungated clock another.
set branches [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    dict lappend branches $clock_net $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ORDER
# Branches are taken from north to south by their centroid, and the flops of
# a branch in a serpentine over 5 um bands, so that neighbours in a chain are
# neighbours in the layout.
set band [expr {5 * $dbu}]
set ranked [list]
dict for {clock_net flops} $branches {
  set sum 0
  foreach flop $flops {
    incr sum [lindex [centre $flop] 1]
  }
  lappend ranked [list [expr {-$sum / [llength $flops]}] $clock_net]
}

set order [list]
foreach entry [lsort -integer -index 0 $ranked] {
  set keyed [list]
  foreach flop [dict get $branches [lindex $entry 1]] {
    lassign [centre $flop] x y
    set row [expr {-$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
}

proc core_clocked {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc nearest {flops target tail} {
  lassign [centre $target] target_x target_y
  set best -1
  set best_distance 0
  set index 0
  foreach flop $flops {
    if {[core_clocked $flop] && !($tail && [string match $::env(SYNC_FIRST_STAGE) [$flop getName]])} {
      lassign [centre $flop] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

# CHAINS
# The order is cut into equal chains.
set total [llength $order]
set report [open $lane_build/reports/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $order $first $last]
  set head [dict get $heads $chain]

  # The scan_out buffer, which the RTL ties low, will take the chain's last
  # flop instead.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }

  # ENDS
  # The ports leave half a cycle for the wire between a head or tail and its
  # flop, so the flops nearest the head and the port buffer move to the ends,
  # where the stretch would leave a long wire. Both end flops are on the core
  # clock, because the scan ports are timed on clk, and the tail is never the
  # first stage of a synchronizer, whose output would then reach a port.
  set first [nearest $members $head 0]
  set members [linsert [lreplace $members $first $first] 0 [lindex $members $first]]
  set last [nearest [lrange $members 1 end] $port_buffer 1]
  incr last
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  # SYNCHRONIZERS
  # A synchronizer's first stage must feed its second stage alone, so it
  # never comes right before a change of branch, where a lockup latch would
  # take its output. It changes places with the flop before it instead.
  for {set index 1} {$index < [llength $members] - 1} {incr index} {
    set flop [lindex $members $index]
    set next [lindex $members [expr {$index + 1}]]
    if {![string match $::env(SYNC_FIRST_STAGE) [$flop getName]] ||
        [[$flop findITerm CLK] getNet] eq [[$next findITerm CLK] getNet]} {
      continue
    }
    set before [lindex $members [expr {$index - 1}]]
    if {[[$before findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet] ||
        [string match $::env(SYNC_FIRST_STAGE) [$before getName]]} {
      error "chain $chain: [$flop getName] ends its branch and has no flop of its branch to change places with"
    }
    set members [lreplace $members [expr {$index - 1}] $index $flop $before]
    puts "scan: [$flop getName] changes places with [$before getName] before a change of branch"
  }

  set head_out [$head findITerm Y]
  set net [$head_out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_head_$chain]
    $head_out connect $net
  }
  set previous_clock ""
  set index 0
  foreach flop $members {
    set clock [[$flop findITerm CLK] getNet]

    # A lockup latch, open while the launching branch's clock is low, holds
    # the bit for half a cycle where the chain passes to another branch.
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block [$db findMaster $::env(LOCKUP_CELL)] scan_lockup_${chain}_$index]
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_${chain}_${index}_q]
      [$latch findITerm Q] connect $net
      lassign [centre $previous_flop] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    }

    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_tail_${chain}_$index]
      [$flop findITerm QN] connect $net
    }
    set previous_clock $clock
    set previous_flop $flop
    incr index
  }

  # TAIL
  set buffer_in [$port_buffer findITerm A]
  $buffer_in disconnect
  $buffer_in connect $net

  puts $report [format "chain %d  flops %d  head %s  tail %s" $chain [llength $members] \
    [$head getName] [[lindex $members end] getName]]
}
puts $report "lockup latches $lockups"
close $report

# Tie cells left without a load go.
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set out [$inst findITerm L]
    set tie_net [$out getNet]
    if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
}

lane_connect_supplies
lane_save scan_stitch
