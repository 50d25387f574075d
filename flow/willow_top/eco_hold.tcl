# HOLD AT FF AS SIGN-OFF READS IT, ON THE ROUTED ECO DATABASE
# The swap stage loads both corners in one session, and there the port
# budgets count from the register nearest the mean arrival at both corners
# together. Sign-off times one corner in a session, and at FF picks the
# register nearest the FF mean. On top run 29 the swap stage counted the
# taps from u_dec_port.dec_swap[7] and read +1.6 ps of hold at FF; sign-off
# counted them from u_lane_sum.half_hyp[1][25] and read -0.6 ps on
# tap_valid[3] to u_tap_capture.capture_valid[3], a path of three RVT cells
# into an LVT flop. One FF session on the ECO stage's extracted wires read
# the same -0.63 ps as sign-off.
#
# This stage therefore reads hold at FF in one session for each mode, with
# only FF loaded, and swaps for RVT the LVT cells on each path under the
# margin, the endpoint flop included (an RVT SDFHx1 read 3.0 ps more hold
# slack on that path: its hold time is shorter). The two versions have the
# same size and pin shapes, so the routes stay. Sessions at SS, one a mode,
# then take back each swap that adds a failing setup endpoint or takes the
# worst setup below both its value without the swaps and 0 ps.
# The tap paths take a margin of 8 ps: flat timing counts their budgets
# from the register nearest the mean over every register, the lanes'
# included, and read them about 7 ps below this session in top run 37
# (tap_data[567]: +4.35 ps here, -3.05 ps flat).
set ::eco_hold_margin 2
set ::eco_hold_tap_margin 8
set swaps build/willow_top/eco_hold_swaps.txt
set spef build/willow_top/eco_after.spef
if {![file exists $spef]} {
  error "eco hold: no $spef from the ECO stage"
}
file delete -force $swaps
set current $::env(TOP_IN)
set step 0
foreach role {FF SS} script {eco_hold_ff eco_hold_ss} {
  foreach mode {func capture shift} {
    set out build/willow_top/eco_hold_$step.odb
    puts "eco hold: $role $mode"
    exec env TOP_IN=$current TOP_OUT=$out TOP_MODE=$mode TOP_CORNER=$role TOP_TREE=1 \
      ECO_HOLD_SPEF=$spef ECO_HOLD_SWAPS=$swaps ECO_HOLD_MARGIN=$::eco_hold_margin ECO_HOLD_TAP_MARGIN=$::eco_hold_tap_margin \
      [info nameofexecutable] -exit -no_init -threads [thread_count] flow/willow_top/$script.tcl \
      > build/willow_top/logs/eco_hold_${role}_$mode.log 2>@ stderr
    set found [exec grep -E {^eco hold} build/willow_top/logs/eco_hold_${role}_$mode.log]
    puts $found
    if {![file exists $out]} {
      error "eco hold: the $role session in $mode wrote no database"
    }
    set current $out
    incr step
  }
}
file copy -force $current $::env(TOP_OUT)
for {set i 0} {$i < $step} {incr i} {
  file delete build/willow_top/eco_hold_$i.odb
}
