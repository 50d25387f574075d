# Units are the kit's Liberty units: ps and fF.

# MODE PINS
# test_mode is static within each mode, scan_en is low in func, and the
# tester holds scan_fill low in capture, so they are held. In shift and
# capture the tester changes scan_en between two phase-round ends and the
# clock control takes it at every round end on the running clk, so there it
# is bounded as scan_fill is in shift (Unbudgeted ports, below); the SE pins
# are held in capture behind the clock control's register (Scan enable
# register). In func the clock control ignores scan_fill. The flow
# constraints leave them all free, so that repair sees every mode.
switch $sdc_mode {
  func {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_fill]
  }
}

# CORE CLOCK
set core_period 889
create_clock -name clk -period $core_period [get_ports clk]

# SHIFT PHASES
# Lane s shifts on phase s mod 4 and the top's own registers on phase 0.
# The nine spine gates are found by their instance names in the clock control.
if {$sdc_mode eq "shift"} {
  set phase_pins [list [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *u_top_gate*] -filter "direction == output"] {} {} {}]
  for {set lane 0} {$lane < 8} {incr lane} {
    set gate [get_cells -filter "ref_name =~ ICG*" u_clock_control.g_lane_gate*$lane*.u_gate.u_cell]
    set phase [expr {$lane % 4}]
    lset phase_pins $phase [concat [lindex $phase_pins $phase] [get_pins -of_objects $gate -filter "direction == output"]]
  }

  for {set phase 0} {$phase < 4} {incr phase} {
    set rise [expr {2 * $phase + 1}]
    # Generated on the spine gate outputs: one core pulse in four, high for half a core cycle, rising phase x 889 ps after phase 0.
    create_generated_clock -name shift_ph$phase -source [get_ports clk] \
      -edges [list $rise [expr {$rise + 1}] [expr {$rise + 8}]] [lindex $phase_pins $phase]
  }
}

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# With test_mode free, the ring clock mux passes ring_clk and clk together,
# though only one of them reaches the ring registers in any mode. The mode
# constraints time the ring crossings.
if {$sdc_mode eq "flow"} {
  set_clock_groups -logically_exclusive -group [get_clocks ring_clk] -group [get_clocks clk]
}

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAMs have a typical view only, and the lanes' timing models rest on
# it, so both get twice the derate. The SRAMs appear here only when the
# lanes are read as netlists for flat timing.
set typical_cells [get_lib_cells -quiet {*/willow_lane */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $typical_cells
set_timing_derate -cell_delay -late 1.10 $typical_cells

# DRIVERS AND LOADS
# The hand-off timing views are written with no input drivers, because the
# timing model would count the driver into every arc.
if {![info exists ::sdc_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# The specification budgets the taps and the decision port in func and
# capture, and the ring ports in func. The scan ports are timed by phase in
# shift, and other ports are bounded under UNBUDGETED PORTS.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set budgeted {}

# TAPS
if {$sdc_mode in {func capture flow}} {
  set tap_ports [get_ports {tap_valid[*] tap_data[*]}]
  set_input_delay {*}$core_outside -max 578 $tap_ports
  set_input_delay {*}$core_outside -min 0 $tap_ports
  lappend budgeted {*}$tap_ports
}

# DECISION PORT
if {$sdc_mode in {func capture flow}} {
  set_input_delay {*}$core_outside -max 400 [get_ports dec_ready]
  set_input_delay {*}$core_outside -min 0 [get_ports dec_ready]
  set dec_outputs [get_ports {dec_valid dec_offset[*] dec_rotation[*] dec_swap[*] dec_tap_zero[*]}]
  set_output_delay {*}$core_outside -max 400 $dec_outputs
  set_output_delay {*}$core_outside -min 0 $dec_outputs
  lappend budgeted {*}[get_ports dec_ready] {*}$dec_outputs
}

# RING PORTS
if {$sdc_mode in {func flow}} {
  set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
  set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
  set_input_delay {*}$ring_outside -max 4000 $ring_inputs
  set_input_delay {*}$ring_outside -min 0 $ring_inputs
  set_output_delay {*}$ring_outside -max 4000 $ring_outputs
  set_output_delay {*}$ring_outside -min 0 $ring_outputs
  lappend budgeted {*}$ring_inputs {*}$ring_outputs
}

# SCAN PORTS IN SHIFT
# Each chain's scan_in and scan_out are timed against the phase that shifts
# it: the top's chains on phase 0 and lane s's on phase s mod 4. As every
# budget of the block, they count from the mean arrival of that phase at
# the top's registers, where a test controller on the chip's clock,
# balanced to the block, sees the phase's edge. Phases 1 to 3 clock no
# register of the top's own, only lanes, whose registers sit inside their
# timing views, so at_mean_arrival leaves their ports on the phase's ideal
# edge, as sign-off reads them (Willow-FAL interface, Tester timing).
# scan_in may change from one core cycle to 2,500 ps after an edge of its
# phase, for the next edge of the phase, and scan_out is valid from two
# core cycles after that edge until the next edge of the phase. The latest
# change stops 167 ps short of three core cycles: flat timing, which counts
# every phase from the mean arrival at the lanes' registers too, read
# scan_in into lane 7's chain head 34 ps short at SS with three cycles, and
# 133 ps to spare with 2,500 ps (top run 42's database).
if {$sdc_mode eq "shift"} {
  set scan_in_earliest $core_period
  set scan_in_latest 2500
  set scan_out_earliest [expr {2 * $core_period}]
  set shift_period [expr {4 * $core_period}]
  for {set scan_group 0} {$scan_group < 9} {incr scan_group} {
    set phase [expr {$scan_group == 0 ? 0 : ($scan_group - 1) % 4}]
    set bits [lmap chain {0 1 2 3 4 5 6 7} {expr {8 * $scan_group + $chain}}]
    set scan_inputs [get_ports [lmap bit $bits {string cat "scan_in\[" $bit "\]"}]]
    set scan_outputs [get_ports [lmap bit $bits {string cat "scan_out\[" $bit "\]"}]]
    set phase_outside [at_mean_arrival shift_ph$phase]
    set_input_delay {*}$phase_outside -max $scan_in_latest $scan_inputs
    set_input_delay {*}$phase_outside -min $scan_in_earliest $scan_inputs
    set_output_delay {*}$phase_outside -max [expr {$shift_period - $scan_out_earliest}] $scan_outputs
    set_output_delay {*}$phase_outside -min 0 $scan_outputs
    lappend budgeted {*}$scan_inputs {*}$scan_outputs
  }

  # scan_phase changes at every clk edge and is sampled at the next one by
  # the test controller, so at each edge it shows the phase of the cycle
  # that the edge ends. It has the decision port's budget, from the mean
  # arrival of clk. The netlist scan simulation checks in every cycle that
  # scan_phase shows the phase of the cycle that the next edge ends.
  set phase_outputs [get_ports {scan_phase[*]}]
  set_output_delay {*}$core_outside -max 400 $phase_outputs
  set_output_delay {*}$core_outside -min 0 $phase_outputs
  lappend budgeted {*}$phase_outputs
}

# UNBUDGETED PORTS
# Every port that the mode gives no budget is bounded by one core cycle
# between its pin and the registers behind it, clock latency aside. These
# are the ring, tap and decision ports in the modes that do not budget them,
# which the tester holds static through shift and capture, scan_en and
# scan_fill, which reach only the clock control's registers, and scan_in and
# scan_phase outside shift. scan_in is not used by the function, and in
# capture the SE pins are held low, so it reaches only SI pins that no edge
# of these modes takes. scan_phase is read by the tester in shift only.
set held [get_ports {clk ring_clk rst_n ring_rst_n}]
if {$sdc_mode ne "flow"} {
  lappend held {*}[get_ports test_mode]
}
if {$sdc_mode eq "func"} {
  lappend held {*}[get_ports scan_en]
}
if {$sdc_mode eq "capture"} {
  lappend held {*}[get_ports scan_fill]
}
set chain_tails [get_ports {scan_out[*]}]
foreach port [concat [all_inputs] [all_outputs]] {
  if {$port in $budgeted || $port in $held || $port in $chain_tails} continue
  if {[get_property $port direction] eq "input"} {
    set_max_delay $core_period -ignore_clock_latency -from $port
  } else {
    set_max_delay $core_period -ignore_clock_latency -to $port
  }
}

# In the flow, scan_in's bound into the lanes also leaves out the lanes' own
# clock insertion. A lane's timing view counts setup at its scan_in pins
# from its clk pin with the register's insertion taken off, while the bound
# above ignores clock latency, so the top alone passed scan_in into the
# lanes by about 175 ps where flat timing, through the lanes' cells, missed
# by 40.9 ps (top runs 29 and 30). On the two worst flat paths the lane's
# cells from the pin to the scan head's register, with its setup, took
# 274.6 and 299.3 ps, where the view's setup at those pins (scan_in[2] and
# scan_in[5] of lane 7) is -31.5 and -6.3 ps: the view takes 306 ps off. The
# flow bounds these paths by one core cycle less 320 ps, so that repair
# sees at least what flat timing reads. Sign-off's modes keep the one-cycle
# bound.
if {$sdc_mode eq "flow"} {
  set_max_delay [expr {$core_period - 320}] -ignore_clock_latency \
    -from [get_ports {scan_in[*]}] -to [get_pins {u_lane*/scan_in[*]}]
}

# scan_out is not used by the function, and in capture it changes only at
# the two capture edges, long before the unload shifts. Outside shift it
# keeps the earliest sample of shift, two core cycles from the clk edge at
# the port, clock latency included.
if {$sdc_mode ne "shift"} {
  set_max_delay [expr {2 * $core_period}] -to $chain_tails
}

# RESET INPUTS
# rst_n and ring_rst_n are asynchronous and enter two-flop synchronizers.
# They are bounded by one core cycle, and their hold is not checked.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# RING CROSSINGS
# Ring and core words cross by a toggle handshake. A word is held while its
# toggle passes a two-flop synchronizer, so one core cycle bounds it and its
# hold is not checked.
set core_clocks [get_clocks [expr {$sdc_mode eq "shift" ? {clk shift_ph?} : {clk}}]]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_clocks
set_false_path -hold -from [get_clocks ring_clk] -to $core_clocks
set_max_delay $core_period -ignore_clock_latency -from $core_clocks -to [get_clocks ring_clk]
set_false_path -hold -from $core_clocks -to [get_clocks ring_clk]

# SCAN ENABLE REGISTER
# Every SE pin and each lane's scan_en take the clock control's scan enable
# register, not the scan_en port. The register resets low and loads only
# scan_en, which is low in func and through capture, so in those modes its
# output is low at every edge that they time (in capture the gates stay
# closed for 8 cycles after the change, and the top bench asserts it). The
# SE pins and the lanes' scan_en pins are held low there, which takes the
# scan muxes and the chains out of those modes' paths and crossings.
set scan_enable_register [get_fanin -flat -only_cells -startpoints_only -to [get_pins u_lane0/scan_en]]
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
set scan_enable_pins [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"]
if {$sdc_mode in {func capture}} {
  set_case_analysis 0 [concat [get_pins u_lane*/scan_en] $scan_enable_pins]
}

# SCAN ENABLE DISTRIBUTION
# The clock control closes every gate for 8 core cycles after the registered
# scan_en changes, so its paths to the SE pins have 8 core cycles.
if {$sdc_mode in {shift flow}} {
  set_max_delay [expr {8 * $core_period}] -from $scan_enable_register -to [concat [get_pins u_lane*/scan_en] $scan_enable_pins]
}

# SCAN FILL REGISTER
# The lanes' scan_fill pins, the top's LFSR and its chain-head muxes take the
# clock control's scan fill register, not the scan_fill port. The register
# resets low and loads scan_fill only at a round end while test_mode is high,
# and capture holds the port low, so in func and capture it is low at every
# edge that they time. Its QN pin is held at 1 there, which holds its whole
# fanout at 0 as the SE pins are held.
set scan_fill_register [get_fanin -flat -only_cells -startpoints_only -to [get_pins u_lane0/scan_fill]]
set scan_fill_output [get_pins -of_objects $scan_fill_register -filter "lib_pin_name == QN"]
if {$sdc_mode in {func capture}} {
  set_case_analysis 1 $scan_fill_output
}

# SCAN FILL DISTRIBUTION
# A change of the registered scan_fill closes every gate for 8 core cycles,
# as a change of the registered scan_en does, so its paths to the lanes'
# scan_fill pins, the LFSR and the chain heads have 8 core cycles. The top
# bench asserts that pause. Its paths inside the clock control, which detect
# the change, keep one cycle.
if {$sdc_mode in {shift flow}} {
  set scan_fill_ends {}
  foreach pin [get_fanout -from $scan_fill_output -flat -endpoints_only] {
    if {[get_property $pin direction] eq "input" && ![string match u_clock_control.* [get_full_name $pin]]} {
      lappend scan_fill_ends $pin
    }
  }
  set_max_delay [expr {8 * $core_period}] -from $scan_fill_register -to $scan_fill_ends
}

# SCAN CHAINS IN THE FLOW
# The flow leaves scan_en free, and there SE is 0 at every edge that
# captures outside shift, so no SI input or lockup latch carries data that a
# flop takes. They keep the relation of shift, one shift in four core cycles,
# so that they stay constrained. The top bench (test=shift_fill) asserts that
# no gate pulses in the 8 cycles after a scan_en change, so SE is settled at
# every capture edge. The synthesized netlist has no chains yet, and then
# nothing is constrained here. Func and capture hold SE low (above).
set chain_ends [concat [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SI"] \
  [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ DLL*" *] -filter "lib_pin_name == D"]]
if {$sdc_mode eq "flow" && [llength $chain_ends]} {
  set_multicycle_path -setup 4 -to $chain_ends
  set_multicycle_path -hold 3 -to $chain_ends
}
