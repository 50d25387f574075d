# CLOCK BALANCE
# Sourced by the tree stage, on placement parasitics, and again by the
# global route stage, on the global routes, since the two disagree by more
# than the skew that the top can take: in top run 20 the sum registers of
# copy r10 and the best-offset registers of copy r11 stood 4 ps apart at the
# tree stage and 133 ps apart at global route (145 ps once routed), and the
# best-offset select missed setup by 77.7 ps at sign-off.
#
# Each gate copy's registers, the registers behind the sum gate copies that
# it feeds, and the lanes are brought to one arrival by chains of small
# buffers put in front of a whole group: behind each gate for its own
# registers or a following gate, in front of each copy, and at the centre.
# Every step only adds buffers, so a second pass adds what the first
# estimate missed. The caller defines settle, which legalizes the new
# buffers and updates the parasitics, and sets ::balance_corner to the
# corner that the arrivals are read at ("" with one corner loaded).

set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::trunk_cells {}
# Pad buffers are numbered on from the highest number in the database.
set ::pad_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_pad_([0-9]+)$} [$inst getName] -> number] && $number > $::pad_cells} {
    set ::pad_cells $number
  }
}

# Puts a buffer at x y (um) that takes in_net, and returns its output net.
proc trunk_buffer {name master x y in_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set out_net [odb::dbNet_create $block ${name}_out]
  $out_net setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $out_net
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DLL|DHL|ASYNC)} [[$inst getMaster] getName]]
}

# Late rise arrival at a pin (the slow corner's where both are loaded).
proc rise_arrival {pin} {
  set found [get_pins -quiet $pin]
  if {$found eq ""} {
    return ""
  }
  return [get_property $found arrival_max_rise]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
# Register clock pins and following gate pins under net, through buffers.
proc group_sinks {net} {
  set registers {}
  set followers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } elseif {[is_register $inst]} {
        lappend registers $iterm
      } elseif {![[$inst getMaster] isBlock]} {
        lappend followers $iterm
      }
    }
  }
  return [list $registers $followers]
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# Arrivals as the port budgets take them: midway between early and late, at
# the balance corner.
proc pin_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin arrival_max_rise] eq ""} {
    return ""
  }
  set corners [dict create]
  dict for {clock by_corner} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if {$clock eq "clk"} {
      set corners $by_corner
    }
  }
  if {![dict size $corners]} {
    return ""
  }
  set corner [expr {$::balance_corner eq "" ? [lindex [dict keys $corners] 0] : $::balance_corner}]
  if {![dict exists $corners $corner]} {
    return ""
  }
  return [expr {[dict get $corners $corner] * 1e12}]
}
proc group_arrival {iterms} {
  set values {}
  foreach iterm $iterms {
    set arrival [pin_arrival [pin_name $iterm]]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [mean $values]
}
proc top_mean {} {
  return [mean_clock_arrival clk $::balance_corner]
}
# A buffer of this step that no longer drives anything goes, and so does
# the one before it.
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set in_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $in_net
  }
}
# Puts count buffers in series between net and the pins in iterms, beside
# the first pin.
proc insert_pad {net iterms count} {
  if {$count <= 0 || ![llength $iterms]} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    lassign [[lindex $iterms 0] getAvgXY] found x y
  }
  set out $net
  for {set index 0} {$index < $count} {incr index} {
    set out [trunk_buffer clock_pad_[incr ::pad_cells] $::pad_master [expr {$x / 1000.0}] [expr {$y / 1000.0}] $out]
  }
  foreach iterm $iterms {
    move_pin $iterm $out
  }
  return $count
}

set ::pad_step 30.0
set ::tap_lead 95
set ::capture_lead 70
set ::port_lead 25
proc top_copies {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] && [string match u_clock_control.u_top_gate.u_cell* [$inst getName]] ? $inst : [continue]}
  }]
}
# The buffer in front of which a copy's chain goes: the first buffer of
# its own feed from the spine.
proc copy_feed {copy} {
  set name [string map {u_clock_control.u_top_gate.u_cell top u_sum_gate.u_cell sum} [$copy getName]]
  set feed [[ord::get_db_block] findInst clock_tap_$name]
  if {$feed eq "NULL"} {
    error "no feed buffer clock_tap_$name for [$copy getName]"
  }
  return [$feed findITerm A]
}

# Within each copy: its own registers and each following sum gate's.
proc balance_within {} {
  set pads 0
  foreach copy [top_copies] {
    set gate_net [[$copy findITerm GCLK] getNet]
    lassign [group_sinks $gate_net] registers followers
    set groups [list [list own [lmap iterm [$gate_net getITerms] {expr {[$iterm isInputSignal] && $iterm ni $followers ? $iterm : [continue]}}] \
      [group_arrival $registers]]]
    foreach iterm $followers {
      set follower [$iterm getInst]
      if {![string match ICG* [[$follower getMaster] getName]]} continue
      lassign [group_sinks [[$follower findITerm GCLK] getNet]] behind
      lappend groups [list [$follower getName] [list $iterm] [group_arrival $behind]]
    }
    # The target is the latest group, or the apart groups' latest plus their lead.
    set arrivals {}
    foreach group $groups {
      lassign $group name iterms arrival
      if {$arrival ne ""} {
        lappend arrivals [expr {[string match *_apart $name] ? $arrival + $::capture_lead : $arrival}]
      }
    }
    if {![llength $arrivals]} continue
    set latest [tcl::mathfunc::max {*}$arrivals]
    foreach group $groups {
      lassign $group name iterms arrival
      if {$arrival eq ""} continue
      set lead [expr {[string match *_apart $name] ? $::capture_lead : 0}]
      set count [expr {int(($latest - $lead - $arrival) / $::pad_step + 0.3)}]
      incr pads [insert_pad $gate_net $iterms $count]
      puts [format "  %-45s %-30s %6.1f ps, %d pad buffers" [$copy getName] $name $arrival $count]
    }
  }
  puts "pad buffers behind the copies: $pads"
  return $pads
}

