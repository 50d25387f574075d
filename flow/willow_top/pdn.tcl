source flow/willow_top/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2, thin M5 straps over the rows, sparse M6 and M7 straps
# that leave most tracks to signals, and a wide M8-M9 mesh. A VDD and a VSS
# strap pair stands every 6.25 um on M8 and M9, so that each bump of the
# 50 um checkerboard has straps of both nets beneath it. At a 12.5 um pitch
# the mesh spent two thirds of the top's drop in spreading the bump current
# (3.30% VDD and 3.79% VSS in acquisition on top run 16, against a 2.0%
# share); the grid study in the drop record read 1.51% and 1.76% at 6.25 um.
# M8 and M9 carry no signals, so the denser mesh takes no routing track.
# Their straps are 2.0 um wide, the deck's widest.
# The mesh is aligned to the bumps. A pad of 16 um covers two or three
# straps of each net, and three of its own net only where a strap lies
# within 1.75 um of its centre. A pair is a VSS strap and, 3.0 um to its
# right or above it, a VDD strap; with the pad's centre 1.5 um past a VSS
# strap's centre, each pad covers three straps of both nets with 0.25 um to
# spare. At a fixed offset the die's width moved the mesh against the
# bumps: in top run 45 a VSS pad covered two VSS straps, and the feed
# points were still read from the die of run 43. The array is laid out as
# scripts/bumps.py lays it: columns centred on the die, rows centred on the
# lanes. pdngen places a grid's first strap, VSS, with its centre at the
# offset from the core's corner.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set core_box [$block getCoreArea]
set lane_low 1e9
set lane_high -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "willow_lane"} continue
  set lane_low [expr {min($lane_low, [[$inst getBBox] yMin] / double($unit))}]
  set lane_high [expr {max($lane_high, [[$inst getBBox] yMax] / double($unit))}]
}
if {$lane_low > $lane_high} {
  error "pdn: no willow_lane instance placed"
}
set bump_pitch 50.0
set bump_pad 16.0
set mesh_pitch 6.25
set die_w [expr {[$die_box dx] / double($unit)}]
set die_h [expr {[$die_box dy] / double($unit)}]
set bump_columns [expr {int(floor(($die_w - $bump_pad) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_h - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_w - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($lane_low + $lane_high) / 2 - ($bump_rows - 1) * $bump_pitch / 2}]
proc mesh_offset {bump_at core_at pitch} {
  set offset [expr {fmod($bump_at - 1.5 - $core_at + 100 * $pitch, $pitch)}]
  # The first strap stays whole inside the core.
  if {$offset < 1.0} {
    set offset [expr {$offset + $pitch}]
  }
  return $offset
}
set mesh_offset_x [mesh_offset $bump_x0 [expr {[$core_box xMin] / double($unit)}] $mesh_pitch]
set mesh_offset_y [mesh_offset $bump_y0 [expr {[$core_box yMin] / double($unit)}] $mesh_pitch]
puts [format "pdn: bumps %d x %d from (%.3f, %.3f); mesh offsets %.3f in x, %.3f in y" \
  $bump_columns $bump_rows $bump_x0 $bump_y0 $mesh_offset_x $mesh_offset_y]
define_pdn_grid -name top -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.25 -offset $mesh_offset_y
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.25 -offset $mesh_offset_x

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays between these pairs break the cut spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANES
# The lanes' M5 straps are their supply pins. Over each lane a grid of its
# own lays M6 strap pairs every 5.4 um, which drop onto those pins and take
# the M7 straps above. Sign-off's drop analysis feeds each lane's current
# into the middle of each pin strap, and with the top's 10.8 um M6 pitch
# that point lay 5 um of 120 nm M5 from the nearest crossing: the drop read
# 15.3% (top run 13). The lane grid's pairs straddle the lanes' middle, so
# the VSS and VDD straps pass 0.19 um either side of it.
source flow/willow_top/sizes.tcl
set lane_m6_offset [expr {fmod($lane_height / 2 - 0.192, 5.4)}]
define_pdn_grid -name lane -macro -cells willow_lane -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $lane_m6_offset
add_pdn_connect -grid lane -layers {M5 M6}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

write_db $::env(TOP_OUT)
