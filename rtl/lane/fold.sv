// Read-modify-write of one history row for every counted tap.
module fold
  import willow_pkg::*;
(
  input  logic                   clk,             // gated fold clock
  input  logic                   reset,
  input  logic                   tap_valid,
  input  logic                   tap_first,
  input  logic                   armed,
  input  logic [32*6-1:0]        scores,
  input  logic [32*HIST_W-1:0]   read_data,
  output logic                   tap_counted,
  output logic                   busy,
  output logic                   read_enable,
  output logic [6:0]             read_row,
  output logic                   write_enable,
  output logic [6:0]             write_row,
  output logic [32*HIST_W-1:0]   write_data,
  output logic                   done
);

  localparam int TAPS_W = 13;            // 64 frames of 128 taps

  // TAP COUNT
  logic              taking;             // between the first and the last counted tap
  logic [TAPS_W-1:0] count;

  assign tap_counted = tap_valid & (taking | (armed & tap_first));

  always_ff @(posedge clk) begin
    if (reset) begin
      taking <= 1'b0;
      count <= '0;
    end else if (tap_counted) begin
      taking <= (count != '1);
      count <= count + 1'b1;
    end
  end

  // PIPELINE CONTROL
  logic       valid_1;
  logic       valid_2;
  logic [6:0] row_1;
  logic [6:0] row_2;
  logic       fresh_1;                   // first frame, written without a read
  logic       fresh_2;
  logic       last_1;
  logic       last_2;
  logic       last_3;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      valid_1 <= tap_counted;
      valid_2 <= valid_1;
      write_enable <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    row_1 <= count[6:0];
    fresh_1 <= (count[TAPS_W-1:7] == '0);
    last_1 <= (count == '1);
    row_2 <= row_1;
    fresh_2 <= fresh_1;
    last_2 <= last_1;
    write_row <= row_2;
    last_3 <= last_2;
  end

  assign busy = valid_1 | valid_2 | write_enable;
  assign done = write_enable & last_3;

  // READ
  // The read is timed so that the row word arrives with the scores of stage 2.
  assign read_enable = valid_1 & ~fresh_1;
  assign read_row = row_1;

  // ADD
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    logic [HIST_W-1:0] history;
    logic [HIST_W-1:0] score;

    assign history = read_data[HIST_W*entry +: HIST_W];
    assign score = HIST_W'(scores[6*entry +: 6]);

    always_ff @(posedge clk) begin
      write_data[HIST_W*entry +: HIST_W] <= fresh_2 ? score : history + score;
    end
  end

endmodule
