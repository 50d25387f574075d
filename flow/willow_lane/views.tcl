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
# The lane takes rst_n into a synchronizer, and its own constraints bound it
# as an asynchronous input; the top drives it from a register on clk and
# times it against this view as a synchronous input. Each arc of the model
# is a single figure, taken at the transition that the port has here.
# Written with no input transition, the view allowed 21.7 ps less through
# lane 7's input buffer than flat timing read in top run 45 (-17.5 ps flat
# against +3.9 ps at the top alone). rst_n is therefore timed at
# rst_n_transition, and the view gives its pin that figure as a limit,
# which the top's repair and sign-off keep.
set rst_n_transition 60
set_input_transition $rst_n_transition [get_ports rst_n]
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(LANE_SPEF)
} elseif {[llength [[ord::get_db_block] getInsts]]} {
  estimate_parasitics -placement
}

# VIEWS
set view_name willow_lane_${mode}_[dict get {SS slow FF fast TT typical} $corner]
set lib_path $::env(VIEWS_DIR)/$view_name.lib
write_timing_model -library_name $view_name -cell_name willow_lane $lib_path
set channel [open $lib_path]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  error "views: $lib_path does not count time in ps"
}
set pin_header "pin(\"rst_n\") \{\n      direction : input;\n"
set at [string first $pin_header $text]
if {$at < 0 || [string first $pin_header $text [expr {$at + 1}]] >= 0} {
  error "views: $lib_path has no single rst_n pin header to take its limit"
}
set at [expr {$at + [string length $pin_header]}]
set text "[string range $text 0 [expr {$at - 1}]]      max_transition : $rst_n_transition;\n[string range $text $at end]"
set channel [open $lib_path w]
puts -nonewline $channel $text
close $channel
if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/willow_lane.lef
}
