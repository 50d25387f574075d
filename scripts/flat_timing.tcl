set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# LIBERTY
# One corner a session, because a generated clock's latency mixes corners
# when several are loaded. The SRAMs have a typical view only.
set lib_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# NETLISTS
# The lane's netlist defines willow_lane, which the top's netlist holds as
# eight instances.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design willow_top

for {set lane 0} {$lane < 8} {incr lane} {
  set instance [get_cells u_lane$lane]
  if {[get_property $instance ref_name] ne "willow_lane"} {
    error "u_lane$lane is [get_property $instance ref_name], not willow_lane"
  }
}

# PARASITICS
# Every copy takes the lane's own extraction.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  for {set lane 0} {$lane < 8} {incr lane} {
    read_spef -path u_lane$lane $::env(FLAT_LANE_SPEF)
  }
} else {
  puts "no parasitics read"
}

# CONSTRAINTS
# The top's mode constraints reach into the lanes through their pins, so
# case analysis on test_mode holds inside every copy.
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc constraints/willow_top/$mode.sdc

# TEST CLOCK GATES
# An ICG whose SE is held at 1 passes no clock edge in OpenSTA, which would
# leave every register behind it untimed in shift and capture. A clock
# generated on such a gate's output does not help: OpenSTA finds no path
# from its master through the gate (warning 1062) and starts it at 0 ps, so
# the registers behind the lanes' gates lost the tree above them (hold down
# to -534.9 ps on top run 16). Each gate's SE pin is held at 0 here
# instead, which passes the clock with its whole latency; with SE at 0 the
# gates' enable paths are timed too, though in these modes SE keeps the
# gates open.
if {$mode in {shift capture}} {
  set gate_tests [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
  if {![llength $gate_tests]} {
    error "no clock gate test pins found"
  }
  foreach pin $gate_tests {
    set_case_analysis 0 $pin
  }
  puts "clock gate test pins held at 0: [llength $gate_tests]"
}

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# LANE SCAN ENABLE
# Each lane's scan_en comes from the clock control's register, so the top's
# case analysis on its scan_en port stops there. The lane's own constraints
# hold its scan_en at 0 in func and 1 in shift, and that is repeated on every
# copy's pin. In capture the top bounds the register's paths by 8 core cycles
# up to the lane pins, which are no endpoints in a flat netlist, so the bound
# is given again through those pins.
set lane_scan_enable [get_pins u_lane*/scan_en]
if {$mode eq "func"} {
  set_case_analysis 0 $lane_scan_enable
}
if {$mode eq "shift"} {
  set_case_analysis 1 $lane_scan_enable
}
if {$mode eq "capture"} {
  set scan_enable_register [get_fanin -flat -only_cells -startpoints_only -to [get_pins u_lane0/scan_en]]
  set_max_delay [expr {8 * 889}] -from $scan_enable_register -through $lane_scan_enable
}

# REPORTS
puts "flat mode $mode corner $corner clocks $::env(FLAT_CLOCKS)"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2
check_setup -verbose

# UNCONSTRAINED ENDPOINTS
# This sta counts an endpoint as constrained only where a clocked path
# reaches it, so its list also holds the endpoints that a set_max_delay from
# an unclocked port bounds. Each listed endpoint must match a line of
# flat_unconstrained.txt for this mode, by its own name or by the names of
# all the ports that reach it, and each such line must match an endpoint.
set reason_file [file join [file dirname [file normalize [info script]]] flat_unconstrained.txt]
set reasons {}
set handle [open $reason_file]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+)\s+(\S+)\s+(\S.*)$} $line -> modes pattern reason]} {
    error "$reason_file: cannot read the line '$line'"
  }
  foreach listed [split $modes ,] {
    if {$listed ni {func shift capture}} {
      error "$reason_file: unknown mode $listed in the line '$line'"
    }
  }
  if {$mode in [split $modes ,]} {
    lappend reasons [list $pattern $reason]
  }
}
close $handle

# Only * is a wildcard, because the names hold brackets.
proc name_matches {pattern name} {
  return [string match [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern] $name]
}

set checks [sta::check_timing_cmd 0 0 0 0 1 0 0]
if {[llength $checks] > 1 || ([llength $checks] && ![string match "*unconstrained endpoint*" [lindex $checks 0 0]])} {
  error "check_timing_cmd returned [llength $checks] lists, not the unconstrained endpoints alone"
}
set unconstrained [lrange [lindex $checks 0] 1 end]

set unlisted {}
set matched [lrepeat [llength $reasons] 0]
foreach name $unconstrained {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "unconstrained endpoint $name is no single pin or port"
  }

  # The ports that reach the endpoint; an empty list if any other startpoint does.
  set ports {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {![llength [find_timing_paths -from $start -to $pin -unconstrained]]} continue
    set start_name [get_full_name $start]
    if {[string first / $start_name] >= 0} {
      set ports {}
      break
    }
    lappend ports $start_name
  }

  set listed 0
  for {set index 0} {$index < [llength $reasons]} {incr index} {
    set pattern [lindex $reasons $index 0]
    set by_ports [expr {[llength $ports] > 0}]
    foreach port $ports {
      if {![name_matches $pattern $port]} {
        set by_ports 0
      }
    }
    if {[name_matches $pattern $name] || $by_ports} {
      lset matched $index [expr {[lindex $matched $index] + 1}]
      set listed 1
      break
    }
  }
  if {!$listed} {
    lappend unlisted "$name (from [expr {[llength $ports] ? [join $ports {, }] : {a register or no port}}])"
  }
}

puts "unconstrained endpoints: [llength $unconstrained]"
set unused {}
for {set index 0} {$index < [llength $reasons]} {incr index} {
  lassign [lindex $reasons $index] pattern reason
  puts "  [lindex $matched $index] by $pattern: $reason"
  if {[lindex $matched $index] == 0} {
    lappend unused $pattern
  }
}
foreach entry $unlisted {
  puts "  no listed reason: $entry"
}
set faults {}
if {[llength $unlisted]} {
  lappend faults "[llength $unlisted] unconstrained endpoints have no listed reason"
}
if {[llength $unused]} {
  lappend faults "the lines for [join $unused {, }] match no endpoint"
}
if {[llength $faults]} {
  error "flat timing in $mode: [join $faults {, and }]"
}
