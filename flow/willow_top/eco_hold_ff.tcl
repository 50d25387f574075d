# One session of the hold stage (eco_hold.tcl): FF alone, one mode, the
# ECO stage's extracted wires. LVT cells on the paths under the margin,
# endpoint flops included, are swapped for their RVT versions; a round that
# takes the worst hold below its value before is taken back and tried again
# one cell at a time. Each swap is appended to the swap list, which the SS
# sessions read.
set ::top_spef $::env(ECO_HOLD_SPEF)
source flow/willow_top/load.tcl
set margin $::env(ECO_HOLD_MARGIN)
set mode $::env(TOP_MODE)
# The tap paths take a margin of their own, since flat timing reads them
# about 7 ps below this session (see the ECO stage).
set tap_margin $::env(ECO_HOLD_TAP_MARGIN)

proc worst_hold {} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc rvt_of {master} {
  return [lindex [get_lib_cells -quiet */[string map {_75t_L _75t_R} $master]] 0]
}

puts [format "eco hold %s FF before: worst hold %.2f ps" $mode [worst_hold]]
set list [open $::env(ECO_HOLD_SWAPS) a]
set total 0
for {set round 0} {$round < 3} {incr round} {
  # Each search frees the paths of the one before, so the cells of one set
  # of paths are read before the next search: top run 41 stopped on a
  # segmentation fault where both sets were read after the second search.
  set cells [dict create]
  set endpoints 0
  set searches [list [list -slack_max $margin -group_path_count 5000]]
  if {$mode in {func capture}} {
    lappend searches [list -from [get_ports {tap_valid[*] tap_data[*] dec_ready}] -slack_max $tap_margin -group_path_count 1000]
  }
  foreach search $searches {
    set paths [find_timing_paths -path_delay min -endpoint_path_count 1 {*}$search]
    incr endpoints [llength $paths]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {![string match *_ASAP7_75t_L $master]} continue
        # Clock gates and latches stay; a flop is swapped only where it ends
        # the path, since the clock tree reaches the others' clock pins.
        if {[regexp {^(ICG|DHL|DLL)} $master]} continue
        if {[regexp {^(DFF|SDF)} $master] && [get_full_name $pin] ne [get_full_name [get_property $path endpoint]]} continue
        set rvt [rvt_of $master]
        if {$rvt ne ""} {
          dict set cells [get_full_name $inst] [list $master [get_name $rvt]]
        }
      }
    }
  }
  if {!$endpoints} break
  if {![dict size $cells]} {
    puts "eco hold $mode FF round $round: $endpoints endpoints under $margin ps (taps $tap_margin ps), no LVT cell on them"
    break
  }
  set before [worst_hold]
  dict for {name pair} $cells {
    replace_cell [get_cells $name] [rvt_of [lindex $pair 0]]
  }
  set after [worst_hold]
  set kept [dict keys $cells]
  if {$after < $before} {
    dict for {name pair} $cells {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $pair 0]] 0]
    }
    set kept {}
    dict for {name pair} $cells {
      set now [worst_hold]
      replace_cell [get_cells $name] [rvt_of [lindex $pair 0]]
      if {[worst_hold] < $now} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $pair 0]] 0]
      } else {
        lappend kept $name
      }
    }
  }
  foreach name $kept {
    puts $list "$name [lindex [dict get $cells $name] 0] [lindex [dict get $cells $name] 1]"
  }
  incr total [llength $kept]
  puts [format "eco hold %s FF round %d: %d endpoints under %s ps (taps %s ps), %d of %d cells swapped to RVT, worst hold %.2f ps" \
    $mode $round $endpoints $margin $tap_margin [llength $kept] [dict size $cells] [worst_hold]]
  if {![llength $kept]} break
}
close $list
puts [format "eco hold %s FF after: %d cells swapped, worst hold %.2f ps" $mode $total [worst_hold]]
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 20 -endpoint_path_count 1] {
  puts [format "eco hold %s FF left: %s %.2f ps" $mode [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
write_db $::env(TOP_OUT)
