# One session of the hold stage (eco_hold.tcl): SS alone, one mode. The
# swaps in the list are taken back, setup is read without them, and they
# are made again together; if that adds a failing setup endpoint or takes
# the worst setup below both its value without them and 0 ps, they are
# made one at a time, each kept only where setup holds. The list is
# rewritten with the swaps that stay.
set ::top_spef $::env(ECO_HOLD_SPEF)
source flow/willow_top/load.tcl
set mode $::env(TOP_MODE)

proc worst_setup {} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc setup_failing {} {
  return [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
}
# Worst slew at the loads of an instance's outputs, in ps.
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
proc swap_to {name master} {
  set cell [get_lib_cells -quiet */$master]
  if {$cell eq ""} {
    error "eco hold: no cell $master"
  }
  set inst [get_cells -quiet $name]
  if {$inst eq ""} {
    error "eco hold: no instance $name"
  }
  replace_cell $inst [lindex $cell 0]
}

set swaps {}
set file [open $::env(ECO_HOLD_SWAPS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 3} {
    error "eco hold: unparsed line in the swap list: $line"
  }
  lappend swaps $line
}
close $file

foreach swap $swaps {
  lassign $swap name from to
  swap_to $name $from
}
set setup_before [worst_setup]
set failing_before [setup_failing]
foreach swap $swaps {
  lassign $swap name from to
  swap_to $name $to
}
set setup_after [worst_setup]
set failing_after [setup_failing]
set kept $swaps
if {$failing_after > $failing_before || $setup_after < min($setup_before, 0.0)} {
  puts [format "eco hold %s SS: %d swaps take setup to %.2f ps on %d failing endpoints, against %.2f ps on %d; one at a time" \
    $mode [llength $swaps] $setup_after $failing_after $setup_before $failing_before]
  foreach swap $swaps {
    lassign $swap name from to
    swap_to $name $from
  }
  set kept {}
  foreach swap $swaps {
    lassign $swap name from to
    swap_to $name $to
    if {[setup_failing] > $failing_before || [worst_setup] < min($setup_before, 0.0)} {
      swap_to $name $from
      puts "eco hold $mode SS: $name taken back to $from"
    } else {
      lappend kept $swap
    }
  }
}
# A swap whose loads then see more than 304 ps of slew (95% of the slow
# Liberty's 0.32 ns) is taken back too.
set slew_kept {}
foreach swap $kept {
  lassign $swap name from to
  if {[load_slew [get_cells $name]] > 304} {
    swap_to $name $from
    puts "eco hold $mode SS: $name taken back to $from for slew"
  } else {
    lappend slew_kept $swap
  }
}
set kept $slew_kept

set file [open $::env(ECO_HOLD_SWAPS) w]
foreach swap $kept {
  puts $file $swap
}
close $file
puts [format "eco hold %s SS: %d of %d swaps kept, setup %.2f ps on %d failing endpoints (%.2f ps on %d without them)" \
  $mode [llength $kept] [llength $swaps] [worst_setup] [setup_failing] $setup_before $failing_before]
write_db $::env(TOP_OUT)
