# Lane views for the top: an abstract, and a timing model for each mode and
# corner. Each is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output, and the lane's
# case analysis differs by mode.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(LANE_CORNER)
set mode $::env(LANE_MODE)

# LIBERTY
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# LANE DATABASE
# The constraints leave the input drivers out here, since the model would
# count them into every arc. A routed lane brings its tree and SPEF.
read_db $::env(LANE_ODB)
set routed [expr {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""}]
set ::sdc_views 1
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(LANE_SDC_DIR)/$mode.sdc
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(LANE_SPEF)
} elseif {[llength [[ord::get_db_block] getInsts]]} {
  estimate_parasitics -placement
}

# VIEWS
set view_name willow_lane_${mode}_[dict get {SS slow FF fast TT typical} $corner]
write_timing_model -library_name $view_name -cell_name willow_lane $::env(VIEWS_DIR)/$view_name.lib
if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/willow_lane.lef
}
