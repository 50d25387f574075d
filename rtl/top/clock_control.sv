// Spine clock gates for the lanes and the top, with the staggered shift phases.
module clock_control
  import willow_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             scan_fill,
  output logic [1:0]       scan_phase,
  output logic             scan_enable,       // registered scan_en for the lanes and the top's SE pins
  output logic             scan_fill_enable,  // registered scan_fill for the LFSRs and chain heads
  output logic [LANES-1:0] lane_clk,
  output logic             top_clk
);

  localparam logic [3:0] PAUSE_CYCLES = 4'd8;
  localparam int         TOP_GATE     = LANES;

  // The scan insertion leaves these registers out of the chains, because they
  // run on the free-running clock and must keep running in shift.
  logic [1:0]     phase;
  logic           scan_en_q;
  logic           scan_fill_q;
  logic [3:0]     pause_count;              // closed cycles left, including the current one
  logic [1:0]     capture_left;             // capture pulses still to give
  logic [LANES:0] gate_open;                // bit TOP_GATE is the top's own gate

  // PHASE COUNTER
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign scan_phase = phase;

  // SCAN ENABLE AND FILL REGISTERS
  // Both ports are taken only at the end of a phase round, and a change of
  // either is a mode change. scan_fill is taken only in test mode, so its
  // register never changes in function.
  logic round_end;
  logic enable_change;
  logic fill_change;
  logic mode_change;

  assign round_end     = (phase == 2'd3);
  assign enable_change = (scan_en != scan_en_q);
  assign fill_change   = test_mode & (scan_fill != scan_fill_q);
  assign mode_change   = round_end & (enable_change | fill_change);

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_en_q <= 1'b0;
    end else if (round_end) begin
      scan_en_q <= scan_en;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_fill_q <= 1'b0;
    end else if (round_end && test_mode) begin
      scan_fill_q <= scan_fill;
    end
  end

  assign scan_enable      = scan_en_q;
  assign scan_fill_enable = scan_fill_q;

  // PAUSE AND CAPTURE PULSES
  // Only a change of scan_en sets the capture pulses. A change of scan_fill
  // alone restarts the pause and leaves any pulses still due until after it.
  logic pause_ending;

  assign pause_ending = (pause_count <= 4'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      pause_count  <= 4'd0;
      capture_left <= 2'd0;
    end else if (mode_change) begin
      pause_count <= PAUSE_CYCLES;
      if (enable_change) begin
        capture_left <= scan_en ? 2'd0 : 2'd2;
      end
    end else begin
      if (pause_count != 4'd0) begin
        pause_count <= pause_count - 4'd1;
      end
      if (pause_ending && capture_left != 2'd0) begin
        capture_left <= capture_left - 2'd1;
      end
    end
  end

  // GATE ENABLES
  // An enable is registered one cycle ahead. The gate then passes the edge that
  // ends the cycle in which the enable is high.
  logic [1:0]     phase_next;
  logic [LANES:0] gate_next;

  assign phase_next = phase + 2'd1;

  always_comb begin
    gate_next = '0;
    if (!test_mode) begin
      gate_next = '1;
    end else if (mode_change || !pause_ending) begin
      gate_next = '0;
    end else if (scan_en_q) begin
      for (int s = 0; s < LANES; s++) begin
        gate_next[s] = (phase_next == s[1:0]);
      end
      gate_next[TOP_GATE] = (phase_next == 2'd0);
    end else if (capture_left != 2'd0) begin
      gate_next = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_open <= '1;
    end else begin
      gate_open <= gate_next;
    end
  end

  // SPINE GATES
  // The test enable is tied low because these nine gates must gate in shift and capture.
  for (genvar i = 0; i < LANES; i++) begin : g_lane_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_open[i]),
      .test_enable (1'b0),
      .gated_clk   (lane_clk[i])
    );
  end

  clock_gate u_top_gate (
    .clk         (clk),
    .enable      (gate_open[TOP_GATE]),
    .test_enable (1'b0),
    .gated_clk   (top_clk)
  );

endmodule
