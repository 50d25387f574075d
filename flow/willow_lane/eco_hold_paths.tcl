# Hold paths of the lane in one sign-off mode at FF, written to
# reports/eco_hold_MODE.txt for the hold ECO. One corner and one mode a
# session, as sign-off times them, since the port budgets count from the
# register that the loaded corners make the mean.
source flow/willow_lane/load.tcl
set mode $::env(LANE_MODE)
set input_margin $::env(LANE_HOLD_MARGIN)
set margin $::env(LANE_HOLD_MARGIN_INTERNAL)

source $::env(PLATFORM_TCL)
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $lane_build/eco.odb
read_spef $lane_build/eco_after.spef
set ::clock_tree_built 1
read_sdc constraints/willow_lane/$mode.sdc
set_propagated_clock [all_clocks]

# PATHS
# Each path below its margin lists the LVT cells between its start and end,
# which the ECO swaps to RVT in place.
set list [open $lane_build/reports/eco_hold_$mode.txt w]
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $input_margin] {
  set start [get_property $path_end startpoint]
  set from_port [expr {[get_property $start is_port] == 1}]
  set slack [get_property $path_end slack]
  if {!$from_port && $slack >= $margin} {
    continue
  }
  set cells {}
  set end_cell [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
  set start_cell [expr {$from_port ? "" : [get_full_name [get_cells -of_objects $start]]}]
  # The path's pins run back from the endpoint to the startpoint and on
  # through the launching clock network, which stays as it is.
  foreach pin [[$path_end path] pins] {
    if {[get_full_name $pin] eq [get_full_name $start]} {
      break
    }
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in [list $end_cell $start_cell]} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_L $master] && [get_full_name $cell] ni $cells} {
      lappend cells [get_full_name $cell]
    }
  }
  # With no LVT cell between the registers, the launching register itself
  # becomes RVT, whose clock-to-output is slower.
  if {![llength $cells] && !$from_port &&
      [string match *_ASAP7_75t_L [get_property [get_cells $start_cell] ref_name]]} {
    lappend cells $start_cell
  }
  puts $list [format "path %s %s %.2f %s" [get_full_name $start] [get_full_name [get_property $path_end endpoint]] $slack $cells]
  incr count
}
close $list
puts "eco_hold: $mode: $count paths under $margin ps, or $input_margin ps from an input, at FF"
