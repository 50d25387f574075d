# Hold paths from the lane's inputs in one sign-off mode at FF, written to
# reports/eco_hold_MODE.txt for the hold ECO. One corner and one mode a
# session, as sign-off times them, since the port budgets count from the
# register that the loaded corners make the mean.
source flow/willow_lane/load.tcl
set mode $::env(LANE_MODE)
set margin $::env(LANE_HOLD_MARGIN)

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
# Each path below the margin that starts at an input port lists its LVT
# cells, which the ECO swaps to RVT in place.
set list [open $lane_build/reports/eco_hold_$mode.txt w]
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port] != 1} {
    continue
  }
  set slack [get_property $path_end slack]
  set cells {}
  set end_cell [get_cells -of_objects [get_property $path_end endpoint]]
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] eq [get_full_name $end_cell]} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_L $master] && [get_full_name $cell] ni $cells} {
      lappend cells [get_full_name $cell]
    }
  }
  puts $list [format "path %s %s %.2f %s" [get_full_name $start] [get_full_name [get_property $path_end endpoint]] $slack $cells]
  incr count
}
close $list
puts "eco_hold: $mode: $count input paths under $margin ps at FF"
