# MODE PINS
# The flow constraints leave test_mode and scan_en free, so that placement and
# repair see functional and test paths together.
if {$sdc_mode ni {func shift capture flow}} {
  error "unknown sdc_mode $sdc_mode"
}
if {$sdc_mode eq "func"} {
  # Functional mode: the ring clock mux passes ring_clk and no flop shifts.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}
if {$sdc_mode eq "shift"} {
  # Shift mode: the ring registers run on clk and every scan flop takes SI.
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}
if {$sdc_mode eq "capture"} {
  # Capture mode: the ring registers run on clk. scan_en is left free because
  # it changes around the capture pulses, and is bounded under SCAN ENABLE.
  set_case_analysis 1 [get_ports test_mode]
}

# CORE CLOCK
# Times are in ps and loads in fF, the kit's Liberty units. In shift the top
# passes one core pulse in four to the lane.
set core_period [expr {$sdc_mode eq "shift" ? 3556 : 889}]
create_clock -name clk -period $core_period [get_ports clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAMs have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# DRIVERS AND LOADS
# The lane's timing views are written with no input drivers, because the
# timing model would count the driver into every arc and the top has its own.
if {![info exists ::sdc_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# PORT BUDGETS
# Every lane input and output is registered at the lane edge, and the top
# launches and captures these signals in the spine next to the lane (tap
# retiming stage, sequencer, result capture register, ring and scan wiring).
# Each crossing is then one register, a buffer and a few microns of wire on
# each side, so the core period is split evenly: 444 ps outside the lane at
# 889 ps, and 1778 ps at the 3556 ps shift period. The minimum is 0, a launch
# right at the mean clock arrival, so the lane holds its own hold margin.
# Ring ports keep the top's 4 ns of the ring period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set half_period [expr {$core_period / 2}]

# TAPS AND SEQUENCING
set core_inputs [get_ports {tap_valid tap_first tap_data[*] seq_accum_start seq_search_start}]
set_input_delay {*}$core_outside -max $half_period $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

# RESULTS AND SEQUENCER STATUS
set core_outputs [get_ports {seq_accum_done seq_ready res_valid res_score[*] res_hyp[*]}]
set_output_delay {*}$core_outside -max $half_period $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# RING
# In the test modes the ring registers run on clk through the test clock mux,
# so the ring ports are timed against clk there. The flow times them against
# both clocks.
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
if {$sdc_mode in {func flow}} {
  set_input_delay {*}$ring_outside -max 4000 $ring_inputs
  set_input_delay {*}$ring_outside -min 0 $ring_inputs
  set_output_delay {*}$ring_outside -max 4000 $ring_outputs
  set_output_delay {*}$ring_outside -min 0 $ring_outputs
}
if {$sdc_mode in {shift capture flow}} {
  set_input_delay {*}$core_outside -max $half_period -add_delay $ring_inputs
  set_input_delay {*}$core_outside -min 0 -add_delay $ring_inputs
  set_output_delay {*}$core_outside -max $half_period -add_delay $ring_outputs
  set_output_delay {*}$core_outside -min 0 -add_delay $ring_outputs
}
if {$sdc_mode eq "flow"} {
  # With test_mode free the ring registers see both clocks, but a ring port
  # is timed on ring_clk only in the mode where its register runs on
  # ring_clk, so a ring port never meets a register on the other clock.
  set_false_path -from [get_clocks ring_clk] -through $ring_inputs -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -through $ring_inputs -to [get_clocks ring_clk]
  # The same holds for the ring outputs.
  set_false_path -from [get_clocks clk] -through $ring_outputs -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through $ring_outputs -to [get_clocks clk]
}

# TEST
set test_inputs [get_ports {scan_fill scan_in[*]}]
set_input_delay {*}$core_outside -max $half_period $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

set_output_delay {*}$core_outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_outside -max $half_period [get_ports test_mode]
  set_input_delay {*}$core_outside -min 0 [get_ports test_mode]
  # test_mode is constant within every mode and is free here only so that
  # the flow sees both positions of the ring clock mux.
  set_false_path -from [get_ports test_mode]
}

# SCAN ENABLE
# Clock control closes every clock gate for 8 core cycles after the
# registered scan_en changes, so scan_en has 8 cycles to reach the SE pins.
# The top's wiring across the die takes 6 of them and the lane's own tree the
# other 2 (1778 ps).
if {$sdc_mode in {capture flow}} {
  set_input_delay {*}$core_outside -max [expr {6 * $core_period}] [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  # No gate passes a pulse for 8 cycles after a scan_en change. The top
  # bench (test=shift_fill) asserts this pause: every level's LFSR, read
  # through the ring, shows exactly the pulses that the clock control gives
  # after the 8 closed cycles.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  # Hold stays at the launch edge of that window.
  set_multicycle_path -hold 7 -from [get_ports scan_en]
}
if {$sdc_mode eq "flow"} {
  # scan_en changes only in the test modes, where the ring registers run on
  # clk, so it never reaches them on ring_clk.
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# RESETS
set reset_ports [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# Asynchronous at the pins and taken only by the first synchronizer stages:
# bounded to one core cycle of wire.
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# Asynchronous, so no hold relation exists.
set_false_path -hold -from $reset_ports

# RING TO CORE CROSSINGS
# The ring mirror passes configuration and status by a toggle handshake with
# two-flop synchronizers, and the held words stay still for several cycles of
# both clocks. The test modes run the ring on clk, so only the functional and
# flow constraints have these crossings.
if {$sdc_mode in {func flow}} {
  # Handshake crossing from the ring domain: bounded to one core cycle.
  set_max_delay -ignore_clock_latency 889 -from [get_clocks ring_clk] -to [get_clocks clk]
  # Handshake crossing from the ring domain: no hold relation.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  # Handshake crossing to the ring domain: bounded to one core cycle.
  set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks ring_clk]
  # Handshake crossing to the ring domain: no hold relation.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}
