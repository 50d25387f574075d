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
# Hold keeps 10 ps for the difference between the lanes' views and flat
# timing.
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_connect

# LEGALIZE
detailed_placement
optimize_mirroring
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
