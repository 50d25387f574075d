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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                              scan_en,     // reaches the SE pins only in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              scan_fill,
  input  logic [CHAINS-1:0]                 scan_in,
  output logic [CHAINS-1:0]                 scan_out
);

  localparam int ROW_W = 32 * HIST_W;

  // CLOCKS AND RESETS
  logic core_reset;
  logic ring_clock;
  logic ring_reset;
  logic ring_held;

  lane_clock_reset u_clock_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .test_mode  (test_mode),
    .core_reset (core_reset),
    .ring_clock (ring_clock),
    .ring_reset (ring_reset),
    .ring_held  (ring_held)
  );

  // FOLD CLOCK
  // The tap data, metric and fold registers run while the sequencer collects taps and until the
  // last write has left the pipeline.
  logic collect_next;
  logic fold_busy;
  logic fold_clock;

  clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (core_reset | collect_next | fold_busy),
    .test_enable (test_mode),
    .gated_clk   (fold_clock)
  );

  // TAP PORT
  logic             tap_valid_q;
  logic             tap_first_q;
  logic [TAP_W-1:0] tap_data_q;

  tap_in u_tap_in (
    .clk       (clk),
    .fold_clk  (fold_clock),
    .reset     (core_reset),
    .tap_valid (tap_valid),
    .tap_first (tap_first),
    .tap_data  (tap_data),
    .valid     (tap_valid_q),
    .first     (tap_first_q),
    .data      (tap_data_q)
  );

  // METRIC
  logic [32*6-1:0] scores;

  metric u_metric (
    .clk      (fold_clock),
    .tap_data (tap_data_q),
    .scores   (scores)
  );

  // FOLD
  logic             armed;
  logic             tap_counted;
  logic             fold_done;
  logic             fold_read_enable;
  logic [6:0]       fold_read_row;
  logic             fold_write_enable;
  logic [6:0]       fold_write_row;
  logic [ROW_W-1:0] fold_write_data;
  logic [ROW_W-1:0] read_data;

  fold u_fold (
    .clk          (fold_clock),
    .reset        (core_reset),
    .tap_valid    (tap_valid_q),
    .tap_first    (tap_first_q),
    .armed        (armed),
    .scores       (scores),
    .read_data    (read_data),
    .tap_counted  (tap_counted),
    .busy         (fold_busy),
    .read_enable  (fold_read_enable),
    .read_row     (fold_read_row),
    .write_enable (fold_write_enable),
    .write_row    (fold_write_row),
    .write_data   (fold_write_data),
    .done         (fold_done)
  );

  // HISTORY SRAMS
  logic       search_read_enable;
  logic [6:0] search_read_row;
  logic       bist_active;
  logic       bist_read_enable;
  logic [6:0] bist_read_row;
  logic       bist_write_enable;
  logic [6:0] bist_write_row;
  logic       bist_write_value;
  logic       bist_write_masked;

  hist_bank u_bank (
    .clk                (clk),
    .reset              (core_reset),
    .test_mode          (test_mode),
    .fold_read_enable   (fold_read_enable),
    .fold_read_row      (fold_read_row),
    .fold_write_enable  (fold_write_enable),
    .fold_write_row     (fold_write_row),
    .fold_write_data    (fold_write_data),
    .search_read_enable (search_read_enable),
    .search_read_row    (search_read_row),
    .bist_active        (bist_active),
    .bist_read_enable   (bist_read_enable),
    .bist_read_row      (bist_read_row),
    .bist_write_enable  (bist_write_enable),
    .bist_write_row     (bist_write_row),
    .bist_write_value   (bist_write_value),
    .bist_write_masked  (bist_write_masked),
    .read_data          (read_data)
  );

  // LABEL WINDOW
  logic [8:0]              stagger;
  logic                    batch_end;
  logic [OFFSET_LANES+2:0] window;
  logic [9*OFFSET_LANES-1:0] negations;

  label_gen u_label_gen (
    .clk         (clk),
    .reset       (core_reset),
    .stagger     (stagger),
    .read_enable (search_read_enable),
    .batch_end   (batch_end),
    .window      (window),
    .negations   (negations)
  );

  // CORRELATOR
  logic search_go;
  logic search_done;

  correlator u_correlator (
    .clk         (clk),
    .reset       (core_reset),
    .test_mode   (test_mode),
    .search_go   (search_go),
    .read_data   (read_data),
    .window      (window),
    .negations   (negations),
    .read_enable (search_read_enable),
    .read_row    (search_read_row),
    .batch_end   (batch_end),
    .search_done (search_done),
    .res_valid   (res_valid),
    .res_score   (res_score),
    .res_hyp     (res_hyp)
  );

  // SEQUENCER
  logic       config_enable;
  logic [8:0] config_stagger;
  logic       bist_request;
  logic       bist_finished;
  logic       bist_start;
  logic [1:0] state_code;
  logic       bist_busy;
  logic       enable;

  lane_seq u_seq (
    .clk              (clk),
    .reset            (core_reset),
    .seq_accum_start  (seq_accum_start),
    .seq_search_start (seq_search_start),
    .seq_accum_done   (seq_accum_done),
    .seq_ready        (seq_ready),
    .config_enable    (config_enable),
    .config_stagger   (config_stagger),
    .bist_request     (bist_request),
    .tap_counted      (tap_counted),
    .fold_done        (fold_done),
    .search_done      (search_done),
    .bist_finished    (bist_finished),
    .armed            (armed),
    .collect_next     (collect_next),
    .search_go        (search_go),
    .bist_start       (bist_start),
    .stagger          (stagger),
    .state_code       (state_code),
    .bist_busy        (bist_busy),
    .enable           (enable)
  );

  // MEMORY BIST
  logic       bist_done;
  logic [5:0] bist_fail;

  mbist u_mbist (
    .clk          (clk),
    .reset        (core_reset),
    .start        (bist_start),
    .read_data    (read_data),
    .active       (bist_active),
    .read_enable  (bist_read_enable),
    .read_row     (bist_read_row),
    .write_enable (bist_write_enable),
    .write_row    (bist_write_row),
    .write_value  (bist_write_value),
    .write_masked (bist_write_masked),
    .finished     (bist_finished),
    .done         (bist_done),
    .fail         (bist_fail)
  );

  // RING NODE
  logic [5:0]  status;
  logic [15:0] lfsr_state;

  assign status = {enable, bist_done, bist_busy, seq_ready, state_code};

  ring_node u_ring_node (
    .ring_clock     (ring_clock),
    .ring_reset     (ring_reset),
    .clk            (clk),
    .core_reset     (core_reset),
    .ring_held      (ring_held),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .config_enable  (config_enable),
    .config_stagger (config_stagger),
    .bist_request   (bist_request),
    .status         (status),
    .bist_fail      (bist_fail),
    .lfsr_state     (lfsr_state)
  );

  // SCAN
  // scan_en drives the SE pins that the layout adds when it swaps in scan flops, and the chain
  // tails are joined to scan_out there as well.
  lane_scan u_scan (
    .clk        (clk),
    .reset      (core_reset),
    .scan_fill  (scan_fill),
    .scan_in    (scan_in),
    .lfsr_state (lfsr_state)
  );

  assign scan_out = '0;

endmodule
