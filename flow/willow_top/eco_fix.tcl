# ROUTED FIX: THE LAST HOLD AND SETUP MISSES
# The ECO stage repairs hold on its first extraction and then routes every
# net again; the hold stage after it can only swap cells for RVT, and the
# swap stage reads setup in the flow's session alone. In top run 46 two
# paths from tap capture to retime stayed at -4.02 and -0.39 ps of hold at
# FF after the hold stage (u_tap_capture.lane_tap_data[207] and [408],
# every cell on them RVT already), and sign-off read u_lane7/ring_out_data[7]
# to its port at -0.95 ps at SS in shift and capture, a bound that no flow
# session reads.
#
# This stage reads the hold stage's database as sign-off reads it, one
# corner and one mode a session (eco_fix_read.tcl), on the ECO stage's
# extracted wires. Each endpoint still under the hold stage's margin takes
# a BUFx2 in front of its pin, where setup at SS keeps fix_setup_keep ps
# beyond that buffer's delay; only the nets whose pins changed lose their
# wires, and the router routes them on the routed database. The RVT cells
# on a path whose setup at SS, in any mode, is under fix_setup_margin then
# become LVT, whose pins are drawn as the RVT cells' are, so their routes
# stay.
#
# A first version also gave back 196 tap hold cells whose hold slack stood
# well above the margin (commit d8b9aca, on top run 46's databases). Its
# router run, with 200 nets to route among the routed top, ended its first
# pass with 144 markers and stopped in its second with DRT-1231 on a pin
# that no change had touched (u_best_select.node_lane[1][1]/SI). This stage therefore inserts the
# hold buffers alone; the router stops on such a pin are met by taking
# that pin's instance's nets out too and routing again, up to three times.
set ::eco_fix_margin 2
set ::eco_fix_tap_margin 8
set ::fix_setup_margin 2
set fix_setup_keep 15
set fix_buffer BUFx2_ASAP7_75t_R
set fix_buffer_ss_delay 25
set spef build/willow_top/eco_after.spef
if {![file exists $spef]} {
  error "eco fix: no $spef from the ECO stage"
}
set work build/willow_top/eco_fix
file delete -force $work
file mkdir $work

proc read_session {corner mode out {setup_pins ""}} {
  set env_setup [expr {$setup_pins eq "" ? {} : [list ECO_FIX_SETUP_PINS=$setup_pins]}]
  exec env TOP_IN=$::env(TOP_IN) TOP_MODE=$mode TOP_CORNER=$corner \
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
# FF in each mode gives the endpoints under the hold margin; SS in each
# mode gives setup at those endpoints and the paths under the setup margin.
set ::spef_in $spef
set left [dict create]
set setup_slack [dict create]
set late_cells [dict create]
proc take_lines {lines} {
  foreach line $lines {
    switch -- [lindex $line 0] {
      left {
        set pin [lindex $line 1]
        if {![dict exists $::left $pin] || [lindex $line 2] < [dict get $::left $pin]} {
          dict set ::left $pin [lindex $line 2]
        }
      }
      setup {
        set pin [lindex $line 1]
        if {![dict exists $::setup_slack $pin] || [lindex $line 2] < [dict get $::setup_slack $pin]} {
          dict set ::setup_slack $pin [lindex $line 2]
        }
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
  take_lines [read_session FF $mode $work/FF_$mode.txt]
}
set pins_file $work/left_pins.txt
set channel [open $pins_file w]
puts $channel [join [dict keys $left] "\n"]
close $channel
set ff_left $left
foreach mode {func capture shift} {
  take_lines [read_session SS $mode $work/SS_$mode.txt $pins_file]
}

# CHOICES
set inserts {}
dict for {pin slack} $left {
  if {![dict exists $ff_left $pin]} {
    puts [format "eco fix: %s at %.2f ps hold at SS takes no buffer here" $pin $slack]
    continue
  }
  if {![dict exists $setup_slack $pin]} {
    error "eco fix: setup at $pin was not read"
  }
  set setup [dict get $setup_slack $pin]
  if {$setup < $fix_buffer_ss_delay + $fix_setup_keep} {
    puts [format "eco fix: %s at %.2f ps hold takes no buffer: setup %.2f ps at SS" $pin $slack $setup]
    continue
  }
  lappend inserts $pin
  puts [format "eco fix: %s at %.2f ps hold takes a %s (setup %.2f ps at SS)" $pin $slack $fix_buffer $setup]
}
puts "eco fix: [llength $inserts] hold buffers to insert, [dict size $late_cells] cells on late paths to swap to LVT"

# EDITS
source flow/willow_top/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco fix: no instance $name"
  }
  return $inst
}
proc db_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco fix: no net $name"
  }
  return $net
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set touched {}
set count 0
if {[llength $inserts]} {
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
  foreach pin $inserts {
    set object [sta::find_pin $pin]
    if {$object eq "NULL" || $object eq ""} {
      error "eco fix: no pin $pin"
    }
    lappend touched [get_full_name [get_nets -of_objects $object]]
    lassign [[db_inst [get_full_name [get_cells -of_objects $object]]] getLocation] x y
    insert_buffer -buffer_cell $fix_buffer -load_pins $object -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_fix_hold_$count -net_name eco_fix_net_$count
    incr count
  }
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
}

# ROUTING
set touched [lsort -unique $touched]
foreach name $touched {
  set net [db_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco fix: $count cells added, [llength $touched] nets routed again"
set report build/willow_top/reports/eco_fix_drc.rpt
for {set attempt 1} {[llength $touched]} {incr attempt} {
  if {![catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]} break
  if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    error "eco fix: the router stopped: $message"
  }
  set inst [db_inst [join [lrange [split [string map {\\ {}} $pin_name] /] 0 end-1] /]]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend nets [$net getName]
    }
  }
  puts "eco fix: the router found no access point for $pin_name; routing again with its nets: $nets"
}
set markers 0
if {[llength $touched] && [file exists $report]} {
  set channel [open $report]
  set markers [llength [regexp -all -inline {violation type} [read $channel]]]
  close $channel
}
puts "eco fix: $markers router markers"

# SWAPS
set swapped 0
dict for {name master} $late_cells {
  set lvt [[ord::get_db] findMaster [string map {_75t_R _75t_L} $master]]
  if {$lvt eq "NULL"} {
    error "eco fix: no LVT version of $master"
  }
  [db_inst $name] swapMaster $lvt
  incr swapped
}
puts "eco fix: $swapped cells on late paths swapped to LVT"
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
