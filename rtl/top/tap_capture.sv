// Tap capture at the west pins and retiming towards the lanes, with the offset reference counts.
module tap_capture
  import willow_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [LANES-1:0]       tap_valid,
  input  logic [LANES*TAP_W-1:0] tap_data,
  output logic [LANES-1:0]       lane_tap_valid,
  output logic [LANES-1:0]       lane_tap_first,
  output logic [LANES*TAP_W-1:0] lane_tap_data
);

  // PIN CAPTURE
  // One flop per pin in the west strip. Taps that arrive during the core reset
  // are dropped at the valid flop and never counted.
  logic [LANES-1:0]       capture_valid;
  logic [LANES*TAP_W-1:0] capture_data;

  always_ff @(posedge clk) begin
    capture_valid <= tap_valid & {LANES{~reset}};
    capture_data  <= tap_data;
  end

  // TAP COUNTS
  logic [6:0] tap_count [LANES];            // valid taps modulo 128

  for (genvar i = 0; i < LANES; i++) begin : g_count
    always_ff @(posedge clk) begin
      if (reset) begin
        tap_count[i] <= 7'd0;
      end else if (capture_valid[i]) begin
        tap_count[i] <= tap_count[i] + 7'd1;
      end
    end
  end

  // RETIMING STAGE
  logic [LANES-1:0] count_zero;

  for (genvar i = 0; i < LANES; i++) begin : g_zero
    assign count_zero[i] = (tap_count[i] == 7'd0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_tap_valid <= '0;
      lane_tap_first <= '0;
    end else begin
      lane_tap_valid <= capture_valid;
      lane_tap_first <= capture_valid & count_zero;
    end
  end

  always_ff @(posedge clk) begin
    lane_tap_data <= capture_data;
  end

endmodule
