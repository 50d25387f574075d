// Acquisition sequencer that starts the lanes together, counts the search batches and waits for the decision.
module acq_seq
  import willow_pkg::*;
#(
  parameter int BATCH_W = 7
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               run,
  input  logic [LANES-1:0]   lane_ready,
  input  logic [LANES-1:0]   lane_accum_done,
  input  logic               res_valid,
  input  logic               decision_taken,
  output logic               seq_accum_start,
  output logic               seq_search_start,
  output logic               batch_valid,
  output logic [BATCH_W-1:0] batch_index,
  output logic               searching,     // SEARCH, and the cycle that enters it
  output logic [2:0]         state_code,
  output logic               all_ready
);

  typedef enum logic [1:0] {
    IDLE       = 2'd0,
    ACCUMULATE = 2'd1,
    SEARCH     = 2'd2,
    DECISION   = 2'd3
  } state_t;

  localparam logic [BATCH_W-1:0] LAST_BATCH = '1;

  state_t state;

  // LANE STATUS CAPTURE
  logic [LANES-1:0] ready_q;
  logic [LANES-1:0] done_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= '0;
      done_q  <= '0;
    end else begin
      ready_q <= lane_ready;
      done_q  <= lane_accum_done;
    end
  end

  logic all_done;

  assign all_ready = &ready_q;
  assign all_done  = &done_q;

  // SEQUENCE
  logic start_accum;
  logic start_search;

  assign start_accum  = (state == IDLE) & run & all_ready;
  assign start_search = (state == ACCUMULATE) & all_done;
  assign batch_valid  = (state == SEARCH) & res_valid;
  assign searching    = (state == SEARCH) | start_search;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_accum) begin
            state <= ACCUMULATE;
          end
        end
        ACCUMULATE: begin
          if (start_search) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (batch_valid && batch_index == LAST_BATCH) begin
            state <= DECISION;
          end
        end
        default: begin
          if (decision_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_accum_start  <= 1'b0;
      seq_search_start <= 1'b0;
    end else begin
      seq_accum_start  <= start_accum;
      seq_search_start <= start_search;
    end
  end

  // BATCH COUNT
  // The count wraps to 0 after the last batch and needs no clear before the next search.
  always_ff @(posedge clk) begin
    if (reset) begin
      batch_index <= '0;
    end else if (batch_valid) begin
      batch_index <= batch_index + 1'b1;
    end
  end

  assign state_code = {1'b0, state};

endmodule
