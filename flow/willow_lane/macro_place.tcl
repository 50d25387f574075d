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
# other three the outer column on the west edge. Both are centred vertically,
# so that the outer column's wires can pass the ends of the inner column. The
# gap between the columns is the cell channel plus a row halo on each side.
set master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set halo $::env(MACRO_HALO)
set outer_x $core_left
# Cut rows end on the site grid, so two sites are added to keep the channel
# at its full width.
set inner_x [expr {$outer_x + $sram_width + $::env(SRAM_CHANNEL) + 2 * $halo + 2 * 0.054}]
set column_bottom [expr {$core_bottom + ($core_height - 3 * $sram_height) / 2}]
set column_bottom [expr {$core_bottom + round(($column_bottom - $core_bottom) / 0.27) * 0.27}]

# Mirrored about the y axis, so that the pins on the macros' west edge face
# the spine.
for {set row 0} {$row < 3} {incr row} {
  set y [expr {$column_bottom + (2 - $row) * $sram_height}]
  place_macro -macro_name [lindex $srams $row] -location [list $inner_x $y] -orientation MY
  place_macro -macro_name [lindex $srams [expr {$row + 3}]] -location [list $outer_x $y] -orientation MY
}

foreach name $srams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "%-40s %s %.3f %.3f %.3f %.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

lane_save macro_place
