module bist_handshake
  import willow_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 seq_accum_start,
  input  logic                 seq_search_start,
  input  logic                 config_enable,
  input  logic [8:0]           config_stagger,
  input  logic                 bist_request,
  input  logic                 tap_counted,
  input  logic                 fold_done,
  input  logic                 search_done,
  input  logic [32*HIST_W-1:0] read_data
);

  logic bist_start;
  logic bist_finished;
  logic bist_active;

  // SEQUENCER AND BIST
  // Every other input of the pair is left free, so the proof holds whatever the rest of the lane does.
  lane_seq u_seq (
    .clk              (clk),
    .reset            (reset),
    .seq_accum_start  (seq_accum_start),
    .seq_search_start (seq_search_start),
    .seq_accum_done   (),
    .seq_ready        (),
    .config_enable    (config_enable),
    .config_stagger   (config_stagger),
    .bist_request     (bist_request),
    .tap_counted      (tap_counted),
    .fold_done        (fold_done),
    .search_done      (search_done),
    .bist_finished    (bist_finished),
    .armed            (),
    .collect_next     (),
    .search_go        (),
    .bist_start       (bist_start),
    .stagger          (),
    .state_code       (),
    .bist_busy        (),
    .enable           ()
  );

  mbist u_mbist (
    .clk          (clk),
    .reset        (reset),
    .start        (bist_start),
    .read_data    (read_data),
    .active       (bist_active),
    .read_enable  (),
    .read_row     (),
    .write_enable (),
    .write_row    (),
    .write_value  (),
    .write_masked (),
    .finished     (bist_finished),
    .done         (),
    .fail         ()
  );

  // HANDSHAKE
  logic bist_running;

  assign bist_running = (u_seq.bist == 2'd2);   // BIST_RUNNING

  always_comb begin
    assert (bist_active == bist_running);
    assert (!bist_finished || bist_running);
  end

endmodule
