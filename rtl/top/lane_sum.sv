// Sum of the eight lanes' best scores for each offset lane, along the spine.
module lane_sum
  import willow_pkg::*;
#(
  parameter int BATCH_W = 7,
  parameter int BEST_W  = 20,
  parameter int TOTAL_W = BEST_W + 3
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  in_valid,
  input  logic [BATCH_W-1:0]                    in_batch,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES*OFFSET_LANES*SCORE_W-1:0] in_score,   // lane i at [i*OFFSET_LANES*SCORE_W +: OFFSET_LANES*SCORE_W]
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES*OFFSET_LANES*HYP_W-1:0]   in_hyp,     // lane i at [i*OFFSET_LANES*HYP_W +: OFFSET_LANES*HYP_W]
  output logic                                  out_valid,
  output logic [BATCH_W-1:0]                    out_batch,
  output logic [OFFSET_LANES*TOTAL_W-1:0]       out_total,  // offset lane k at [k*TOTAL_W +: TOTAL_W]
  output logic [OFFSET_LANES*LANES*HYP_W-1:0]   out_hyp,    // offset lane k at [k*LANES*HYP_W +: LANES*HYP_W]
  output logic                                  busy
);

  localparam int ROWS     = LANES / 2;
  localparam int PAIR_W   = BEST_W + 1;
  localparam int HALF_W   = BEST_W + 2;
  localparam int PAIR_HYP = 2 * HYP_W;
  localparam int HALF_HYP = 4 * HYP_W;
  localparam int ALL_HYP  = LANES * HYP_W;

  logic [3:0]         stage_valid;          // capture, row pair, half, final
  logic [BATCH_W-1:0] stage_batch [4];

  // VALID AND BATCH
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_batch[0] <= in_batch;
    stage_batch[1] <= stage_batch[0];
    stage_batch[2] <= stage_batch[1];
    stage_batch[3] <= stage_batch[2];
  end

  assign busy      = |stage_valid;
  assign out_valid = stage_valid[3];
  assign out_batch = stage_batch[3];

  // SPINE CAPTURE
  // Only the low BEST_W bits of each score are taken. A best score is never
  // negative and stays below 2^20 in function, so the sign bit and the bit
  // below it are always 0 there and are left unread.
  logic [BEST_W-1:0] capture_score [LANES][OFFSET_LANES];
  logic [HYP_W-1:0]  capture_hyp   [LANES][OFFSET_LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_capture
    for (genvar k = 0; k < OFFSET_LANES; k++) begin : g_offset
      always_ff @(posedge clk) begin
        capture_score[i][k] <= in_score[(i*OFFSET_LANES+k)*SCORE_W +: BEST_W];
        capture_hyp[i][k]   <= in_hyp[(i*OFFSET_LANES+k)*HYP_W +: HYP_W];
      end
    end
  end

  // ROW PAIR SUMS
  logic [PAIR_W-1:0]   pair_score [ROWS][OFFSET_LANES];
  logic [PAIR_HYP-1:0] pair_hyp   [ROWS][OFFSET_LANES];

  for (genvar r = 0; r < ROWS; r++) begin : g_pair
    for (genvar k = 0; k < OFFSET_LANES; k++) begin : g_offset
      always_ff @(posedge clk) begin
        pair_score[r][k] <= PAIR_W'(capture_score[2*r][k]) + PAIR_W'(capture_score[2*r+1][k]);
        pair_hyp[r][k]   <= {capture_hyp[2*r+1][k], capture_hyp[2*r][k]};
      end
    end
  end

  // SPINE SUMS OF ROWS 0-1 AND 2-3
  logic [HALF_W-1:0]   half_score [2][OFFSET_LANES];
  logic [HALF_HYP-1:0] half_hyp   [2][OFFSET_LANES];

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar k = 0; k < OFFSET_LANES; k++) begin : g_offset
      always_ff @(posedge clk) begin
        half_score[h][k] <= HALF_W'(pair_score[2*h][k]) + HALF_W'(pair_score[2*h+1][k]);
        half_hyp[h][k]   <= {pair_hyp[2*h+1][k], pair_hyp[2*h][k]};
      end
    end
  end

  // FINAL SUM
  for (genvar k = 0; k < OFFSET_LANES; k++) begin : g_total
    always_ff @(posedge clk) begin
      out_total[k*TOTAL_W +: TOTAL_W] <= TOTAL_W'(half_score[0][k]) + TOTAL_W'(half_score[1][k]);
      out_hyp[k*ALL_HYP +: ALL_HYP]   <= {half_hyp[1][k], half_hyp[0][k]};
    end
  end

endmodule
