# ECO on the routed top: buffers where the extracted wires leave slew or
# hold misses that repair after global route did not reach.
#
# Top run 20 left 115 paths from the tap capture flops to the retime
# registers at up to -43.8 ps (SS) and -26.8 ps (FF) after routing. The
# capture flops lead the mean on purpose, and repair at global route had
# stopped with misses of 19.7 and 22.6 ps and no message.
# PARASITICS
# Extraction runs in a session of its own, since in this one it dropped the
# router's patches and the router then found 400,000 violations. Its result
# is read before the constraints, so that the port budgets count from the
# register that sign-off chooses on its extracted wires.
exec env TOP_IN=$::env(TOP_IN) TOP_SPEF=build/willow_top/eco_before.spef [info nameofexecutable] -exit -no_init \
  flow/willow_top/eco_extract.tcl > build/willow_top/logs/eco_extract.log 2>@ stderr
set ::top_spef build/willow_top/eco_before.spef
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
# is repaired with the 5 ps margin of top run 20. The tap capture flops no
# longer take 10 ps more hold uncertainty here: the 10.2 ps by which run
# 20's sign-off read their hold below the flow's extraction came from the
# reference register, which the stages then chose on arrivals without
# wires. With it, run 22's hold repair saw the taps' setup slack from the
# wrong register and put an HB4xp67 (40 ps at FF, 102 ps at SS) on 1,415 tap
# inputs, and sign-off then read -63.5 ps of setup on them.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# TAP HOLD
# Sign-off times FF alone, and counts the tap budgets from the register
# nearest the FF mean; this session, with both corners, counts them from
# the register nearest the mean at both. On top run 38's final database
# this session read the taps 4.6 ps above sign-off's FF session
# (tap_valid[3]: +11.0 ps here, +6.5 ps at FF alone; the references'
# early arrivals at FF 315.9 and 311.3 ps). Flat timing counts them from
# the mean over every register, the lanes' included, another 7.8 ps lower
# (tap_valid[3] at -1.3 ps, tap_data[567] at -0.5 ps; reference at
# 303.6 ps). Hold repair here therefore counts the taps' minimum input
# delay lower by the two references' difference in early arrival at FF,
# plus what a tap path needs at FF alone beyond the repair margin of 5 ps
# (tap_hold_ff), so that flat timing reads about 0.5 ps or more. The FF
# mean is measured as sign-off measures it; a first version that compared
# the references' mean arrivals took a latch's falling edge and repaired
# the taps 19.9 ps lower (run 40, stopped at its routing).
set tap_hold_ff 8.5
set core_reference {}
foreach key [array names ::clock_arrival::chosen clk,*] {
  set core_pin $::clock_arrival::chosen($key)
  set core_reference [list -clock clk -reference_pin $core_pin]
}
if {![llength $core_reference]} {
  error "eco: no reference register of clk chosen by the constraints"
}
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
if {![dict exists $clock_means fast]} {
  error "eco: no fast arrival of clk at its registers"
}
set fast_mean [dict get $clock_means fast]
set fast_pin ""
set fast_off 1e9
dict for {pin corners} $clock_pins {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising clk fast]} continue
  set off [expr {abs([dict get $rising clk fast] - $fast_mean)}]
  if {$off < $fast_off} {
    set fast_off $off
    set fast_pin $pin
  }
}
if {$fast_pin eq ""} {
  error "eco: no register of clk nearest the FF mean"
}
set reference_gap [expr {[get_property $core_pin arrival_min_rise] - [get_property $fast_pin arrival_min_rise]}]
set tap_hold_extra [expr {max(0.0, $tap_hold_ff - 5 + $reference_gap)}]
puts [format "eco: tap hold counted from %s; FF alone from %s, %.1f ps earlier at FF; taps repaired %.1f ps lower" \
  [get_full_name $core_pin] [get_full_name $fast_pin] $reference_gap $tap_hold_extra]

