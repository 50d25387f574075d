# Hand-off views of the top: an abstract, and a timing model for each mode
# and corner, each in a session of its own.
set ::env(TOP_CORNER) $::env(VIEW_CORNER)
set ::env(TOP_MODE) $::env(VIEW_MODE)
set ::sdc_views 1
# Sign-off's extraction at this corner, read before the constraints, so
# that the port budgets count from the register that sign-off chose.
set ::top_spef $::env(VIEW_SPEF)
source flow/willow_top/load.tcl

set view_name willow_top_${mode}_[dict get {SS slow FF fast TT typical} $corner]
write_timing_model -library_name $view_name -cell_name willow_top $::env(VIEWS_DIR)/$view_name.lib
if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/willow_top.lef
}
