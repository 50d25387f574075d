# SWAPS ON THE ROUTED ECO DATABASE
# The ECO stage repairs on the wires extracted before it routes every net
# again, and the new routes move the slacks: in top run 25 the ECO stage's
# repair left +5.0 ps of setup at SS, and its extraction after routing read
# -33.6 ps in the best-offset select (u_lane_sum.out_total[3] to
# u_best_select.node_hyp[2][1]), with an RVT XNOR2, AO221, two BUFx5 and an
# AOI21 on the path. This stage swaps RVT cells on the failing setup paths
# for their LVT versions. The two have the same size and pin shapes, so the
# routes stay as they are and the ECO stage's extraction still holds. A
# round of swaps that takes the worst hold below both its value before and
# 0 ps is undone.
set ::top_spef build/willow_top/eco_after.spef
source flow/willow_top/load.tcl

proc worst_slack {sta_corner side} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -corner $sta_corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc swap_report {label} {
  foreach sta_corner {slow fast} {
    foreach side {max min} {
      puts [format "%s %s %s worst slack %.1f ps" $label $sta_corner [dict get {max setup min hold} $side] [worst_slack $sta_corner $side]]
    }
  }
}
# Worst slew at the loads of an instance's outputs, in ps, at the slowest
# corner loaded.
proc load_slew {inst} {
  set worst 0.0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    foreach net [get_nets -quiet -of_objects $output] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        foreach property {slew_max_rise slew_max_fall} {
          set slew [get_property $load $property]
          if {$slew ne "" && $slew > $worst} {
            set worst $slew
          }
        }
      }
    }
  }
  return $worst
}
swap_report {swap before}

# SLEW
# The ECO stage repairs slew before it routes every net again, and the new
# routes can undo it: on top run 36 place2610 (BUFx6f, RVT) drove six AOI21
# inputs through 0.329 ns of slew at SS, over the slow Liberty's 0.32 ns. A
# driver whose loads see more than 304 ps (95%) is swapped for its LVT
# version, which drives harder on the same footprint. The hold rounds below
# read the result.
set block [ord::get_db_block]
set hardened {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[[$driver getInst] getMaster] getName]
  if {![string match *_ASAP7_75t_R $master] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} continue
  set inst [get_cells [[$driver getInst] getName]]
  if {[load_slew $inst] > 304} {
    set lvt [get_lib_cells -quiet */[string map {_75t_R _75t_L} $master]]
    if {[llength $lvt]} {
      replace_cell $inst [lindex $lvt 0]
      lappend hardened "[get_full_name $inst] [format %.0f [load_slew $inst]] ps"
    }
  }
}
puts "eco swap: [llength $hardened] drivers swapped to LVT for slew: [join $hardened {, }]"

set swapped 0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 2000 -endpoint_path_count 1]
  if {![llength $paths]} break
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {![string match *_ASAP7_75t_R $master]} continue
      set lvt [get_lib_cells -quiet */[string map {_75t_R _75t_L} $master]]
      if {[llength $lvt]} {
        dict set cells [get_full_name $inst] [list $master [lindex $lvt 0]]
      }
    }
  }
  if {![dict size $cells]} {
    puts "swap round $round: [llength $paths] failing endpoints, no RVT cell left on them"
    break
  }
  set hold_before [expr {min([worst_slack slow min], [worst_slack fast min])}]
  dict for {name pair} $cells {
    replace_cell [get_cells $name] [lindex $pair 1]
  }
  set hold_after [expr {min([worst_slack slow min], [worst_slack fast min])}]
  if {$hold_after < min($hold_before, 0.0)} {
    dict for {name pair} $cells {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $pair 0]] 0]
    }
    puts [format "swap round %d: %d cells undone, hold %.1f ps against %.1f ps before" $round [dict size $cells] $hold_after $hold_before]
    break
  }
  incr swapped [dict size $cells]
  puts [format "swap round %d: %d failing endpoints, %d cells swapped to LVT, setup %.1f ps" $round [llength $paths] [dict size $cells] [worst_slack slow max]]
}
puts "eco swap: $swapped cells swapped to LVT"

