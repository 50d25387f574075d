# Hold ECO on the routed lane: the LVT cells on hold paths that keep less
# than their margin at FF in any sign-off mode become RVT in place.
#
# Repair sees the flow constraints, and sign-off counts the port budgets
# from the register at the mean arrival of each mode. In lane run 21
# sign-off read tap_valid to u_tap_in.valid 0.4 ps short at FF in func and
# 0.8 ps short in shift and capture, and in lane run 22 one path inside the
# lane 0.5 ps short. An RVT cell has the LVT cell's footprint and pins, so
# no cell moves and no wire is routed again.
source flow/willow_lane/load.tcl
lane_open_routed eco
set block [ord::get_db_block]
set db [ord::get_db]

# PATHS
# A path from an input keeps 10 ps, which covers the difference between this
# session's port reference and sign-off's: in lane run 21 this session read
# the tap_valid path at +6.6 ps in shift and capture where sign-off read
# -0.8 ps. A path inside the lane keeps 3 ps for the extraction alone.
set input_margin 10
set margin 3
set cells {}
foreach mode {func shift capture} {
  exec env LANE_MODE=$mode LANE_HOLD_MARGIN=$input_margin LANE_HOLD_MARGIN_INTERNAL=$margin [info nameofexecutable] -exit -no_init \
    -threads [ord::thread_count] flow/willow_lane/eco_hold_paths.tcl > $lane_build/logs/eco_hold_$mode.log 2>@ stderr
  set list [open $lane_build/reports/eco_hold_$mode.txt]
  foreach line [split [read $list] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^path (\S+) (\S+) (-?[0-9.]+) (.*)$} $line -> start end slack names]} {
      error "eco_hold: unparsed line of eco_hold_$mode.txt: $line"
    }
    puts "eco_hold: $mode $start to $end at $slack ps: $names"
    foreach name $names {
      if {$name ni $cells} {
        lappend cells $name
      }
    }
  }
  close $list
}

# SWAPS
foreach name $cells {
  # The database keeps the brackets of a name escaped.
  set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
  if {$inst eq "NULL"} {
    error "eco_hold: $name is not in the database"
  }
  set from [[$inst getMaster] getName]
  set to [regsub {_L$} $from {_R}]
  set master [$db findMaster $to]
  if {$master eq "NULL"} {
    error "eco_hold: no master $to for $name"
  }
  $inst swapMaster $master
  puts "eco_hold: $name $from to $to"
}
puts "eco_hold: [llength $cells] cells swapped"
lane_save eco_hold
