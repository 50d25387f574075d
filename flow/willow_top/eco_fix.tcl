# ROUTED FIX: THE LAST HOLD MISSES AND SPARE TAP HOLD CELLS
# The ECO stage repairs hold on its first extraction and then routes every
# net again; the hold stage can only swap cells for RVT. In top run 46 two
# paths from tap capture to retime stayed at -4.02 and -0.39 ps at FF
# after the hold stage (u_tap_capture.lane_tap_data[207] and [408], every
# cell on them RVT already), and the top's hold cells were 8.07% of its
# cell area against 8%, while sign-off had read the tap paths' hold at FF
# at 14.2 ps and more (median 19.2 ps) in top run 45.
#
# This stage reads the hold stage's database as sign-off reads it, one
# corner and one mode a session (eco_fix_read.tcl), on the ECO stage's
# extracted wires. Each endpoint still under the hold stage's margin takes
# a BUFx2 in front of its pin, where setup at SS keeps fix_setup_keep ps
# beyond that buffer's delay. A tap path gives back its hold cells, one at
# a time, while its hold slack stays fix_tap_keep ps above the hold stage's
# tap margin at FF and fix_keep ps above its margin at SS after each cell's
# delay and 1 ps for the longer wire. The RVT cells on a path whose setup at
# SS, in any mode, is under fix_setup_margin become LVT, whose pins are
# drawn as the RVT cells' are. Only the nets whose pins changed lose their
# wires, and the router routes them again on the routed database.
set ::eco_fix_margin 2
set ::eco_fix_tap_margin 8
set fix_tap_keep 3
set fix_keep 3
set fix_setup_keep 15
set fix_buffer BUFx2_ASAP7_75t_R
set fix_buffer_ss_delay 25
set fix_setup_margin 2
set spef build/willow_top/eco_after.spef
if {![file exists $spef]} {
  error "eco fix: no $spef from the ECO stage"
}
set work build/willow_top/eco_fix
file delete -force $work
file mkdir $work

proc read_session {corner mode out {setup_pins ""}} {
  set env_setup [expr {$setup_pins eq "" ? {} : [list ECO_FIX_SETUP_PINS=$setup_pins]}]
  exec env TOP_IN=$::env(TOP_IN) TOP_MODE=$mode TOP_CORNER=$corner TOP_TREE=1 \
    ECO_FIX_SPEF=$::spef_in ECO_FIX_OUT=$out ECO_FIX_MARGIN=$::eco_fix_margin ECO_FIX_TAP_MARGIN=$::eco_fix_tap_margin \
    ECO_FIX_SETUP_MARGIN=$::fix_setup_margin \
    {*}$env_setup [info nameofexecutable] -exit -no_init -threads [thread_count] flow/willow_top/eco_fix_read.tcl \
    > build/willow_top/logs/eco_fix_${corner}_$mode.log 2>@ stderr
  if {![file exists $out]} {
    error "eco fix: the $corner session in $mode wrote nothing"
  }
  set channel [open $out]
  set lines [lsearch -all -inline -not [split [read $channel] "\n"] {}]
  close $channel
  return $lines
}

# READING
# FF in each mode gives the endpoints under the margin, and in func the tap
# paths; SS in func gives the taps again and setup at those endpoints.
set ::spef_in $spef
set left [dict create]
set tap_slack [dict create]
set tap_cells [dict create]
set cell_delay [dict create]
set setup_slack [dict create]
set late_cells [dict create]
proc take_lines {corner lines} {
  foreach line $lines {
    switch -- [lindex $line 0] {
      left {
        set pin [lindex $line 1]
        if {![dict exists $::left $pin] || [lindex $line 2] < [dict get $::left $pin]} {
          dict set ::left $pin [lindex $line 2]
        }
      }
      tap {
        dict set ::tap_slack $corner [lindex $line 1] [lindex $line 3]
      }
      cell {
        dict set ::cell_delay $corner [lindex $line 2] [lindex $line 3]
        if {$corner eq "FF"} {
          dict lappend ::tap_cells [lindex $line 1] [lindex $line 2]
        }
      }
      setup {
        dict set ::setup_slack [lindex $line 1] [lindex $line 2]
      }
      late {
        puts "eco fix: setup at SS [lrange $line 1 2] ps"
      }
      rvt {
        dict set ::late_cells [lindex $line 1] [lindex $line 2]
      }
    }
  }
}
foreach mode {func capture shift} {
  take_lines FF [read_session FF $mode $work/FF_$mode.txt]
}
set pins_file $work/left_pins.txt
set channel [open $pins_file w]
puts $channel [join [dict keys $left] "\n"]
close $channel
take_lines SS [read_session SS func $work/SS_func.txt $pins_file]
foreach mode {capture shift} {
  take_lines SS [read_session SS $mode $work/SS_$mode.txt]
}