# TAP HOLD CELLS
# The tap inputs take their hold cells at the tree stage and at global
# route, on estimated wires, with 10 ps of margin. On top run 25's routed
# database, before its ECO stage and with the same cells, the 776 tap paths
# read 16.9 ps more hold slack at FF on the extracted wires than on the
# global routes (median; 4.1 ps at the tenth percentile, 26.9 ps at the
# ninetieth), 28.2 ps in all at the median, while their setup at SS stayed
# within 1 ps at the median. A tap path gives back its hold cells, one at a
# time, while its hold slack on this extraction stays tap_hold_keep ps
# above the margin to which the taps are repaired below (5 ps and
# tap_hold_extra); removing one costs its delay at FF and 1 ps for the longer
# wire. Top run 45 kept 5 ps above the 5 ps
# margin alone: it gave back 307 cells, and sign-off then read the taps'
# hold at FF at 14.2 ps and more (median 19.2 ps), with 1,656 hold cells on
# the 776 tap paths, 8.64% of the top's cell area against 8%.
# The tap paths' hold cells are buffers: the second repair pass takes the
# ordinary buffers where a delay cell would break setup, and the smallest
# of them is BUFx2 (0.0729 um2). Top run 47 ended with 1,870 BUFx2 hold
# cells on the 776 tap paths (136.3 um2 of the 226.1 um2 of hold cells,
# 8.07% of the top's cell area against 8%), with hold at FF of 13.4 ps and
# more on the tap ports (median 18.4 ps) and setup at SS of 7.0 ps and more
# (median 19.1 ps) in sign-off's sessions. The kit's HB1xp67 takes 0.0583
# um2 and, in its tables at 20 ps of input slew and 1.44 fF, 15.6 ps (FF)
# and 27.8 ps (SS) where BUFx2 takes 17.1 and 29.9 ps, with 0.34 fF of
# input capacitance against 0.58 fF: it drives as well, is faster at both
# corners and is 20% smaller. Every buffer among a tap path's hold cells
# becomes an HB1xp67 before the give-back, so that the give-back reads
# their delays, and the hold repair below adds cells where a tap path
# falls under its margin by the faster cells.
set tap_hold_keep 2
proc tap_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list $chain [lindex $loads 0]]
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return [list $chain ""]
}
set tap_chains {}
set tap_cells [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^tap_(data|valid)\[} [$bterm getName]]} continue
  lassign [tap_chain $bterm] chain endpoint
  foreach inst $chain {
    dict set tap_cells [$inst getName] 1
  }
  lappend tap_chains [list $chain $endpoint]
}
if {[llength $tap_chains] != 776} {
  error "eco: [llength $tap_chains] tap ports, 776 expected"
}
set tap_small [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
if {$tap_small eq ""} {
  error "eco: no HB1xp67_ASAP7_75t_R in the loaded libraries"
}
set tap_swapped 0
foreach name [dict keys $tap_cells] {
  set inst [$block findInst $name]
  if {![string match hold* $name] || ![string match BUF* [[$inst getMaster] getName]]} continue
  replace_cell [get_cells $name] $tap_small
  if {[[$inst getMaster] getName] ne "HB1xp67_ASAP7_75t_R"} {
    error "eco: $name stayed [[$inst getMaster] getName]"
  }
  incr tap_swapped
}
puts "eco: $tap_swapped tap hold cells made HB1xp67_ASAP7_75t_R"
set tap_removed {}
foreach entry $tap_chains {
  lassign $entry chain endpoint
  if {$endpoint eq ""} continue
  # Database names carry their brackets escaped, as get_pins takes them.
  set slack [get_property [get_pins "[[$endpoint getInst] getName]/[[$endpoint getMTerm] getName]"] slack_min]
  set budget [expr {$slack - 5 - $tap_hold_extra - $tap_hold_keep}]
  foreach inst $chain {
    if {![string match hold* [$inst getName]]} continue
    set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_min_rise] - [get_property [get_pins [$inst getName]/A] arrival_min_rise]}]
    if {$delay + 1 > $budget} continue
    set budget [expr {$budget - $delay - 1}]
    lappend tap_removed [$inst getName]
  }
}
# Each cell is taken out through the database, so that the incremental
# global route reroutes the joined nets: remove_buffers stopped here with
# GRT-0703 (no segment of the routing at the pin) on run 25's database.
proc take_out {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
}
set cells_before [llength [$block getInsts]]
foreach name $tap_removed {
  take_out $name
}
if {[llength [$block getInsts]] != $cells_before - [llength $tap_removed]} {
  error "eco: removing [llength $tap_removed] tap hold cells took [expr {$cells_before - [llength [$block getInsts]]}] cells"
}
puts "eco: [llength $tap_removed] tap hold cells removed"

