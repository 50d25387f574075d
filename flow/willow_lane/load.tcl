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
