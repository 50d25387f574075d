set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(PORT_MODE)
set sdc_dir $::env(PORT_SDC_DIR)

# LIBERTY
# Whether a port is timed does not depend on the corner, so SS alone is read.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(PORT_VIEWS)/willow_lane_${mode}_slow.lib

# DESIGN
read_verilog $::env(PORT_NETLIST)
link_design willow_top
read_sdc $sdc_dir/$mode.sdc

# INPUT PORTS
# A port counts as timed when at least one constrained setup path starts at
# it. Clock ports start no data path and are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach input [all_inputs] {
  set port [get_full_name $input]
  set base [regsub {\[.*\]$} $port {}]
  if {$port in $clock_ports} continue
  set paths [find_timing_paths -from $input -path_delay max -group_path_count 1]
  if {[llength $paths]} {
    puts "port $mode $base timed"
  } else {
    puts "port $mode $base untimed"
  }
}
puts "port_timing done $mode"
