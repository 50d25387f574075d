source flow/willow_top/load.tcl
set block [ord::get_db_block]

# SCAN ENABLE
# The registered scan_en that reaches the lanes also drives the top's SE pins.
set scan_enable_net [[[$block findInst u_lane0] findITerm scan_en] getNet]

# FLOP SWAP
# The clock control and the reset synchronizer of the core clock run on the
# free-running clk, and the LFSR must step during shift, so these stay plain
# flops. The first stage of every synchronizer stays plain too: a scan mux
# ahead of it would join the scan enable to the asynchronous input, and its
# output would feed the next flop of its chain as well as its own second
# stage (top run 13 failed the crossing check on both). The sum gate's
# enable register stays plain as well: it feeds only the ENA pins of the sum
# gate and its copies, and test_mode overrides ENA through SE in shift and
# capture, so its value never reaches a test. Every other flop becomes the
# SDFH of the same drive and threshold. SI stays open until the chains are
# stitched after placement.
set clk_net [[$block findBTerm clk] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([LR])$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  if {[string match u_scan_lfsr.* $name] || [string match *sync*.stage1* $name]
      || [string match sum_gate_enable* $name]
      || [[[$inst findITerm CLK] getNet] getName] eq [$clk_net getName]} {
    lappend kept $name
    continue
  }

  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}
global_connect

puts "swapped $swapped flops, kept [llength $kept] out of the chains:"
foreach name [lsort $kept] { puts "  $name" }

write_db $::env(TOP_OUT)
