// Frame aligner top: tap capture, eight lane partitions, joint decision and control.
module willow_top
  import willow_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // TAPS
  input  logic [LANES-1:0]                  tap_valid,
  input  logic [LANES*TAP_W-1:0]            tap_data,

  // DECISION
  output logic                              dec_valid,
  input  logic                              dec_ready,
  output logic [8:0]                        dec_offset,
  output logic [2*LANES-1:0]                dec_rotation,
  output logic [LANES-1:0]                  dec_swap,
  output logic [LANES-1:0]                  dec_tap_zero,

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
  input  logic [CHAINS*(LANES+1)-1:0]       scan_in,
  output logic [CHAINS*(LANES+1)-1:0]       scan_out,
  output logic [1:0]                        scan_phase
);

  localparam int OFFSET_BITS = (OFFSET_LANES == 2) ? 1 : (OFFSET_LANES == 4) ? 2 : 3;
  localparam int BATCH_W     = 9 - OFFSET_BITS;
  localparam int RESULT_W    = SCORE_W * OFFSET_LANES;
  localparam int LANE_HYP_W  = HYP_W * OFFSET_LANES;
  localparam int BEST_W      = 20;                     // a best score is below 2^20
  localparam int TOTAL_W     = BEST_W + 3;             // sum of eight best scores

  // CLOCKS
  logic             core_reset;
  logic             scan_enable;
  logic             scan_fill_enable;
  logic [LANES-1:0] lane_clk;
  logic             top_clk;

  clock_control u_clock_control (
    .clk              (clk),
    .reset            (core_reset),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_fill        (scan_fill),
    .scan_phase       (scan_phase),
    .scan_enable      (scan_enable),
    .scan_fill_enable (scan_fill_enable),
    .lane_clk         (lane_clk),
    .top_clk          (top_clk)
  );

  // The ring registers run on the top clock in shift and capture and join the top's chains.
  logic ring_clock;

  clock_mux u_ring_clock_mux (
    .clk_func    (ring_clk),
    .clk_test    (top_clk),
    .select_test (test_mode),
    .clk_out     (ring_clock)
  );

  // RESETS
  // The core reset synchronizer runs on the free-running clock, because the
  // spine gates it opens are themselves reset from it.
  logic ring_reset;
  logic lane_rst_n;
  logic lane_ring_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // Each lane's ring reset falls with the ring_rst_n port, so that the lane's
  // ring held guard asserts two core cycles later, long before the lane's
  // core reset can end, and rises when this ring synchronizer releases.
  assign lane_rst_n      = ~core_reset;
  assign lane_ring_rst_n = ring_rst_n & ~ring_reset;

  // The core side must not copy ring registers that are still waiting for
  // their own reset, or a random power-up state could set run.
  logic ring_held;

  reset_sync u_ring_held_sync (
    .clk       (clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_held)
  );

  // TAP CAPTURE
  logic [LANES-1:0]       lane_tap_valid;
  logic [LANES-1:0]       lane_tap_first;
  logic [LANES*TAP_W-1:0] lane_tap_data;

  tap_capture u_tap_capture (
    .clk            (top_clk),
    .reset          (core_reset),
    .tap_valid      (tap_valid),
    .tap_data       (tap_data),
    .lane_tap_valid (lane_tap_valid),
    .lane_tap_first (lane_tap_first),
    .lane_tap_data  (lane_tap_data)
  );

  // ACQUISITION
  logic                        run;
  logic                        seq_accum_start;
  logic                        seq_search_start;
  logic [LANES-1:0]            lane_accum_done;
  logic [LANES-1:0]            lane_ready;
  logic [LANES*RESULT_W-1:0]   lane_res_score;
  logic [LANES*LANE_HYP_W-1:0] lane_res_hyp;
  logic                        batch_valid;
  logic [BATCH_W-1:0]          batch_index;
  logic [2:0]                  acq_state;
  logic                        all_ready;
  logic                        searching;
  logic                        decision_taken;

  // Lane 0's res_valid stands for all eight, because every lane starts its
  // search in the same cycle and presents each batch in the same cycle.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]            lane_res_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  acq_seq #(
    .BATCH_W (BATCH_W)
  ) u_acq_seq (
    .clk              (top_clk),
    .reset            (core_reset),
    .run              (run),
    .lane_ready       (lane_ready),
    .lane_accum_done  (lane_accum_done),
    .res_valid        (lane_res_valid[0]),
    .decision_taken   (decision_taken),
    .seq_accum_start  (seq_accum_start),
    .seq_search_start (seq_search_start),
    .batch_valid      (batch_valid),
    .batch_index      (batch_index),
    .searching        (searching),
    .state_code       (acq_state),
    .all_ready        (all_ready)
  );

  // SUM PIPELINE
  // The gate's enable is registered, so searching raises it a cycle ahead of
  // every batch_valid. The core reset sets it one cycle after the reset
  // starts, so it needs no reset of its own.
  logic sum_clk;
  logic sum_busy;
  logic select_busy;
  logic sum_gate_enable;

  always_ff @(posedge top_clk) begin
    sum_gate_enable <= core_reset | searching | batch_valid | sum_busy | select_busy;
  end

  clock_gate u_sum_gate (
    .clk         (top_clk),
    .enable      (sum_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  logic                                total_valid;
  logic [BATCH_W-1:0]                  total_batch;
  logic [OFFSET_LANES*TOTAL_W-1:0]     total_score;
  logic [OFFSET_LANES*LANES*HYP_W-1:0] total_hyp;

  lane_sum #(
    .BATCH_W (BATCH_W),
    .BEST_W  (BEST_W),
    .TOTAL_W (TOTAL_W)
  ) u_lane_sum (
    .clk       (sum_clk),
    .reset     (core_reset),
    .in_valid  (batch_valid),
    .in_batch  (batch_index),
    .in_score  (lane_res_score),
    .in_hyp    (lane_res_hyp),
    .out_valid (total_valid),
    .out_batch (total_batch),
    .out_total (total_score),
    .out_hyp   (total_hyp),
    .busy      (sum_busy)
  );

  logic                   decision_valid;
  logic [8:0]             decision_offset;
  logic [LANES*HYP_W-1:0] decision_hyp;

  best_select #(
    .OFFSET_BITS (OFFSET_BITS),
    .BATCH_W     (BATCH_W),
    .TOTAL_W     (TOTAL_W)
  ) u_best_select (
    .clk             (sum_clk),
    .reset           (core_reset),
    .in_valid        (total_valid),
    .in_batch        (total_batch),
    .in_total        (total_score),
    .in_hyp          (total_hyp),
    .decision_valid  (decision_valid),
    .decision_offset (decision_offset),
    .decision_hyp    (decision_hyp),
    .busy            (select_busy)
  );

  // DECISION PORT
  dec_port u_dec_port (
    .clk             (top_clk),
    .reset           (core_reset),
    .decision_valid  (decision_valid),
    .decision_offset (decision_offset),
    .decision_hyp    (decision_hyp),
    .tap_zero        (lane_tap_first),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_offset      (dec_offset),
    .dec_rotation    (dec_rotation),
    .dec_swap        (dec_swap),
    .dec_tap_zero    (dec_tap_zero),
    .decision_taken  (decision_taken)
  );

  // RING NODE 0
  logic [7:0]  ring_data  [LANES+1];  // entry i feeds lane i, entry LANES leaves the ring
  logic        ring_valid [LANES+1];
  logic [15:0] lfsr_state;

  top_ring_node u_ring_node (
    .ring_clk   (ring_clock),
    .ring_reset (ring_reset),
    .core_clk   (top_clk),
    .core_reset (core_reset),
    .ring_held  (ring_held),
    .in_data    (ring_in_data),
    .in_valid   (ring_in_valid),
    .out_data   (ring_data[0]),
    .out_valid  (ring_valid[0]),
    .run        (run),
    .acq_state  (acq_state),
    .all_ready  (all_ready),
    .lfsr_state (lfsr_state)
  );

  assign ring_out_data  = ring_data[LANES];
  assign ring_out_valid = ring_valid[LANES];

  // SCAN
  scan_lfsr u_scan_lfsr (
    .clk   (top_clk),
    .reset (core_reset),
    .fill  (scan_fill_enable),
    .state (lfsr_state)
  );

  // The head outputs are joined to the chains only in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHAINS-1:0] chain_head;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    scan_head u_scan_head (
      .head_in  (scan_fill_enable ? lfsr_state[c] : scan_in[c]),
      .head_out (chain_head[c])
    );
  end

  assign scan_out[CHAINS-1:0] = '0;

  // LANES

  willow_lane u_lane0 (
    .clk              (lane_clk[0]),
    .rst_n            (lane_rst_n),
    .tap_valid        (lane_tap_valid[0]),
    .tap_first        (lane_tap_first[0]),
    .tap_data         (lane_tap_data[0*TAP_W +: TAP_W]),
    .seq_accum_start  (seq_accum_start),
    .seq_search_start (seq_search_start),
    .seq_accum_done   (lane_accum_done[0]),
    .seq_ready        (lane_ready[0]),
    .res_valid        (lane_res_valid[0]),
    .res_score        (lane_res_score[0*RESULT_W +: RESULT_W]),
    .res_hyp          (lane_res_hyp[0*LANE_HYP_W +: LANE_HYP_W]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (lane_ring_rst_n),
    .ring_in_data     (ring_data[0]),
    .ring_in_valid    (ring_valid[0]),
    .ring_out_data    (ring_data[1]),
    .ring_out_valid   (ring_valid[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_enable),
    .scan_fill        (scan_fill_enable),
    .scan_in          (scan_in[CHAINS*1 +: CHAINS]),
    .scan_out         (scan_out[CHAINS*1 +: CHAINS])
  );

  willow_lane u_lane1 (
    .clk              (lane_clk[1]),
    .rst_n            (lane_rst_n),
    .tap_valid        (lane_tap_valid[1]),
    .tap_first        (lane_tap_first[1]),
    .tap_data         (lane_tap_data[1*TAP_W +: TAP_W]),
    .seq_accum_start  (seq_accum_start),
    .seq_search_start (seq_search_start),
    .seq_accum_done   (lane_accum_done[1]),
    .seq_ready        (lane_ready[1]),
    .res_valid        (lane_res_valid[1]),
    .res_score        (lane_res_score[1*RESULT_W +: RESULT_W]),
    .res_hyp          (lane_res_hyp[1*LANE_HYP_W +: LANE_HYP_W]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (lane_ring_rst_n),
    .ring_in_data     (ring_data[1]),
    .ring_in_valid    (ring_valid[1]),
    .ring_out_data    (ring_data[2]),
    .ring_out_valid   (ring_valid[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_enable),
    .scan_fill        (scan_fill_enable),
    .scan_in          (scan_in[CHAINS*2 +: CHAINS]),
    .scan_out         (scan_out[CHAINS*2 +: CHAINS])
  );

  willow_lane u_lane2 (
    .clk              (lane_clk[2]),
    .rst_n            (lane_rst_n),
    .tap_valid        (lane_tap_valid[2]),
    .tap_first        (lane_tap_first[2]),
    .tap_data         (lane_tap_data[2*TAP_W +: TAP_W]),
    .seq_accum_start  (seq_accum_start),
    .seq_search_start (seq_search_start),
    .seq_accum_done   (lane_accum_done[2]),
    .seq_ready        (lane_ready[2]),
    .res_valid        (lane_res_valid[2]),
    .res_score        (lane_res_score[2*RESULT_W +: RESULT_W]),
    .res_hyp          (lane_res_hyp[2*LANE_HYP_W +: LANE_HYP_W]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (lane_ring_rst_n),
    .ring_in_data     (ring_data[2]),
    .ring_in_valid    (ring_valid[2]),
    .ring_out_data    (ring_data[3]),
    .ring_out_valid   (ring_valid[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_enable),
    .scan_fill        (scan_fill_enable),
    .scan_in          (scan_in[CHAINS*3 +: CHAINS]),
    .scan_out         (scan_out[CHAINS*3 +: CHAINS])
  );

  willow_lane u_lane3 (
    .clk              (lane_clk[3]),
    .rst_n            (lane_rst_n),
    .tap_valid        (lane_tap_valid[3]),
    .tap_first        (lane_tap_first[3]),
    .tap_data         (lane_tap_data[3*TAP_W +: TAP_W]),
    .seq_accum_start  (seq_accum_start),
    .seq_search_start (seq_search_start),
    .seq_accum_done   (lane_accum_done[3]),
    .seq_ready        (lane_ready[3]),
    .res_valid        (lane_res_valid[3]),
    .res_score        (lane_res_score[3*RESULT_W +: RESULT_W]),
    .res_hyp          (lane_res_hyp[3*LANE_HYP_W +: LANE_HYP_W]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (lane_ring_rst_n),
    .ring_in_data     (ring_data[3]),
    .ring_in_valid    (ring_valid[3]),
    .ring_out_data    (ring_data[4]),
    .ring_out_valid   (ring_valid[4]),
    .test_mode        (test_mode),
    .scan_en          (scan_enable),
    .scan_fill        (scan_fill_enable),
    .scan_in          (scan_in[CHAINS*4 +: CHAINS]),
    .scan_out         (scan_out[CHAINS*4 +: CHAINS])
  );

  willow_lane u_lane4 (
    .clk              (lane_clk[4]),
    .rst_n            (lane_rst_n),
    .tap_valid        (lane_tap_valid[4]),
    .tap_first        (lane_tap_first[4]),
    .tap_data         (lane_tap_data[4*TAP_W +: TAP_W]),
    .seq_accum_start  (seq_accum_start),
    .seq_search_start (seq_search_start),
    .seq_accum_done   (lane_accum_done[4]),
    .seq_ready        (lane_ready[4]),
    .res_valid        (lane_res_valid[4]),
    .res_score        (lane_res_score[4*RESULT_W +: RESULT_W]),
    .res_hyp          (lane_res_hyp[4*LANE_HYP_W +: LANE_HYP_W]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (lane_ring_rst_n),
    .ring_in_data     (ring_data[4]),
    .ring_in_valid    (ring_valid[4]),
    .ring_out_data    (ring_data[5]),
    .ring_out_valid   (ring_valid[5]),
    .test_mode        (test_mode),
    .scan_en          (scan_enable),
    .scan_fill        (scan_fill_enable),
    .scan_in          (scan_in[CHAINS*5 +: CHAINS]),
    .scan_out         (scan_out[CHAINS*5 +: CHAINS])
  );

  willow_lane u_lane5 (
    .clk              (lane_clk[5]),
    .rst_n            (lane_rst_n),
    .tap_valid        (lane_tap_valid[5]),
    .tap_first        (lane_tap_first[5]),
    .tap_data         (lane_tap_data[5*TAP_W +: TAP_W]),
    .seq_accum_start  (seq_accum_start),
    .seq_search_start (seq_search_start),
    .seq_accum_done   (lane_accum_done[5]),
    .seq_ready        (lane_ready[5]),
    .res_valid        (lane_res_valid[5]),
    .res_score        (lane_res_score[5*RESULT_W +: RESULT_W]),
    .res_hyp          (lane_res_hyp[5*LANE_HYP_W +: LANE_HYP_W]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (lane_ring_rst_n),
    .ring_in_data     (ring_data[5]),
    .ring_in_valid    (ring_valid[5]),
    .ring_out_data    (ring_data[6]),
    .ring_out_valid   (ring_valid[6]),
    .test_mode        (test_mode),
    .scan_en          (scan_enable),
    .scan_fill        (scan_fill_enable),
    .scan_in          (scan_in[CHAINS*6 +: CHAINS]),
    .scan_out         (scan_out[CHAINS*6 +: CHAINS])
  );

  willow_lane u_lane6 (
    .clk              (lane_clk[6]),
    .rst_n            (lane_rst_n),
    .tap_valid        (lane_tap_valid[6]),
    .tap_first        (lane_tap_first[6]),
    .tap_data         (lane_tap_data[6*TAP_W +: TAP_W]),
    .seq_accum_start  (seq_accum_start),
    .seq_search_start (seq_search_start),
    .seq_accum_done   (lane_accum_done[6]),
    .seq_ready        (lane_ready[6]),
    .res_valid        (lane_res_valid[6]),
    .res_score        (lane_res_score[6*RESULT_W +: RESULT_W]),
    .res_hyp          (lane_res_hyp[6*LANE_HYP_W +: LANE_HYP_W]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (lane_ring_rst_n),
    .ring_in_data     (ring_data[6]),
    .ring_in_valid    (ring_valid[6]),
    .ring_out_data    (ring_data[7]),
    .ring_out_valid   (ring_valid[7]),
    .test_mode        (test_mode),
    .scan_en          (scan_enable),
    .scan_fill        (scan_fill_enable),
    .scan_in          (scan_in[CHAINS*7 +: CHAINS]),
    .scan_out         (scan_out[CHAINS*7 +: CHAINS])
  );

  willow_lane u_lane7 (
    .clk              (lane_clk[7]),
    .rst_n            (lane_rst_n),
    .tap_valid        (lane_tap_valid[7]),
    .tap_first        (lane_tap_first[7]),
    .tap_data         (lane_tap_data[7*TAP_W +: TAP_W]),
    .seq_accum_start  (seq_accum_start),
    .seq_search_start (seq_search_start),
    .seq_accum_done   (lane_accum_done[7]),
    .seq_ready        (lane_ready[7]),
    .res_valid        (lane_res_valid[7]),
    .res_score        (lane_res_score[7*RESULT_W +: RESULT_W]),
    .res_hyp          (lane_res_hyp[7*LANE_HYP_W +: LANE_HYP_W]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (lane_ring_rst_n),
    .ring_in_data     (ring_data[7]),
    .ring_in_valid    (ring_valid[7]),
    .ring_out_data    (ring_data[8]),
    .ring_out_valid   (ring_valid[8]),
    .test_mode        (test_mode),
    .scan_en          (scan_enable),
    .scan_fill        (scan_fill_enable),
    .scan_in          (scan_in[CHAINS*8 +: CHAINS]),
    .scan_out         (scan_out[CHAINS*8 +: CHAINS])
  );

endmodule
