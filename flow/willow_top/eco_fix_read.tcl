# One reading session of the routed-fix stage (eco_fix.tcl): one corner and
# one mode, the given extracted wires. It writes, one item a line:
#   left PIN SLACK        an endpoint whose hold slack is under the margin
#                         (taps: their margin), in ps
#   launch NAME MASTER    the flop that starts such a path, where it is LVT
#   late PIN SLACK        at SS, an endpoint whose setup slack is under the
#                         setup margin, in ps
#   rvt NAME MASTER       at SS, an RVT cell on such a path that is no flop,
#                         latch or clock gate
#
# It loads the design as sign-off does: the cells' Liberty of the corner,
# the lane's func view in every mode (sign-off's configuration names that
# view alone; the flow's sessions take the mode's view, whose clk-to-
# ring_out_data arcs read the test modes' ring ports 110 to 140 ps late),
# the extracted wires before the constraints, and propagated clocks.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TOP_CORNER)
set mode $::env(TOP_MODE)
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
read_liberty build/willow_top/views/willow_lane_func_[dict get {SS slow FF fast} $corner].lib
read_db $::env(TOP_IN)
set ::clock_tree_built 1
read_spef $::env(ECO_FIX_SPEF)
read_sdc constraints/willow_top/$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set margin $::env(ECO_FIX_MARGIN)
set tap_margin $::env(ECO_FIX_TAP_MARGIN)
set out [open $::env(ECO_FIX_OUT) w]

# HOLD UNDER THE MARGIN
set searches [list [list -slack_max $margin -group_path_count 1000]]
if {$mode in {func capture}} {
  lappend searches [list -from [get_ports {tap_valid[*] tap_data[*] dec_ready}] -slack_max $tap_margin -group_path_count 1000]
}
set left [dict create]
set launch [dict create]
foreach search $searches {
  foreach path [find_timing_paths -path_delay min -endpoint_path_count 1 {*}$search] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $left $pin] || $slack < [dict get $left $pin]} {
      dict set left $pin $slack
    }
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} {
      set cell [get_cells -of_objects $start]
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF)} $master] && [string match *_ASAP7_75t_L $master]} {
        dict set launch [get_full_name $cell] $master
      }
    }
  }
}
dict for {pin slack} $left {
  puts $out [format "left %s %.3f" $pin $slack]
}
dict for {name master} $launch {
  puts $out "launch $name $master"
}

# SETUP UNDER THE MARGIN
# The swap stage reads setup in the flow's session alone, so a path that
# only a test mode's port bound times can end under it (top run 46:
# u_lane7/ring_out_data[7] to its port, -0.95 ps at SS in shift and
# capture).
if {$corner eq "SS"} {
  foreach path [find_timing_paths -path_delay max -endpoint_path_count 1 -slack_max $::env(ECO_FIX_SETUP_MARGIN) -group_path_count 100] {
    # A latch's input reads 0 ps where the latch lends time; such a path
    # is met.
    set end_pin [get_property $path endpoint]
    if {![$end_pin is_top_level_port] && [regexp {^(DLL|DHL)} [get_property [get_cells -of_objects $end_pin] ref_name]]} continue
    puts $out [format "late %s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {![string match *_ASAP7_75t_R $master] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} continue
      puts $out "rvt [get_full_name $inst] $master"
    }
  }
}

close $out
