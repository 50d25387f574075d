# Nets for the routed lane's ECO, written to reports/eco_nets.txt. The
# extraction drops the router's patches, so this runs in a session of its
# own and the ECO reads the list.
source flow/willow_lane/load.tcl
lane_open_routed route_repair
set block [ord::get_db_block]

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $lane_build/eco_before.spef
read_spef $lane_build/eco_before.spef
lane_report eco_before

# PINS NEAR THE LIMIT
# Pins over the Liberty limit (0.32 ns) less 3%, which covers the difference
# between this extraction and sign-off's. Every line of the report is
# either a heading or a pin.
set_max_transition [expr {320.0 * 0.97}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set over {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] ||
      [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    error "eco: unparsed line of the slew report: $line"
  }
  lappend over [list $pin $slew]
}
puts "eco: [llength $over] pins over [expr {320.0 * 0.97}] ps"

# NETS
# Each line names a net and then its pins over the mark. A tie cell's net
# never switches, and a clock net is the tree's.
set nets {}
set pins {}
foreach item $over {
  lassign $item name slew
  set cut [string last / $name]
  set inst_name [string range $name 0 [expr {$cut - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: pin $name is not on an instance"
  }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: instance $inst_name has no pin of $name"
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: net [$net getName] has no driving instance pin"
  }
  if {[$net getSigType] eq "CLOCK"} {
    puts "eco: clock net [$net getName] at $name ($slew ps) is left to the tree"
  } elseif {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
    puts "eco: [$net getName] is a tie cell's net and is left as it is"
  } else {
    if {[lsearch -exact $nets [$net getName]] < 0} {
      lappend nets [$net getName]
    }
    dict lappend pins [$net getName] $name
  }
}
set out [open $lane_build/reports/eco_nets.txt w]
foreach name $nets {
  puts $out [join [concat [list $name] [dict get $pins $name]] " "]
}
close $out
puts "eco: [llength $nets] nets to buffer: $nets"
