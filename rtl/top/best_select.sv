// Compare tree over the offset lanes of a batch and the running best over the batches.
module best_select
  import willow_pkg::*;
#(
  parameter int OFFSET_BITS = 2,
  parameter int BATCH_W     = 7,
  parameter int TOTAL_W     = 23
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                in_valid,
  input  logic [BATCH_W-1:0]                  in_batch,
  input  logic [OFFSET_LANES*TOTAL_W-1:0]     in_total,
  input  logic [OFFSET_LANES*LANES*HYP_W-1:0] in_hyp,
  output logic                                decision_valid,
  output logic [8:0]                          decision_offset,
  output logic [LANES*HYP_W-1:0]              decision_hyp,
  output logic                                busy
);

  localparam int                 ALL_HYP    = LANES * HYP_W;
  localparam int                 NODES      = OFFSET_LANES;        // heap nodes 1 .. NODES-1, leaves NODES .. 2*NODES-1
  localparam logic [BATCH_W-1:0] LAST_BATCH = '1;

  // INPUT STAGE
  // The offset lanes' totals leave sum registers spread along the spine, so
  // the select registers them first and the transport has a cycle of its own.
  logic [OFFSET_LANES*TOTAL_W-1:0] input_total;
  logic [OFFSET_LANES*ALL_HYP-1:0] input_hyp;

  always_ff @(posedge clk) begin
    input_total <= in_total;
    input_hyp   <= in_hyp;
  end

  // TREE NODES
  // Node n takes its right child 2n+1 only when that child is strictly
  // larger, because the left child always covers the lower offsets. A leaf
  // node compares its two offset lanes in the cycle that it writes. An inner
  // node's choice is made one level early, in the cycle that its children
  // are written, and held in right_first[n]: the right child will be
  // strictly larger exactly when the grandchild that the right child takes
  // is strictly larger than the grandchild that the left child takes. Four
  // compares of the grandchildren, chosen by the children's own choices, give
  // that answer, so the inner node's data selects start at a register and
  // not at the end of a compare.
  logic [TOTAL_W-1:0]     node_score [NODES];
  logic [OFFSET_BITS-1:0] node_lane  [NODES];
  logic [ALL_HYP-1:0]     node_hyp   [NODES];
  logic [TOTAL_W-1:0]     pick_left  [NODES];   // the two scores that node n chooses from
  logic [TOTAL_W-1:0]     pick_right [NODES];
  logic                   take_right [NODES];   // node n takes its right child at the next edge
  logic                   right_first [NODES];  // inner nodes: the choice made one level early

  for (genvar n = 1; n < NODES; n++) begin : g_node
    logic [TOTAL_W-1:0]     left_score;
    logic [TOTAL_W-1:0]     right_score;
    logic [OFFSET_BITS-1:0] left_lane;
    logic [OFFSET_BITS-1:0] right_lane;
    logic [ALL_HYP-1:0]     left_hyp;
    logic [ALL_HYP-1:0]     right_hyp;

    if (2 * n >= NODES) begin : g_leaves
      assign left_score  = input_total[(2*n-NODES)*TOTAL_W +: TOTAL_W];
      assign right_score = input_total[(2*n+1-NODES)*TOTAL_W +: TOTAL_W];
      assign left_lane   = OFFSET_BITS'(2*n-NODES);
      assign right_lane  = OFFSET_BITS'(2*n+1-NODES);
      assign left_hyp    = input_hyp[(2*n-NODES)*ALL_HYP +: ALL_HYP];
      assign right_hyp   = input_hyp[(2*n+1-NODES)*ALL_HYP +: ALL_HYP];
      assign take_right[n] = right_score > left_score;
    end else begin : g_inner
      assign left_score  = node_score[2*n];
      assign right_score = node_score[2*n+1];
      assign left_lane   = node_lane[2*n];
      assign right_lane  = node_lane[2*n+1];
      assign left_hyp    = node_hyp[2*n];
      assign right_hyp   = node_hyp[2*n+1];
      assign take_right[n] = right_first[n];

      // compare the scores that the children are about to take
      always_ff @(posedge clk) begin
        case ({take_right[2*n+1], take_right[2*n]})
          2'b00:   right_first[n] <= pick_left[2*n+1]  > pick_left[2*n];
          2'b01:   right_first[n] <= pick_left[2*n+1]  > pick_right[2*n];
          2'b10:   right_first[n] <= pick_right[2*n+1] > pick_left[2*n];
          default: right_first[n] <= pick_right[2*n+1] > pick_right[2*n];
        endcase
      end
    end

    assign pick_left[n]  = left_score;
    assign pick_right[n] = right_score;

    always_ff @(posedge clk) begin
      if (take_right[n]) begin
        node_score[n] <= right_score;
        node_lane[n]  <= right_lane;
        node_hyp[n]   <= right_hyp;
      end else begin
        node_score[n] <= left_score;
        node_lane[n]  <= left_lane;
        node_hyp[n]   <= left_hyp;
      end
    end
  end

  // VALID AND BATCH
  // Level 0 is the input stage, levels 1 to OFFSET_BITS the tree.
  localparam int LEVELS = OFFSET_BITS + 1;

  logic [LEVELS-1:0]  level_valid;
  logic [BATCH_W-1:0] level_batch [LEVELS];

  always_ff @(posedge clk) begin
    if (reset) begin
      level_valid <= '0;
    end else begin
      level_valid[0] <= in_valid;
      for (int l = 1; l < LEVELS; l++) begin
        level_valid[l] <= level_valid[l-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    level_batch[0] <= in_batch;
    for (int l = 1; l < LEVELS; l++) begin
      level_batch[l] <= level_batch[l-1];
    end
  end

  logic                   root_valid;
  logic [BATCH_W-1:0]     root_batch;
  logic                   root_first;
  logic                   root_last;

  assign root_valid = level_valid[LEVELS-1];
  assign root_batch = level_batch[LEVELS-1];
  assign root_first = (root_batch == '0);
  assign root_last  = (root_batch == LAST_BATCH);

  // RUNNING BEST
  // A later batch replaces the best only when its total is strictly larger,
  // because batches arrive in rising offset order.
  logic [TOTAL_W-1:0] best_score;

  always_ff @(posedge clk) begin
    if (root_valid && (root_first || node_score[1] > best_score)) begin
      best_score      <= node_score[1];
      decision_offset <= {root_batch, node_lane[1]};
      decision_hyp    <= node_hyp[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= root_valid & root_last;
    end
  end

  assign busy = |level_valid | decision_valid;

endmodule
