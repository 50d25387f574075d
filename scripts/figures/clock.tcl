set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FIGURES_LEVEL)
set corner $::env(FIGURES_CORNER)

# LIBERTY
source $platform/liberty_suppressions.tcl
set lib_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$level eq "willow_top"} {
  read_liberty $::env(FIGURES_LANE_LIB)
}

read_db $::env(FIGURES_ODB)

# CONSTRAINTS
# The lane is read without its input drivers, as for its timing views, so
# its insertion delay counts from the clk port itself.
set ::clock_tree_built 1
if {$level eq "willow_lane"} {
  set ::sdc_views 1
}
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {$::env(FIGURES_SPEF) ne ""} {
  read_spef $::env(FIGURES_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ARRIVALS
# Late rising arrivals, in ps, at the clock pins of the core clock's
# edge-triggered registers.
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  if {![llength $values]} {
    error "no register clock pins"
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "count %d min %.2f mean %.2f max %.2f" [llength $values] \
    [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

set out [open $::env(FIGURES_OUT) w]
puts $out "level $level corner $corner"
puts $out "registers [arrivals [all_registers -clock clk -edge_triggered -clock_pins]]"
if {$level eq "willow_top"} {
  for {set lane 0} {$lane < 8} {incr lane} {
    puts $out "lane_pin u_lane$lane [format %.2f [get_property [get_pins u_lane$lane/clk] arrival_max_rise]]"
  }
}
close $out
