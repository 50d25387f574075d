// Lane partition of the frame aligner: one subcarrier from tap to per-offset result.
module willow_lane
  import willow_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // TAPS
  input  logic                              tap_valid,
  input  logic                              tap_first,
  input  logic [TAP_W-1:0]                  tap_data,

  // SEQUENCING
  input  logic                              seq_accum_start,
  input  logic                              seq_search_start,
  output logic                              seq_accum_done,
  output logic                              seq_ready,

  // RESULTS
  output logic                              res_valid,
  output logic [SCORE_W*OFFSET_LANES-1:0]   res_score,
  output logic [HYP_W*OFFSET_LANES-1:0]     res_hyp,

  // RING
  input  logic                              ring_clk,
  input  logic                              ring_rst_n,
  input  logic [7:0]                        ring_in_data,
  input  logic                              ring_in_valid,
  output logic [7:0]                        ring_out_data,
  output logic                              ring_out_valid,

  // TEST
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic                              scan_fill,
  input  logic [CHAINS-1:0]                 scan_in,
  output logic [CHAINS-1:0]                 scan_out
);

endmodule
