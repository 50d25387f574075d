// Decision port to the deframer, registered in the east strip.
module dec_port
  import willow_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   decision_valid,
  input  logic [8:0]             decision_offset,
  input  logic [LANES*HYP_W-1:0] decision_hyp,
  input  logic [LANES-1:0]       tap_zero,
  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic [8:0]             dec_offset,
  output logic [2*LANES-1:0]     dec_rotation,
  output logic [LANES-1:0]       dec_swap,
  output logic [LANES-1:0]       dec_tap_zero,
  output logic                   decision_taken
);

  // HANDSHAKE
  // A new decision never meets a waiting one, because the sequencer starts the
  // next acquisition only after decision_taken.
  logic take;

  assign take = dec_valid & dec_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid      <= 1'b0;
      decision_taken <= 1'b0;
    end else begin
      dec_valid      <= decision_valid | (dec_valid & ~dec_ready);
      decision_taken <= take;
    end
  end

  // DECISION FIELDS
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_offset   <= '0;
      dec_rotation <= '0;
      dec_swap     <= '0;
    end else if (decision_valid) begin
      dec_offset <= decision_offset;
      for (int i = 0; i < LANES; i++) begin
        dec_rotation[2*i +: 2] <= decision_hyp[HYP_W*i +: 2];
        dec_swap[i]            <= decision_hyp[HYP_W*i + 2];
      end
    end
  end

  // TAP ZERO MARKERS
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_tap_zero <= '0;
    end else begin
      dec_tap_zero <= tap_zero;
    end
  end

endmodule
