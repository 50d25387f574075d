set platform $::env(FLOW_HOME)/platforms/asap7
set views build/willow_top/views
set mode [expr {[info exists ::env(TOP_MODE)] ? $::env(TOP_MODE) : "flow"}]

# LIBERTY
# SS for setup and placement, FF for hold. The lane's view follows the
# mode, and the flow takes the functional one.
source $platform/liberty_suppressions.tcl
set corner [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "SS"}]
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
set lane_mode [expr {$mode eq "flow" ? "func" : $mode}]
read_liberty $views/willow_lane_${lane_mode}_[dict get {SS slow FF fast} $corner].lib

# DATABASE
if {[info exists ::env(TOP_IN)]} {
  read_db $::env(TOP_IN)
  read_sdc constraints/willow_top/$mode.sdc
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL*}
}
