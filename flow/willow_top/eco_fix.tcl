# ROUTED FIX: THE LAST HOLD AND SETUP MISSES, BY SWAPS ALONE
# The ECO stage repairs hold on its first extraction and then routes every
# net again; the hold stage after it swaps the cells of a path under its
# margin for RVT, the endpoint flop included but not the flop that starts
# the path; and the swap stage reads setup in the flow's session alone. In
# top run 46 two paths from tap capture to retime stayed at -4.02 and
# -0.39 ps of hold at FF after the hold stage
# (u_tap_capture.lane_tap_data[207] and [408]: every cell from the launch
# flop's output on was RVT, the launch flop LVT), and sign-off read
# u_lane7/ring_out_data[7] to its port at -0.95 ps at SS in shift and
# capture, a bound that no flow session reads with the lane's func view.
#
# This stage reads the hold stage's database as sign-off reads it, one
# corner and one mode a session (eco_fix_read.tcl), on the ECO stage's
# extracted wires. The LVT flop that starts a path still under the hold
# stage's margin at FF becomes RVT, which takes longer from clock to
# output. The RVT cells on a path whose setup at SS, in any mode, is under
# fix_setup_margin become LVT. RVT and LVT cells have the same size and
# pins, so the routes stay. Sessions on the result then list what is left.
#
# A version that inserted hold buffers and routed their nets on the routed
# top (commits de56311 to 82d392e, on top run 46's databases) did not
# finish: with 4 nets to route the router's first pass took 16 minutes and
# reported 138 markers among the routed nets, and its second pass stopped
# with DRT-1231 on a pin that no change had touched
# (u_best_select.node_lane[1][1]/SI), as it had with 200 nets.
set ::eco_fix_margin 2
set ::eco_fix_tap_margin 8
set ::fix_setup_margin 2
set spef build/willow_top/eco_after.spef
if {![file exists $spef]} {
  error "eco fix: no $spef from the ECO stage"
}
set work build/willow_top/eco_fix
file delete -force $work
file mkdir $work

proc read_session {db corner mode out} {
  exec env TOP_IN=$db TOP_MODE=$mode TOP_CORNER=$corner \
    ECO_FIX_SPEF=$::spef ECO_FIX_OUT=$out ECO_FIX_MARGIN=$::eco_fix_margin ECO_FIX_TAP_MARGIN=$::eco_fix_tap_margin \
    ECO_FIX_SETUP_MARGIN=$::fix_setup_margin \
    [info nameofexecutable] -exit -no_init -threads [thread_count] flow/willow_top/eco_fix_read.tcl \
    > build/willow_top/logs/eco_fix_[file rootname [file tail $out]].log 2>@ stderr
  if {![file exists $out]} {
    error "eco fix: the $corner session in $mode wrote nothing"
  }
  set channel [open $out]
  set lines [lsearch -all -inline -not [split [read $channel] "\n"] {}]
  close $channel
  return $lines
}

# READING
set launch_cells [dict create]
set late_cells [dict create]
foreach corner {FF SS} {
  foreach mode {func capture shift} {
    foreach line [read_session $::env(TOP_IN) $corner $mode $work/${corner}_$mode.txt] {
      switch -- [lindex $line 0] {
        left {
          puts "eco fix: hold at $corner in $mode [lrange $line 1 2] ps"
        }
        late {
          puts "eco fix: setup at $corner in $mode [lrange $line 1 2] ps"
        }
        launch {
          if {$corner eq "FF"} {
            dict set launch_cells [lindex $line 1] [lindex $line 2]
          }
        }
        rvt {
          dict set late_cells [lindex $line 1] [lindex $line 2]
        }
      }
    }
  }
}

# SWAPS
read_db $::env(TOP_IN)
set block [ord::get_db_block]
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
proc swap {name from to} {
  set master [[ord::get_db] findMaster [string map [list $from $to] [[[db_inst $name] getMaster] getName]]]
  if {$master eq "NULL"} {
    error "eco fix: no $to version of $name"
  }
  [db_inst $name] swapMaster $master
  puts "eco fix: $name to [$master getName]"
}
dict for {name master} $launch_cells {
  swap $name _75t_L _75t_R
}
dict for {name master} $late_cells {
  swap $name _75t_R _75t_L
}
puts "eco fix: [dict size $launch_cells] launch flops to RVT, [dict size $late_cells] cells on late paths to LVT"
write_db $::env(TOP_OUT)

# RESULT
foreach corner {FF SS} {
  foreach mode {func capture shift} {
    foreach line [read_session $::env(TOP_OUT) $corner $mode $work/after_${corner}_$mode.txt] {
      if {[lindex $line 0] in {left late}} {
        puts "eco fix: after, $corner $mode [lrange $line 0 2]"
      }
    }
  }
}
