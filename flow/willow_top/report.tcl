source flow/willow_top/load.tcl
estimate_parasitics -placement

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so in shift and capture the sum pipeline behind its gate would go untimed
# here. The report gives that gate's output a clock of its own. Sign-off
# times these registers without it.
if {$mode in {shift capture}} {
  set top_gate [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *u_top_gate*] -filter "direction == output"]
  set sum_gate [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" u_sum_gate*] -filter "direction == output"]
  create_generated_clock -name sum_clk -combinational -source $top_gate \
    -master_clock [expr {$mode eq "shift" ? "shift_ph0" : "clk"}] $sum_gate
  set_clock_uncertainty -setup 27 [get_clocks sum_clk]
  set_clock_uncertainty -hold 8 [get_clocks sum_clk]
}

# SETUP AND HOLD
puts "mode $mode, corner $corner, placed, ideal clocks, estimated wires"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# CONSTRAINTS
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators

# AREA
report_design_area
