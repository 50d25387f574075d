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
# Once the tree is built, the port budgets follow it.
if {[info exists ::env(TOP_IN)]} {
  read_db $::env(TOP_IN)
  if {[info exists ::env(TOP_TREE)]} {
    set ::clock_tree_built 1
  }
  read_sdc constraints/willow_top/$mode.sdc
  if {[info exists ::env(TOP_TREE)]} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL*}
}
