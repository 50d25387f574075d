set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)/$level
set platform $::env(FLOW_HOME)/platforms/asap7

# DATABASE
# At SS with the tree propagated and sign-off's SS extraction, as the views
# are written. The input drivers stay in, so that the constraints are the
# ones that sign-off reads.
if {$level eq "willow_top"} {
  set ::env(TOP_IN) build/willow_top/final.odb
  set ::env(TOP_MODE) $mode
  set ::env(TOP_CORNER) SS
  set ::env(TOP_TREE) 1
  set ::top_spef $::env(HANDOFF_DIR)/willow_top/willow_top_SS.spef
  source flow/willow_top/load.tcl
} else {
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_db build/willow_lane/final.odb
  # Sign-off's extraction is read before the constraints, so that the port
  # budgets count from the register that sign-off chose.
  read_spef $::env(HANDOFF_DIR)/willow_lane/willow_lane_SS.spef
  set ::clock_tree_built 1
  read_sdc constraints/willow_lane/$mode.sdc
  set_propagated_clock [all_clocks]
}

# CONSTRAINTS
file mkdir $out/sdc
write_sdc -no_timestamp $out/sdc/${level}_$mode.sdc

# TYPICAL-ONLY CELLS ON PORT PATHS
# A timing model rests on a cell's view only where a path from or to a port
# passes it. The count decides the estimate mark of this mode's views.
set typical_cells {}
foreach name $::env(HANDOFF_TYPICAL_ONLY) {
  lappend typical_cells {*}[get_cells -quiet -hierarchical -filter "ref_name == $name"]
}
set typical_pins [get_pins -quiet -of_objects $typical_cells]
set port_paths 0
if {[llength $typical_pins]} {
  incr port_paths [llength [find_timing_paths -from [all_inputs] -to $typical_pins]]
  incr port_paths [llength [find_timing_paths -from $typical_pins -to [all_outputs]]]
}
set count_file [open $::env(HANDOFF_WORK)/${level}_$mode.typical w]
puts $count_file "$port_paths [llength $typical_cells]"
close $count_file
puts "typical-only cells [llength $typical_cells], port paths through them $port_paths"

# NETLISTS
# Cells without a signal pin (fill, decap, taps) stay out, as in sign-off's
# own netlists.
if {$mode eq "func"} {
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    set signals 0
    foreach pin [[[ord::get_db] findMaster $master] getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $out/$level.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out/$level.pg.v
}
