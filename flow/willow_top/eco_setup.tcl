# SETUP ON THE ROUTED WIRES, ONLY THE CHANGED NETS ROUTED AGAIN
# A trial stage, not part of the flow (trial 32a in the top run records):
# on top run 31 the repair read -1.0 ps and the routed wires -33.9 ps.
# The ECO stage repairs on the wires that it extracts and then routes every
# net again, which moves the best-offset select's long wires: its worst
# endpoint went from +5.3 ps, as repaired, to -33.3 ps in top run 31, where
# the swap stage found no RVT cell left on the 5 failing paths. This stage
# repairs setup on the ECO stage's own extraction after that reroute,
# moving only new and resized cells (the others are locked through
# legalization), and routes again only the nets of the cells that changed.
set ::eco_setup_margin 10
set ::top_spef build/willow_top/eco_after.spef
source flow/willow_top/load.tcl
set block [ord::get_db_block]

proc worst {sta_corner side} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -corner $sta_corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc report_all {label} {
  foreach sta_corner {slow fast} {
    foreach side {max min} {
      puts [format "%s %s %s worst slack %.1f ps" $label $sta_corner [dict get {max setup min hold} $side] [worst $sta_corner $side]]
    }
  }
}
report_all {eco setup before}
if {[worst slow max] >= 0} {
  puts "eco setup: setup met, nothing changed"
  write_db $::env(TOP_OUT)
  return
}

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# What each instance is before the repair, and which ones were placed
# (rather than fixed or locked already).
set before [dict create]
set placed {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

# Sizing, Vt and pin swaps only: buffering builds its trees from the
# global routes, which on the ECO stage's database reach only some pins of
# a net (RSZ-0074 on top run 31's).
repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -skip_buffer_removal \
  -skip_buffering -skip_gate_cloning -verbose

# Only new and resized cells move through legalization.
set changed_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_names $name
  }
}
foreach inst $placed {
  if {[$inst getName] ni $changed_names} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again: every net of a cell that is new, resized or moved.
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set new [expr {![dict exists $before $name]}]
  if {!$new} {
    lassign [dict get $before $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
    if {$master eq [[$inst getMaster] getName]} {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco setup: [llength $changed_names] cells new or resized, $moved others moved, $rerouted nets routed again"
global_route -end_incremental -congestion_report_file build/willow_top/reports/eco_setup_congestion.rpt
detailed_route -output_drc build/willow_top/reports/eco_setup_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(TOP_OUT)

# RESULT
# The extraction runs in a session of its own, as in the ECO stage.
exec env TOP_IN=$::env(TOP_OUT) TOP_SPEF=build/willow_top/eco_setup.spef [info nameofexecutable] -exit -no_init \
  flow/willow_top/eco_extract.tcl > build/willow_top/logs/eco_setup_extract.log 2>@ stderr
read_spef -corner slow build/willow_top/eco_setup.spef
read_spef -corner fast build/willow_top/eco_setup.spef
report_all {eco setup after}
