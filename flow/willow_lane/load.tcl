# Stages run from the repository root, with LANE_BUILD and LANE_VARS set by
# flow/lane.mk.

set lane_build $::env(LANE_BUILD)
source $::env(LANE_VARS)

proc lane_read_libs {} {
  source $::env(PLATFORM_TCL)
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc lane_read_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

proc lane_open {stage} {
  lane_read_libs
  read_db $::lane_build/$stage.odb
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc lane_save {stage} {
  write_db $::lane_build/$stage.odb.tmp
  file rename -force $::lane_build/$stage.odb.tmp $::lane_build/$stage.odb
}

proc lane_connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Repair after the tree sees both corners, SS for setup and FF for hold.
proc lane_read_corners {} {
  source $::env(PLATFORM_TCL)
  define_corners slow fast
  foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# The port budgets follow the tree once it is built, so the SDC is read
# with clock_tree_built set.
proc lane_open_routed {stage} {
  lane_read_corners
  read_db $::lane_build/$stage.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc lane_report {stage} {
  foreach corner {slow fast} {
    foreach side {max min} {
      set worst 1e9
      foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      puts [format "%s %s %s worst slack %.1f ps" $stage $corner [dict get {max setup min hold} $side] $worst]
    }
  }
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
