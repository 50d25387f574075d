// Scan fill LFSR and chain-head drivers of the lane.
module lane_scan
  import willow_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_fill,
  input  logic [CHAINS-1:0] scan_in,
  output logic [15:0]       lfsr_state
);

  scan_lfsr u_lfsr (
    .clk   (clk),
    .reset (reset),
    .fill  (scan_fill),
    .state (lfsr_state)
  );

  // CHAIN HEADS
  // The head outputs are left open here, because the layout stitches each one to its chain.
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    logic head;

    assign head = scan_fill ? lfsr_state[c] : scan_in[c];

    /* verilator lint_off PINCONNECTEMPTY */
    scan_head u_scan_head (
      .head_in  (head),
      .head_out ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

endmodule