# OTHER HOLD CELLS
# Off the tap inputs, hold repair before routing also works on estimated
# wires. On top run 37's final database, read in one session for each
# corner and mode as sign-off reads them, the 1,936 hold cells off the tap
# inputs had a median of 30.2 ps of hold slack through them at FF on the
# paths from u_lane_sum.capture_score (384 cells) and 47.3 ps behind logic
# gates (115 cells), where a BUFx2 takes 10.8 ps and an HB4xp67 37.8 ps; at
# SS their slack was higher still. The top's hold cells were 8.33% of its
# cell area against 8%. Each such cell, most slack first, is given back
# while the hold slack through it, less its own delay at that corner and
# 1 ps for the longer wire, stays hold_keep ps above the repair margin of
# 5 ps at both corners. The timing is updated after each removal, so a
# chain of cells is counted as a whole. A cell that drives a port stays.
# The cells on the paths from the other input ports stay as they are: their
# budgets count from a reference register too, and in top run 41, which
# resized them, flat timing read dec_ready to
# u_dec_port.dec_valid at -3.6 ps at FF (two HB4xp67 made
# an HB1xp67 and an HB3xp67).
set hold_keep 5
set port_cells [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk}} continue
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    dict set port_cells [$inst getName] 1
    set net [[$inst findITerm Y] getNet]
  }
}
proc hold_room {name} {
  set room 1e9
  foreach sta_corner {slow fast} {
    set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $sta_corner -group_path_count 1] 0]
    if {$path eq ""} continue
    set at_a ""
    set at_y ""
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {$pin_name eq "$name/A"} {
        set at_a [get_property $point arrival]
      } elseif {$pin_name eq "$name/Y"} {
        set at_y [get_property $point arrival]
      }
    }
    if {$at_a eq "" || $at_y eq ""} {
      error "eco: the $sta_corner hold path through $name/Y does not pass its input and output"
    }
    set room [expr {min($room, [get_property $path slack] - ($at_y - $at_a))}]
  }
  return $room
}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name] || [dict exists $tap_cells $name] || [dict exists $port_cells $name]} continue
  set out_net [[$inst findITerm Y] getNet]
  set in_net [[$inst findITerm A] getNet]
  if {$out_net eq "NULL" || $in_net eq "NULL" || [llength [$out_net getBTerms]]} continue
  set slack [get_property [get_pins $name/Y] slack_min]
  if {$slack < 5 + $hold_keep + 1 + 4} continue
  lappend candidates [list $name $slack]
}
set other_removed {}
set other_um2 0.0
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  set name [lindex $candidate 0]
  if {[hold_room $name] - 1 < 5 + $hold_keep} continue
  set master [[$block findInst $name] getMaster]
  set other_um2 [expr {$other_um2 + double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
  take_out $name
  lappend other_removed $name
}
puts [format "eco: %d other hold cells removed (%.1f um2) of %d with room" [llength $other_removed] $other_um2 [llength $candidates]]

# SMALLER DELAY CELLS
# A delay cell that has to stay may still hold more delay than its path
# needs: top run 37's final database kept 1,419 HB4xp67 cells (36.4 ps at
# FF, 73.1 ps at SS, 0.102 um2), and on top run 37's, read one corner and
# mode a session, 1,101 of them had the room for a smaller one by their
# own path's slack alone (HB3xp67 27.9 ps and 0.087 um2, HB2xp67 20.2 ps
# and 0.073 um2, HB1xp67 13.3 ps and 0.058 um2; FF and SS delays at the
# smallest load in the kit's tables). Each delay cell off the tap inputs,
# most slack first, takes the smallest of these whose hold slack through
# it stays hold_keep ps above the repair margin at both corners; the others
# are tried in turn, and the cell stays as it was if none keeps the slack.
set delay_sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
proc hold_through {name} {
  set worst 1e9
  foreach sta_corner {slow fast} {
    set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $sta_corner -group_path_count 1] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set resized {}
set resized_um2 0.0
set sized_candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name] || [dict exists $tap_cells $name] || [dict exists $port_cells $name]} continue
  if {![regexp {^(HB[234]xp67)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  set slack [get_property [get_pins $name/Y] slack_min]
  if {$slack < 5 + $hold_keep + 7} continue
  lappend sized_candidates [list $name $slack $size $vt]
}
foreach candidate [lsort -real -decreasing -index 1 $sized_candidates] {
  lassign $candidate name slack size vt
  set inst [get_cells $name]
  set original [lindex [get_lib_cells */${size}_ASAP7_75t_$vt] 0]
  set area_before [expr {double([[[$block findInst $name] getMaster] getWidth])}]
  foreach smaller [lrange $delay_sizes 0 [expr {[lsearch $delay_sizes $size] - 1}]] {
    set cell [lindex [get_lib_cells -quiet */${smaller}_ASAP7_75t_$vt] 0]
    if {$cell eq ""} {
      error "eco: no ${smaller}_ASAP7_75t_$vt in the loaded libraries"
    }
    replace_cell $inst $cell
    if {[hold_through $name] >= 5 + $hold_keep} {
      set master [[$block findInst $name] getMaster]
      set resized_um2 [expr {$resized_um2 + ($area_before - [$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
      lappend resized "$name $size $smaller"
      break
    }
    replace_cell $inst $original
  }
}
puts [format "eco: %d delay cells replaced by smaller ones (%.1f um2) of %d with room" [llength $resized] $resized_um2 [llength $sized_candidates]]

repair_design -slew_margin 10 -cap_margin 10

# LONG WIRES ON LOW LAYERS
# Some long nets in the spine are routed on M2 and M3, which repair does
# not mend, since it buffers by its estimate of an upper-layer wire: the
# scan_in[51] net of top runs 21 and 22 ran 155 um from a BUFx12 to
# place4135 and read 0.351 ns of slew at SS at sign-off. A net of one load,
# 60 um or longer, whose load comes within 20% of the 0.32 ns slew limit
# on the extracted wires gets a buffer halfway from its driver. Lane pins
# state no slew limit.
set halfway {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq "NULL" || $load eq "" || [[[$load getInst] getMaster] isBlock]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$load getAvgXY] found load_x load_y
  if {abs($driver_x - $load_x) + abs($driver_y - $load_y) < 60000} continue
  set pin [get_pins [$load getName]]
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) < 256} continue
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [list [$load getName]] \
    -buffer_name halfway[llength $halfway] -net_name halfway_net[llength $halfway] \
    -location [list [expr {($driver_x + $load_x) / 2000.0}] [expr {($driver_y + $load_y) / 2000.0}]]
  lappend halfway [$load getName]
}
puts "eco: [llength $halfway] buffers halfway along long nets: [join $halfway {, }]"
# Setup: the best-offset select's paths run between two gate copies, whose
# routed trees part at the row node, and top run 21 missed by 40.3 ps there
# once routed where global route read -2.6 ps. The data path is repaired on
# the extracted wires, with the margin of the stages before.
# Routing every net again moves the select's long wires: its worst
# endpoint went from +5.0 ps, as repaired on the first extraction, to
# -33.6 ps in top run 25, and from +5.0 to -26.7 ps in run 28. The select's
# registers (146 clock pins) are repaired here with 25 ps more setup
# uncertainty, which is taken off again before the reroute.
set select_clocks [get_pins -of_objects [get_cells {u_best_select.node_hyp* u_best_select.node_score* u_best_select.node_lane* u_best_select.right_first*}] -filter "name == CLK"]
if {[llength $select_clocks] != 146} {
  error "eco: [llength $select_clocks] select clock pins, 146 expected"
}
set_clock_uncertainty -setup 52 $select_clocks
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -verbose
unset_clock_uncertainty -setup $select_clocks
# dec_ready, the other input that counts from clk, is repaired the same way.
set tap_ports [get_ports {tap_valid[*] tap_data[*] dec_ready}]
set_input_delay {*}$core_reference -min [expr {-$tap_hold_extra}] $tap_ports
repair_hold 5 12
set_input_delay {*}$core_reference -min 0 $tap_ports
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
