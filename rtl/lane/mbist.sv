// March C- test of the six history SRAMs in parallel, with a masked-write element.
module mbist
  import willow_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   start,
  input  logic [32*HIST_W-1:0]   read_data,
  output logic                   active,
  output logic                   read_enable,
  output logic [6:0]             read_row,
  output logic                   write_enable,
  output logic [6:0]             write_row,
  output logic                   write_value,
  output logic                   write_masked,
  output logic                   finished,
  output logic                   done,
  output logic [5:0]             fail
);

  localparam int SRAMS = 6;
  localparam logic [63:0] MASK_PATTERN = 64'h5555_5555_5555_5555;

  // Elements, in order:
  //   0 up(w0)  1 up(r0,w1)  2 up(r1,w0)  3 down(r0,w1)  4 down(r1,w0)  5 up(r0)
  //   6 up(w1 masked, r5555)  7 end
  // The second operation of an element runs one cycle after the first, on the previous address,
  // so a read and a write never meet on one row. One idle cycle between elements drains it.
  localparam logic [2:0] LAST_ELEMENT = 3'd6;
  localparam logic [2:0] END_ELEMENT  = 3'd7;

  logic [2:0] element;
  logic [6:0] address;
  logic       gap;
  logic       stepping;
  logic       downward;
  logic       element_end;

  assign stepping = active & ~gap & (element != END_ELEMENT);
  assign downward = (element == 3'd3) | (element == 3'd4);
  assign element_end = downward ? (address == 7'd0) : (address == 7'd127);
  assign finished = active & ~gap & (element == END_ELEMENT);

  // FIRST OPERATION
  logic       first_read;
  logic       first_write;
  logic       first_expect;                // value read in elements 1 to 5
  logic       second_value;                // value written in elements 1 to 4

  assign first_read = stepping & (element >= 3'd1) & (element <= 3'd5);
  assign first_write = stepping & ((element == 3'd0) | (element == LAST_ELEMENT));
  assign first_expect = (element == 3'd2) | (element == 3'd4);
  assign second_value = (element == 3'd1) | (element == 3'd3);

  // SECOND OPERATION
  logic       lag_read;
  logic       lag_write;
  logic [6:0] lag_row;
  logic       lag_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      lag_read <= 1'b0;
      lag_write <= 1'b0;
    end else begin
      lag_read <= stepping & (element == LAST_ELEMENT);
      lag_write <= stepping & (element >= 3'd1) & (element <= 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    lag_row <= address;
    lag_value <= second_value;
  end

  // SRAM PORTS
  assign read_enable = first_read | lag_read;
  assign read_row = lag_read ? lag_row : address;
  assign write_enable = first_write | lag_write;
  assign write_row = lag_write ? lag_row : address;
  assign write_value = lag_write ? lag_value : (element == LAST_ELEMENT);
  assign write_masked = first_write & (element == LAST_ELEMENT);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      element <= '0;
      address <= '0;
      gap <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      element <= '0;
      address <= '0;
      gap <= 1'b0;
      done <= 1'b0;
    end else if (finished) begin
      active <= 1'b0;
      done <= 1'b1;
    end else if (gap) begin
      gap <= 1'b0;
    end else if (stepping) begin
      if (element_end) begin
        gap <= 1'b1;
        element <= element + 1'b1;
        address <= (element == 3'd2) | (element == 3'd3) ? 7'd127 : 7'd0;
      end else begin
        address <= downward ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  // CHECK
  // Read data arrives one edge after the read and is compared at the next edge.
  logic       check;
  logic [1:0] expect_kind;                 // 0 all zeros, 1 all ones, 2 mask pattern
  logic [63:0] expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      check <= 1'b0;
    end else begin
      check <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    expect_kind <= lag_read ? 2'd2 : {1'b0, first_expect};
  end

  always_comb begin
    case (expect_kind)
      2'd0:    expected = '0;
      2'd1:    expected = '1;
      default: expected = MASK_PATTERN;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      fail <= '0;
    end else if (check) begin
      for (int k = 0; k < SRAMS; k++) begin
        fail[k] <= fail[k] | (read_data[64*k +: 64] != expected);
      end
    end
  end

endmodule
