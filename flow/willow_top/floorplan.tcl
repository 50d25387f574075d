source flow/willow_top/load.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/willow_lane.lef
read_verilog $::env(TOP_NETLIST)
link_design willow_top
read_sdc constraints/willow_top/flow.sdc

# DIE
source flow/willow_top/sizes.tcl
# The core stops two rows short of each die edge, so that the outer rails
# and their vias stay inside the die.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.54 0.54 [expr {$die_width - 0.54}] [expr {$die_height - 0.54}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "lane %.3f x %.3f um, die %.3f x %.3f um" $lane_width $lane_height $die_width $die_height]
puts [format "west strip %.3f, spine %.3f, east strip %.3f, channel %.3f, north strip %.3f, south strip %.3f um" \
  $west_x [expr {$east_x - $west_x - $lane_width}] [expr {$die_width - $east_x - $lane_width}] \
  [expr {$row_step - $lane_height}] [expr {$die_height - $south_y - 3 * $row_step - $lane_height}] $south_y]

write_db $::env(TOP_OUT)
