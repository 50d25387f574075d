// Signed correlation of the histories with the label schedule, OFFSET_LANES offsets per batch.
module correlator
  import willow_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_mode,
  input  logic                              search_go,
  input  logic [32*HIST_W-1:0]              read_data,
  input  logic [OFFSET_LANES+2:0]           window,
  input  logic [9*OFFSET_LANES-1:0]         negations,
  output logic                              read_enable,
  output logic [6:0]                        read_row,
  output logic                              batch_end,
  output logic                              search_done,
  output logic                              res_valid,
  output logic [SCORE_W*OFFSET_LANES-1:0]   res_score,
  output logic [HYP_W*OFFSET_LANES-1:0]     res_hyp
);

  localparam int HYPS    = 8;
  localparam int BATCHES = 512 / OFFSET_LANES;
  localparam int BATCH_W = $clog2(BATCHES);
  localparam int PAIR_W  = HIST_W + 2;   // sum of two entries, signed
  localparam int TERM_W  = HIST_W + 3;   // signed sum of four entries

  // READ SEQUENCE
  // The first row is read in the cycle in which the start is seen, so the batches follow back to back.
  logic               reading;
  logic [BATCH_W-1:0] batch;
  logic               last_batch;

  assign read_enable = search_go | reading;
  assign batch_end = (read_row == 7'd127);
  assign last_batch = (batch == BATCH_W'(BATCHES - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_row <= '0;
      batch <= '0;
    end else if (read_enable) begin
      reading <= ~(batch_end & last_batch);
      read_row <= read_row + 1'b1;
      if (batch_end) begin
        batch <= batch + 1'b1;
      end
    end
  end

  // ACCUMULATOR CLOCK
  logic read_valid;
  logic read_first;
  logic read_last;
  logic read_final;
  logic pair_valid;
  logic pair_first;
  logic pair_last;
  logic pair_final;
  logic term_valid;
  logic term_first;
  logic term_last;
  logic term_final;
  logic sum_valid;
  logic sum_last;
  logic sum_final;
  logic accumulate_clock;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (reset | read_enable | read_valid | pair_valid | term_valid | sum_valid),
    .test_enable (test_mode),
    .gated_clk   (accumulate_clock)
  );

  // PIPELINE MARKERS
  always_ff @(posedge accumulate_clock) begin
    if (reset) begin
      read_valid <= 1'b0;
      pair_valid <= 1'b0;
      term_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
      pair_valid <= read_valid;
      term_valid <= pair_valid;
      sum_valid <= term_valid;
    end
  end

  always_ff @(posedge accumulate_clock) begin
    read_first <= (read_row == 7'd0);
    read_last <= batch_end;
    read_final <= batch_end & last_batch;
    pair_first <= read_first;
    pair_last <= read_last;
    pair_final <= read_final;
    term_first <= pair_first;
    term_last <= pair_last;
    term_final <= pair_final;
    sum_last <= term_last;
    sum_final <= term_final;
  end

  // PAIR SUMS AND DIFFERENCES
  logic [PAIR_W-1:0]        pair_sum  [2][HYPS];    // H[2i] + H[2i+1]
  logic [PAIR_W-2:0]        pair_diff [2][HYPS];    // H[2i] - H[2i+1]

  for (genvar i = 0; i < 2; i++) begin : g_pair
    for (genvar h = 0; h < HYPS; h++) begin : g_hyp
      logic [HIST_W-1:0] low;
      logic [HIST_W-1:0] high;

      assign low = read_data[HIST_W*(8*(2*i) + h) +: HIST_W];
      assign high = read_data[HIST_W*(8*(2*i+1) + h) +: HIST_W];

      always_ff @(posedge accumulate_clock) begin
        pair_sum[i][h] <= {2'b00, low} + {2'b00, high};
        pair_diff[i][h] <= {1'b0, low} - {1'b0, high};
      end
    end
  end

  // PAIR SIGNS
  // A label of 1 negates its entry. With labels l0 and l1 the pair term is +-(H0 + H1) when they
  // agree and +-(H0 - H1) when they differ, negated when l0 is set. The choices are decoded here,
  // a stage ahead of the terms, to keep the label fanout out of the term adders.
  logic [1:0] pair_same   [OFFSET_LANES];
  logic [1:0] pair_negate [OFFSET_LANES];

  for (genvar k = 0; k < OFFSET_LANES; k++) begin : g_sign_lane
    logic [3:0] label;

    for (genvar j = 0; j < 4; j++) begin : g_label
      assign label[j] = window[j - k + OFFSET_LANES - 1];
    end

    always_ff @(posedge accumulate_clock) begin
      pair_same[k] <= {label[2] == label[3], label[0] == label[1]};
      pair_negate[k] <= {label[2], label[0]};
    end
  end

  // SIGNED TERMS
  // A negation is taken as the inversion alone, which is one less than the negative. Every
  // hypothesis of an offset lane loses the same count, so the sums are compared as they are and
  // the count is added back to the best one.
  logic [TERM_W-1:0] term [OFFSET_LANES][HYPS];

  for (genvar k = 0; k < OFFSET_LANES; k++) begin : g_term_lane
    for (genvar h = 0; h < HYPS; h++) begin : g_hyp
      logic [PAIR_W-1:0] select_low;
      logic [PAIR_W-1:0] select_high;
      logic [TERM_W-1:0] signed_low;
      logic [TERM_W-1:0] signed_high;

      assign select_low = pair_same[k][0] ? pair_sum[0][h] : {pair_diff[0][h][PAIR_W-2], pair_diff[0][h]};
      assign select_high = pair_same[k][1] ? pair_sum[1][h] : {pair_diff[1][h][PAIR_W-2], pair_diff[1][h]};
      assign signed_low = {select_low[PAIR_W-1], select_low} ^ {TERM_W{pair_negate[k][0]}};
      assign signed_high = {select_high[PAIR_W-1], select_high} ^ {TERM_W{pair_negate[k][1]}};

      always_ff @(posedge accumulate_clock) begin
        term[k][h] <= signed_low + signed_high;
      end
    end
  end

  // ACCUMULATORS
  // The first row selects behind the adder, so the wide fanout of term_first runs beside the carry chain.
  logic [SCORE_W-1:0] sum [OFFSET_LANES][HYPS];

  for (genvar k = 0; k < OFFSET_LANES; k++) begin : g_sum_lane
    for (genvar h = 0; h < HYPS; h++) begin : g_hyp
      logic [SCORE_W-1:0] addend;

      assign addend = {{(SCORE_W-TERM_W){term[k][h][TERM_W-1]}}, term[k][h]};

      always_ff @(posedge accumulate_clock) begin
        sum[k][h] <= term_first ? addend : sum[k][h] + addend;
      end
    end
  end

  // BEST HYPOTHESIS
  // Three compare levels, one per cycle, then the negation count is added. A later candidate
  // wins only when strictly larger, so a tie keeps the lower hypothesis.
  logic batch_done;
  logic pick_1_valid;
  logic pick_1_final;
  logic pick_2_valid;
  logic pick_2_final;
  logic pick_3_valid;
  logic pick_3_final;
  logic select_clock;
  logic result_clock;

  assign batch_done = sum_valid & sum_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_1_valid <= 1'b0;
      pick_2_valid <= 1'b0;
      pick_3_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      pick_1_valid <= batch_done;
      pick_2_valid <= pick_1_valid;
      pick_3_valid <= pick_2_valid;
      res_valid <= pick_3_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_1_final <= sum_final;
    pick_2_final <= pick_1_final;
    pick_3_final <= pick_2_final;
  end

  assign search_done = pick_3_valid & pick_3_final;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (reset | batch_done | pick_1_valid | pick_2_valid),
    .test_enable (test_mode),
    .gated_clk   (select_clock)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (reset | pick_3_valid),
    .test_enable (test_mode),
    .gated_clk   (result_clock)
  );

  for (genvar k = 0; k < OFFSET_LANES; k++) begin : g_pick_lane
    logic [SCORE_W-1:0] score_1 [4];
    logic               hyp_1   [4];
    logic [SCORE_W-1:0] score_2 [2];
    logic [1:0]         hyp_2   [2];
    logic [SCORE_W-1:0] score_3;
    logic [HYP_W-1:0]   hyp_3;
    logic               better_3;

    for (genvar q = 0; q < 4; q++) begin : g_level_1
      logic better;

      assign better = $signed(sum[k][2*q+1]) > $signed(sum[k][2*q]);

      always_ff @(posedge select_clock) begin
        score_1[q] <= better ? sum[k][2*q+1] : sum[k][2*q];
        hyp_1[q] <= better;
      end
    end

    for (genvar q = 0; q < 2; q++) begin : g_level_2
      logic better;

      assign better = $signed(score_1[2*q+1]) > $signed(score_1[2*q]);

      always_ff @(posedge select_clock) begin
        score_2[q] <= better ? score_1[2*q+1] : score_1[2*q];
        hyp_2[q] <= better ? {1'b1, hyp_1[2*q+1]} : {1'b0, hyp_1[2*q]};
      end
    end

    assign better_3 = $signed(score_2[1]) > $signed(score_2[0]);

    always_ff @(posedge select_clock) begin
      score_3 <= better_3 ? score_2[1] : score_2[0];
      hyp_3 <= better_3 ? {1'b1, hyp_2[1]} : {1'b0, hyp_2[0]};
    end

    // RESULT PORT REGISTERS
    always_ff @(posedge result_clock) begin
      res_score[SCORE_W*k +: SCORE_W] <= score_3 + SCORE_W'(negations[9*k +: 9]);
      res_hyp[HYP_W*k +: HYP_W] <= hyp_3;
    end
  end

endmodule