# Across copies: every copy's registers at the latest copy's, the copies
# that clock the tap capture flops TAP_LEAD ps ahead, and the decision
# port's copy (the top gate's together copy) PORT_LEAD ps ahead.
proc copy_registers {copy} {
  lassign [group_sinks [[$copy findITerm GCLK] getNet]] registers followers
  foreach iterm $followers {
    set follower [$iterm getInst]
    if {[string match ICG* [[$follower getMaster] getName]] && ![string match *_apart [$follower getName]]} {
      lappend registers {*}[lindex [group_sinks [[$follower findITerm GCLK] getNet]] 0]
    }
  }
  return $registers
}
proc balance_copies {copies lead step} {
  set arrivals [dict create]
  set leads [dict create]
  foreach copy $copies {
    set registers [copy_registers $copy]
    set taps [lmap iterm $registers {expr {[string match u_tap_capture.capture* [[$iterm getInst] getName]] ? $iterm : [continue]}}]
    set arrival [group_arrival [expr {[llength $taps] ? $taps : $registers}]]
    if {$arrival eq ""} continue
    dict set arrivals $copy $arrival
    dict set leads $copy [expr {[llength $taps] ? $lead : ([string match *_together [$copy getName]] ? $::port_lead : 0)}]
  }
  set latest [tcl::mathfunc::max {*}[dict values [dict map {copy arrival} $arrivals {expr {$arrival + [dict get $leads $copy]}}]]]
  set pads 0
  dict for {copy arrival} $arrivals {
    set count [expr {int(($latest - [dict get $leads $copy] - $arrival) / $step + 0.3)}]
    set feed_pin [copy_feed $copy]
    incr pads [insert_pad [$feed_pin getNet] [list $feed_pin] $count]
    puts [format "  %-45s %6.1f ps, lead %2d ps, %d pad buffers" [$copy getName] $arrival [dict get $leads $copy] $count]
  }
  return $pads
}

# The lanes' mean register arrival behind their clk pins.
proc lane_pin_mean {} {
  return [mean [lmap lane {0 1 2 3 4 5 6 7} {rise_arrival u_lane$lane/clk}]]
}

proc balance_clock {lane_insertion} {
  set block [ord::get_db_block]
  balance_within
  settle

  for {set round 0} {$round < 3} {incr round} {
    set added [balance_copies [top_copies] $::tap_lead $::pad_step]
    puts "copies, round $round: $added pad buffers"
    if {!$added} break
    settle
  }

  # Free registers: at the mean too. They feed the scan enable pins and every
  # register's reset, whose hold at FF missed by up to 73 ps with these
  # registers on the builder's short tree at the centre.
  set free_net [[[$block findInst clock_free] findITerm Y] getNet]
  for {set round 0} {$round < 2} {incr round} {
    set free_pins [lindex [group_sinks $free_net] 0]
    set count [expr {int(([top_mean] - [group_arrival $free_pins]) / $::pad_step + 0.3)}]
    puts [format "free registers, round %d: %d at %.1f ps, %d pad buffers" $round [llength $free_pins] [group_arrival $free_pins] $count]
    if {$count <= 0} break
    set free_input [[$block findInst clock_free] findITerm A]
    insert_pad [$free_input getNet] [list $free_input] $count
    settle
  }

  # ROWS
  # The lanes' registers sit their inner insertion after the lane pins. The
  # top's registers are brought to that mean by a chain in front of each
  # row's top buffer, or in front of each row's lane gates if the top comes
  # out later. The free registers, whose root is at the centre, take the
  # same.
  set row_pins [dict create]
  for {set lane 0} {$lane < 8} {incr lane} {
    set gate [sta::sta_to_db_inst [lindex [get_cells -filter "ref_name =~ ICG*" u_clock_control.g_lane_gate*$lane*.u_gate.u_cell] 0]]
    dict lappend row_pins [expr {$lane / 2}] [$gate findITerm CLK]
  }
  for {set round 0} {$round < 2} {incr round} {
    set lanes [expr {[lane_pin_mean] + $lane_insertion}]
    set top [top_mean]
    set count [expr {int(($lanes - $top) / $::pad_step + ($lanes > $top ? 0.3 : -0.3))}]
    puts [format "rows, round %d: lanes' registers %.1f ps, top registers %.1f ps, %d pad buffers a row" $round $lanes $top $count]
    if {!$count} break
    dict for {index pins} $row_pins {
      if {$count > 0} {
        set pin [[$block findInst clock_top_row_$index] findITerm A]
        insert_pad [$pin getNet] [list $pin] $count
      } else {
        insert_pad [[lindex $pins 0] getNet] $pins [expr {-$count}]
      }
    }
    if {$count > 0} {
      set pin [[$block findInst clock_free] findITerm A]
      insert_pad [$pin getNet] [list $pin] $count
    }
    settle
  }
}

proc read_lane_insertion {} {
  set lane_insertion [lindex [regexp -inline {mean ([0-9.]+)} [read [open $::env(TOP_LANE_INSERTION)]]] 1]
  if {$lane_insertion eq ""} {
    error "no mean register arrival in $::env(TOP_LANE_INSERTION)"
  }
  return $lane_insertion
}
