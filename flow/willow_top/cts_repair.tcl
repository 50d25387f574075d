source flow/willow_top/load.tcl
estimate_parasitics -placement
foreach sta_corner {slow fast} {
  puts "tree, corner $sta_corner"
  report_worst_slack -max -corner $sta_corner
  report_worst_slack -min -corner $sta_corner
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
  puts "repaired, corner $sta_corner"
  report_worst_slack -max -corner $sta_corner
  report_worst_slack -min -corner $sta_corner
}
report_tns
write_db $::env(TOP_OUT)