# CHOICES
set inserts {}
dict for {pin slack} $left {
  if {![dict exists $setup_slack $pin]} {
    puts [format "eco fix: %s at %.2f ps hold takes no buffer: its setup was not read" $pin $slack]
    continue
  }
  set setup [dict get $setup_slack $pin]
  if {$setup < $fix_buffer_ss_delay + $fix_setup_keep} {
    puts [format "eco fix: %s at %.2f ps hold takes no buffer: setup %.2f ps at SS" $pin $slack $setup]
    continue
  }
  lappend inserts $pin
  puts [format "eco fix: %s at %.2f ps hold takes a %s (setup %.2f ps at SS)" $pin $slack $fix_buffer $setup]
}
set removals {}
dict for {port cells} $tap_cells {
  if {![dict exists $tap_slack FF $port] || ![dict exists $tap_slack SS $port]} continue
  set budget_ff [expr {[dict get $tap_slack FF $port] - $::eco_fix_tap_margin - $fix_tap_keep}]
  set budget_ss [expr {[dict get $tap_slack SS $port] - $::eco_fix_margin - $fix_keep}]
  foreach name $cells {
    if {![dict exists $cell_delay SS $name]} continue
    set delay_ff [expr {[dict get $cell_delay FF $name] + 1}]
    set delay_ss [expr {[dict get $cell_delay SS $name] + 1}]
    if {$delay_ff > $budget_ff || $delay_ss > $budget_ss} continue
    set budget_ff [expr {$budget_ff - $delay_ff}]
    set budget_ss [expr {$budget_ss - $delay_ss}]
    lappend removals $name
  }
}
puts "eco fix: [llength $inserts] hold buffers to insert, [llength $removals] tap hold cells to give back"

# EDITS
source flow/willow_top/load.tcl
set block [ord::get_db_block]
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set touched {}
proc take_out {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco fix: no instance $name"
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
  return [$in_net getName]
}
foreach name $removals {
  lappend touched [take_out $name]
}
set count 0
foreach pin $inserts {
  set object [sta::find_pin $pin]
  if {$object eq "NULL" || $object eq ""} {
    error "eco fix: no pin $pin"
  }
  set net [get_nets -of_objects $object]
  lappend touched [get_full_name $net]
  set inst [$block findInst [get_full_name [get_cells -of_objects $object]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $object]]]]
  }
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $fix_buffer -load_pins $object -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_fix_hold_$count -net_name eco_fix_net_$count
  incr count
}
set swapped 0
dict for {name master} $late_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set lvt [[ord::get_db] findMaster [string map {_75t_R _75t_L} $master]]
  if {$inst eq "NULL" || $lvt eq "NULL"} {
    error "eco fix: cannot swap $name ($master) to LVT"
  }
  $inst swapMaster $lvt
  incr swapped
}
puts "eco fix: $swapped cells on late paths swapped to LVT"
global_connect
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file build/willow_top/reports/eco_fix_congestion.rpt

# ROUTING
# The nets whose pins changed, and the new nets, are routed again; the
# rest keep their wires. A net that the router then finds without a pin
# access (DRT-1231, met on the lane) would stop it: the nets of the
# changed cells' neighbours then lose their wires too, once.
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco fix: touched net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco fix: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $rerouted nets routed again"
if {[catch {detailed_route -output_drc build/willow_top/reports/eco_fix_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  puts "eco fix: the router stopped: $message"
  error "eco fix: routing the changed nets failed"
}
set markers 0
if {[file exists build/willow_top/reports/eco_fix_drc.rpt]} {
  set channel [open build/willow_top/reports/eco_fix_drc.rpt]
  set markers [llength [regexp -all -inline {violation type} [read $channel]]]
  close $channel
}
puts "eco fix: $markers router markers"
write_db $::env(TOP_OUT)

# RESULT
exec env TOP_IN=$::env(TOP_OUT) TOP_SPEF=build/willow_top/eco_fix.spef [info nameofexecutable] -exit -no_init \
  flow/willow_top/eco_extract.tcl > build/willow_top/logs/eco_fix_extract.log 2>@ stderr
set ::spef_in build/willow_top/eco_fix.spef
set ::env(TOP_IN) $::env(TOP_OUT)
foreach mode {func capture shift} {
  foreach corner {FF SS} {
    foreach line [read_session $corner $mode $work/after_${corner}_$mode.txt] {
      if {[lindex $line 0] in {left late}} {
        puts "eco fix: after, $mode $corner [lrange $line 0 2]"
      }
    }
  }
}
