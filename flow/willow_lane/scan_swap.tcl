source flow/willow_lane/load.tcl
lane_open pdn

set db [ord::get_db]
set block [ord::get_db_block]

# EXCLUSIONS
# Registers that must keep running while the chains shift stay plain flops.
set exclusions [list]
set file [open flow/willow_lane/scan_exclusions.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(\S+)\s+(.+)$} $line -> pattern reason]} {
    lappend exclusions $pattern $reason
  }
}
close $file

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# SWAP
# The kit's scan flops have QN only, like the DFFHQN flops that synthesis
# maps to, so D, CLK and QN keep their nets. The instance is rebuilt under
# its own name, because odb swaps masters only between equal pin lists.
set flops [list]
foreach inst [$block getInsts] {
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> edge drive flavor]} {
    lappend flops [list $inst $edge $drive $flavor]
  }
}

set report [open $lane_build/reports/scan_swap.txt w]
set swapped 0
set kept 0
foreach flop $flops {
  lassign $flop inst edge drive flavor
  set name [$inst getName]
  set reason ""
  foreach {pattern text} $exclusions {
    if {[string match $pattern $name]} {
      set reason $text
      break
    }
  }
  if {$reason ne ""} {
    puts $report "kept  $name  ($reason)"
    incr kept
    continue
  }

  set master [$db findMaster SDF${edge}x${drive}_$flavor]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}
puts $report "swapped $swapped flops, kept $kept"
close $report
puts "swapped $swapped flops, kept $kept"

lane_connect_supplies
lane_save scan_swap
