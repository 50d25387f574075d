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
  // Only steady shift and the changes of scan_en inside it are modelled; the
  // bench holds scan_fill low while test_mode changes.
  bit known = 1'b0;
  bit se_registered = 1'b0;
  bit shifting = 1'b0;
  int pause = 0;
  int capture_left = 0;

  // LFSR STEPS
  int steps_top = 0;
  int steps_lane [LANES];
  int capture_edges[$];

  // PHASE
  int         edge_index = 0;
  int         low_edges = 0;
  int         high_edges = 0;
  logic [1:0] phase_before = '0;
  bit         checking = 1'b0;

  initial begin
    for (int s = 0; s < LANES; s++) steps_lane[s] = 0;
  end

  function automatic void clear_steps();
    steps_top = 0;
    for (int s = 0; s < LANES; s++) steps_lane[s] = 0;
  endfunction

  function automatic void assume_shift();
    known         = 1'b1;
    shifting      = 1'b1;
    pause         = 0;
    capture_left  = 0;
    se_registered = scan_en;
  endfunction

  function automatic void forget();
    known = 1'b0;
  endfunction

  always @(posedge clk) begin
    bit top_pulse;
    bit lane_pulse [LANES];
    int phase;

    top_pulse = 1'b0;
    phase     = int'(phase_before);
    edge_index++;
    low_edges  = rst_n ? 0 : low_edges + 1;
    high_edges = rst_n ? (high_edges < 8 ? high_edges + 1 : high_edges) : 0;

    for (int s = 0; s < LANES; s++) lane_pulse[s] = 1'b0;
    if (!test_mode) begin
      top_pulse = 1'b1;
      for (int s = 0; s < LANES; s++) lane_pulse[s] = 1'b1;
    end else if (known) begin
      if (pause > 0) begin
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
      if (phase == 3 && se_registered != shifting) begin
        shifting     = se_registered;
        pause        = PAUSE_CYCLES;
        capture_left = shifting ? 0 : CAPTURE_PULSES;
      end
    end else if (scan_fill) begin
      fail("scan: bench error, scan_fill is high while the clock control state is not modelled");
    end
    se_registered = scan_en;

    if (scan_fill) begin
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
