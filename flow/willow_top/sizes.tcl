# FLOORPLAN SIZES
# Two columns of four lanes on a north-south spine. The west strip, the
# spine, the east strip and the channels between rows are each at most
# 12 um, the north strip carries the test pins and the south edge keeps
# eight rows. Lane origins sit on a 0.432 um grid in x (sites and the M1, M3
# and M5 tracks) and a 2.16 um grid in y (rows and the M2 and M4 tracks), so
# every strip is rounded down to those grids.
set lane_master [[ord::get_db] findMaster willow_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set strip 12.0
set x_grid 0.432
set y_grid 2.16

set west_x [expr {floor($strip / $x_grid) * $x_grid}]
set east_x [expr {floor(($west_x + $lane_width + $strip) / $x_grid) * $x_grid}]
set die_width [expr {floor(($east_x + $lane_width + $strip) / $x_grid) * $x_grid}]
set spine_x [expr {($west_x + $lane_width + $east_x) / 2}]

set south_y $y_grid
set row_step [expr {floor(($lane_height + $strip) / $y_grid) * $y_grid}]
set die_height [expr {floor(($south_y + 3 * $row_step + $lane_height + $strip) / $y_grid) * $y_grid}]

# Row r (0 at the north) holds lane 2r in the west column, facing east, and
# lane 2r + 1 in the east column, mirrored so that its ports face the spine.
set lane_origin {}
for {set lane 0} {$lane < 8} {incr lane} {
  set y [expr {$south_y + (3 - $lane / 2) * $row_step}]
  if {$lane % 2 == 0} {
    dict set lane_origin $lane [list $west_x $y R0]
  } else {
    dict set lane_origin $lane [list $east_x $y MY]
  }
}