# HOLD
# The taps' hold window counts from the register nearest the mean arrival,
# which each extraction may pick anew: on top run 25's routed database the
# tap inputs read +0.7 ps at FF from the ECO stage's register and -5.6 ps
# from the final stage's. Here the register is picked on the routed wires,
# as sign-off picks it, and LVT cells on hold paths under a 10 ps hold
# margin are swapped for their RVT versions, slower at both corners. The
# margin was 5 ps, the flow's hold margin, until top run 29: there this
# stage picked u_dec_port.dec_swap[7] and left tap_data[373], a path with a
# BUFx4 LVT hold cell, above 5 ps, where sign-off picked
# u_lane_sum.half_hyp[1][25] and read it at -1.2 ps at FF (27 endpoints
# under 0 ps). A round that adds a failing
# setup endpoint or takes the worst setup below both its value before and
# 0 ps is undone.
# Only cells whose setup slack through them is at least HOLD_SWAP_SETUP_KEEP
# ps are swapped: on run 29 a round of 36 cells under the 10 ps margin put
# one setup endpoint at -1.5 ps and was undone whole.
# Nor is a cell whose loads already see HOLD_SWAP_SLEW_KEEP ps of slew at
# SS: the RVT version drives more weakly, and on top run 36 a BUFx6f swapped
# here left six AOI21 inputs at 0.329 ns at sign-off, over the 0.32 ns
# limit of the slow Liberty.
set ::hold_swap_setup_keep 20
set ::hold_swap_slew_keep 260
proc setup_failing {} {
  return [llength [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
}
set slowed 0
for {set round 0} {$round < 4} {incr round} {
  set cells [dict create]
  set failing 0
  foreach sta_corner {fast slow} {
    set paths [find_timing_paths -path_delay min -corner $sta_corner -slack_max 10 -group_path_count 5000 -endpoint_path_count 1]
    incr failing [llength $paths]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {![string match *_ASAP7_75t_L $master] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} continue
        set rvt [get_lib_cells -quiet */[string map {_75t_L _75t_R} $master]]
        if {[llength $rvt]} {
          dict set cells [get_full_name $inst] [list $master [lindex $rvt 0]]
        }
      }
    }
  }
  # The setup slacks are read once every path above has been read, since
  # reading them in that loop let the timer drop the paths under it (a
  # crash in sta::Path::prevArc on run 29).
  dict for {name pair} $cells {
    set setup_through 1e9
    set found [get_cells -quiet $name]
    if {$found eq ""} {
      error "eco swap: no cell $name"
    }
    foreach inst_pin [get_pins -of_objects $found] {
      set pin_slack [get_property $inst_pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $setup_through} {
        set setup_through $pin_slack
      }
    }
    if {$setup_through < $::hold_swap_setup_keep || [load_slew $found] > $::hold_swap_slew_keep} {
      dict unset cells $name
    }
  }
  if {![dict size $cells]} {
    puts "hold swap round $round: $failing endpoints under the margin, no LVT cell left on them"
    break
  }
  set setup_before [worst_slack slow max]
  set failing_before [setup_failing]
  dict for {name pair} $cells {
    replace_cell [get_cells $name] [lindex $pair 1]
  }
  set setup_after [worst_slack slow max]
  set failing_after [setup_failing]
  if {$failing_after > $failing_before || $setup_after < min($setup_before, 0.0)} {
    dict for {name pair} $cells {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $pair 0]] 0]
    }
    puts [format "hold swap round %d: %d cells undone, setup %.1f ps on %d failing endpoints against %.1f ps on %d" \
      $round [dict size $cells] $setup_after $failing_after $setup_before $failing_before]
    # Then one cell at a time, each kept only if setup holds as before: on
    # run 29 the whole round of 36 cells took one endpoint from +0.2 to
    # -1.5 ps.
    set kept 0
    dict for {name pair} $cells {
      replace_cell [get_cells $name] [lindex $pair 1]
      if {[setup_failing] > $failing_before || [worst_slack slow max] < min($setup_before, 0.0)} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $pair 0]] 0]
      } else {
        incr kept
      }
    }
    incr slowed $kept
    puts [format "hold swap round %d, one at a time: %d of %d cells swapped to RVT, hold %.1f ps at FF, setup %.1f ps" \
      $round $kept [dict size $cells] [worst_slack fast min] [worst_slack slow max]]
    break
  }
  incr slowed [dict size $cells]
  puts [format "hold swap round %d: %d endpoints under the margin, %d cells swapped to RVT, hold %.1f ps at FF, %.1f ps at SS" \
    $round $failing [dict size $cells] [worst_slack fast min] [worst_slack slow min]]
}
puts "eco swap: $slowed cells swapped to RVT"
swap_report {swap after}
report_tns
write_db $::env(TOP_OUT)
