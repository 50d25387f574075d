module top_scan_monitor
  import top_bench_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       scan_fill,
  input  logic [1:0] scan_phase
);

  localparam int PAUSE_CYCLES   = 8;
  localparam int CAPTURE_PULSES = 2;

  // CLOCK CONTROL MODEL
  // The model follows the clock control from the first edge in test mode.
  // Both registers take their ports at the end of a phase round, and the
  // registered scan_fill only in test mode. The gate enables are registered,
  // so the first edge in test mode still passes every gate.
  bit known = 1'b0;
  bit shifting = 1'b0;                       // registered scan_en
  bit fill_registered = 1'b0;                // registered scan_fill
  int pause = 0;
  int capture_left = 0;

  // LFSR STEPS
  int steps_top = 0;
  int steps_lane [LANES];
  int capture_edges[$];
  int delayed_captures = 0;                  // scan_fill changes taken while capture pulses were due

  // PHASE
  int         edge_index = 0;
  int         low_edges = 0;
  int         high_edges = 0;
  logic [1:0] phase_before = '0;
  bit         checking = 1'b0;

  initial begin
    for (int s = 0; s < LANES; s++) steps_lane[s] = 0;
  end

  // Called once a core reset has acted, which clears both registers.
  function automatic void clear_steps();
    steps_top = 0;
    for (int s = 0; s < LANES; s++) steps_lane[s] = 0;
    shifting        = 1'b0;
    fill_registered = 1'b0;
  endfunction

  function automatic bit shift_steady();
    return known && shifting && pause == 0;
  endfunction

  always @(posedge clk) begin
    bit top_pulse;
    bit lane_pulse [LANES];
    bit fill_before;
    int phase;

    top_pulse   = 1'b0;
    fill_before = fill_registered;
    phase       = int'(phase_before);
    edge_index++;
    low_edges  = rst_n ? 0 : low_edges + 1;
    high_edges = rst_n ? (high_edges < 8 ? high_edges + 1 : high_edges) : 0;

    for (int s = 0; s < LANES; s++) lane_pulse[s] = 1'b0;
    if (!test_mode) begin
      known     = 1'b0;
      top_pulse = 1'b1;
      for (int s = 0; s < LANES; s++) lane_pulse[s] = 1'b1;
      if (phase == 3) shifting = scan_en;
      if (fill_registered) fail("scan: bench error, test_mode fell with the registered scan_fill high");
    end else begin
      if (!known) begin
        known        = 1'b1;
        pause        = 0;
        capture_left = 0;
        top_pulse    = 1'b1;
        for (int s = 0; s < LANES; s++) lane_pulse[s] = 1'b1;
      end else if (pause > 0) begin
        pause--;
      end else if (shifting) begin
        top_pulse = phase == 0;
        for (int s = 0; s < LANES; s++) lane_pulse[s] = s % 4 == phase;
      end else if (capture_left > 0) begin
        capture_left--;
        top_pulse = 1'b1;
        for (int s = 0; s < LANES; s++) lane_pulse[s] = 1'b1;
        capture_edges.push_back(edge_index);
      end

      // Only a change of scan_en gives capture pulses; a change of
      // scan_fill alone restarts the pause.
      if (phase == 3 && (scan_en != shifting || scan_fill != fill_registered)) begin
        if (scan_en != shifting) capture_left = scan_en ? 0 : CAPTURE_PULSES;
        if (scan_en == shifting && capture_left > 0) delayed_captures++;
        shifting        = scan_en;
        fill_registered = scan_fill;
        pause           = PAUSE_CYCLES;
      end
    end

    if (fill_before) begin
      steps_top += int'(top_pulse);
      for (int s = 0; s < LANES; s++) steps_lane[s] += int'(lane_pulse[s]);
    end
  end

  // scan_phase counts on the free-running clk in every mode.
  always @(negedge clk) begin
    if (checking && low_edges == 0 && high_edges > RESET_ACT_EDGES && scan_phase !== phase_before + 2'd1) begin
      fail($sformatf("scan: scan_phase is %0d after edge %0d, expected %0d", scan_phase, edge_index, phase_before + 2'd1));
    end
    phase_before = scan_phase;
  end

endmodule
