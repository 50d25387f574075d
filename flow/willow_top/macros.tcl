source flow/willow_top/load.tcl
source flow/willow_top/sizes.tcl

# LANES
dict for {lane origin} $lane_origin {
  lassign $origin x y orientation
  place_macro -macro_name u_lane$lane -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst u_lane$lane] setPlacementStatus FIRM
}

write_db $::env(TOP_OUT)
