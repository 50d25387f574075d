source flow/willow_lane/load.tcl
lane_open floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# SRAMS
set srams [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 6} {
  error "expected six $::env(SRAM_MASTER) instances, found [llength $srams]"
}

# COLUMNS
# The first three SRAMs form the inner column, next to the logic, and the
# other three the outer column on the west edge. The gap between the columns
# is the cell channel plus a row halo on each side.
set master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set halo $::env(MACRO_HALO)
set outer_x $core_left
# Cut rows end on the site grid, so two sites are added to keep the channel
# at its full width.
set inner_x [expr {$outer_x + $sram_width + $::env(SRAM_CHANNEL) + 2 * $halo + 2 * 0.054}]

# About 400 nets join the outer column to the logic east of the inner column.
# The ends of the inner column alone overflowed at global route, so its SRAMs
# stand apart by a passage, and both columns are centred.
set passage $::env(SRAM_PASSAGE)
set inner_height [expr {3 * $sram_height + 2 * $passage}]
set outer_bottom [expr {$core_bottom + round(($core_height - 3 * $sram_height) / 2 / 0.27) * 0.27}]
set inner_bottom [expr {$core_bottom + round(($core_height - $inner_height) / 2 / 0.27) * 0.27}]

# Mirrored about the y axis, so that the pins on the macros' west edge face
# the spine.
for {set row 0} {$row < 3} {incr row} {
  set inner_y [expr {$inner_bottom + (2 - $row) * ($sram_height + $passage)}]
  set outer_y [expr {$outer_bottom + (2 - $row) * $sram_height}]
  place_macro -macro_name [lindex $srams $row] -location [list $inner_x $inner_y] -orientation MY
  place_macro -macro_name [lindex $srams [expr {$row + 3}]] -location [list $outer_x $outer_y] -orientation MY
}

foreach name $srams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "%-40s %s %.3f %.3f %.3f %.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

lane_save macro_place
