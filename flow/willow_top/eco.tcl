# ECO on the routed top: buffers where the extracted wires leave slew or
# hold misses that repair after global route did not reach.
#
# Top run 20 left 115 paths from the tap capture flops to the retime
# registers at up to -43.8 ps (SS) and -26.8 ps (FF) after routing. The
# capture flops lead the mean on purpose, and repair at global route had
# stopped with misses of 19.7 and 22.6 ps and no message.
source flow/willow_top/load.tcl
set block [ord::get_db_block]

# NAMES
# Top run 20's tree stage gave each copy of sum_gate_enable an output net of
# the register's own name, and sign-off's extraction then left those 13
# nets without parasitics. Such nets take a name of their own.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "eco: net $name renamed ${name}_net, the name of an instance"
  }
}

# PARASITICS
# Extraction runs in a session of its own, since in this one it dropped the
# router's patches and the router then found 400,000 violations.
exec env TOP_IN=$::env(TOP_IN) TOP_SPEF=build/willow_top/eco_before.spef [info nameofexecutable] -exit -no_init \
  flow/willow_top/eco_extract.tcl > build/willow_top/logs/eco_extract.log 2>@ stderr
read_spef -corner slow build/willow_top/eco_before.spef
read_spef -corner fast build/willow_top/eco_before.spef

proc eco_report {label} {
  foreach sta_corner {slow fast} {
    foreach side {max min} {
      set worst 1e9
      foreach path [find_timing_paths -path_delay $side -corner $sta_corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      puts [format "%s %s %s worst slack %.1f ps" $label $sta_corner [dict get {max setup min hold} $side] $worst]
    }
  }
}
eco_report {eco before}

# SLEW AND HOLD
# The routed wires of top run 20 took 8 pins to 0.404 ns of slew against
# 0.32 ns at SS, though repair had kept a 20% margin on the estimate. Hold
# is repaired with the 5 ps margin of top run 20. Its sign-off still read
# -5.2 ps at FF on 102 tap inputs, 10.2 ps below the flow's own extraction,
# so in this session alone the tap capture flops take 10 ps more hold
# uncertainty than the clock's 8 ps. A wider margin everywhere would take
# every endpoint that repair left near its margin (213 endpoints missed 5 ps
# before run 20's ECO stage).
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
repair_design -slew_margin 10 -cap_margin 10
# Setup: the best-offset select's paths run between two gate copies, whose
# routed trees part at the row node, and top run 21 missed by 40.3 ps there
# once routed where global route read -2.6 ps. The data path is repaired on
# the extracted wires, with the margin of the stages before.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -verbose
set_clock_uncertainty -hold 18 [get_pins u_tap_capture.capture*/CLK]
repair_hold 5 12
global_connect
detailed_placement
check_placement -verbose

global_route -end_incremental -congestion_report_file build/willow_top/reports/eco_congestion.rpt

# ROUTING
# Every signal and clock net is routed again from its guides. Rerouting only
# the nets of the new and the moved cells left the routes of the others in
# place, and on run 22's routed database the router then found no access
# point for a register pin (DRT-1231), with either slew repair.
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
set reroute 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr reroute
  }
}
puts "eco: $added cells added, $reroute nets routed again"
detailed_route -output_drc build/willow_top/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(TOP_OUT)

# RESULT
exec env TOP_IN=$::env(TOP_OUT) TOP_SPEF=build/willow_top/eco_after.spef [info nameofexecutable] -exit -no_init \
  flow/willow_top/eco_extract.tcl > build/willow_top/logs/eco_extract_after.log 2>@ stderr
read_spef -corner slow build/willow_top/eco_after.spef
read_spef -corner fast build/willow_top/eco_after.spef
eco_report {eco after}
