source flow/willow_top/load.tcl
estimate_parasitics -placement
foreach sta_corner {slow fast} {
  foreach side {max min} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $side -corner $sta_corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "%s %s %s worst slack %.1f ps" {tree} $sta_corner [dict get {max setup min hold} $side] $worst]
  }
}

# REPAIR
# The slew margin covers the routed wires' excess over the estimate: top
# run 15 ended with 29 repeater inputs on the lanes' scan_out wires at up to
# 0.444 ns against 0.32 ns. Top run 16 still left 6 repeater inputs at up to
# 0.575 ns, each behind one 250 to 350 um wire on a south lane's scan_out net
# that repair had not split, and those nets missed setup by up to 87 ps.
# Repair keeps the 180 um wire limit of placement (top run 18's trial took
# the sum gate's enable from -160.1 to -53.1 ps against 100 um), and setup
# repair keeps the repeaters that it places, since taking one out can leave
# such a wire again.
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 180
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal -verbose
# Hold keeps 10 ps for the difference between the lanes' views and flat
# timing. Hold repair stopped with RSZ-3009 on the 1.08 ns tree of top run 13, so
# it stays capped and in a catch, and the flow goes on with what is left,
# which the reports list. The cap is 12% of the instances, since the tap
# inputs alone can take two buffers each.
repair_hold 10 12
global_connect

# LEGALIZE
# Without optimize_mirroring, which gave this stage a different
# orientation for three to five tap capture cells on each run of one input
# (detail_place.tcl).
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach sta_corner {slow fast} {
  foreach side {max min} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $side -corner $sta_corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "%s %s %s worst slack %.1f ps" {repaired} $sta_corner [dict get {max setup min hold} $side] $worst]
  }
}
report_tns
write_db $::env(TOP_OUT)
