set platform $::env(FLOW_HOME)/platforms/asap7
set views build/willow_top/views
set mode [expr {[info exists ::env(TOP_MODE)] ? $::env(TOP_MODE) : "flow"}]

# LIBERTY
# SS for setup and placement, FF for hold. The lane's view follows the
# mode, and the flow takes the functional one. From the clock tree on, the
# flow loads both corners at once (TOP_CORNER both).
source $platform/liberty_suppressions.tcl
set corner [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "SS"}]
set lane_mode [expr {$mode eq "flow" ? "func" : $mode}]
proc top_read_corner {corner {sta_corner ""}} {
  set corner_flag [expr {$sta_corner eq "" ? {} : [list -corner $sta_corner]}]
  foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$corner_flag [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
    }
  }
  read_liberty {*}$corner_flag $::views/willow_lane_${::lane_mode}_[dict get {SS slow FF fast TT typical} $corner].lib
}
if {$corner eq "both"} {
  define_corners slow fast
  top_read_corner SS slow
  top_read_corner FF fast
} else {
  top_read_corner $corner
}

# DATABASE
# Once the tree is built, the port budgets follow it: each counts from the
# register that at_mean_arrival finds nearest the mean clock arrival at every
# corner. That register is chosen when the constraints are read, so the
# wires are estimated first (or read, where a stage sets top_spef), with the
# clocks defined for the moment so that clock nets take their own wire RC.
# Read on arrivals without wires, the choice fell on other registers: in top
# run 22 the ECO stage timed the taps from one of them and read -6.1 ps
# where sign-off, on its extracted wires, read -63.5 ps from
# u_best_select.node_hyp[1][12].
if {[info exists ::env(TOP_IN)]} {
  read_db $::env(TOP_IN)
  source $platform/setRC.tcl
  # Clock nets route on M4 to M7 (19 to 12 mohm/um), and the platform's
  # clock estimate of 51 mohm/um made every long clock wire about 2.7 times
  # too slow on placement parasitics: the tree balanced on it came out
  # 133 ps apart between two copies at global route in top run 20.
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL*}
  if {[info exists ::env(TOP_TREE)]} {
    set ::clock_tree_built 1
    if {[info exists ::top_spef]} {
      foreach sta_corner [expr {$corner eq "both" ? {slow fast} : {{}}}] {
        read_spef {*}[expr {$sta_corner eq "" ? {} : [list -corner $sta_corner]}] $::top_spef
      }
    } else {
      create_clock -name clk -period 889 [get_ports clk]
      create_clock -name ring_clk -period 10000 [get_ports ring_clk]
      set_propagated_clock [all_clocks]
      estimate_parasitics -placement
      delete_clock [get_clocks {clk ring_clk}]
    }
  }
  read_sdc constraints/willow_top/$mode.sdc
  if {[info exists ::env(TOP_TREE)]} {
    set_propagated_clock [all_clocks]
    foreach {key pin} [array get ::clock_arrival::chosen] {
      puts "reference register: [lindex [split $key ,] 1]"
    }
  }
}

# HOLD REPAIR
# Repair takes one hold buffer, the one with the most delay for its area.
# The platform bars the HB delay cells with every *xp* cell; they are freed
# for a first pass and barred again for a second, which takes the ordinary
# buffers where a delay cell would break setup (the tap inputs). On top run
# 20's tree database the two passes took 163.0 um2 (1,121 delay cells and
# 667 buffers) where buffers alone took 203.4 um2 (2,790), with the same
# hold slack. Repair stopped with RSZ-3009 on the 1.08 ns tree of top run
# 13, so each pass is capped and in a catch, and the flow goes on with what
# is left, which the reports list.
proc repair_hold {margin cap} {
  set delay_cells [get_lib_cells {HB*xp67_ASAP7*}]
  if {![llength $delay_cells]} {
    error "no HB delay cells loaded"
  }
  unset_dont_use $delay_cells
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $cap -verbose} message]} {
    puts "hold repair with delay cells stopped: $message"
  }
  set_dont_use $delay_cells
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $cap -verbose} message]} {
    puts "hold repair stopped: $message"
  }
}
