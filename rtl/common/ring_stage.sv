// One node of the control ring, passing every byte on one cycle later.
module ring_stage (
  input  logic       clk,
  input  logic       reset,
  input  logic [7:0] in_data,
  input  logic       in_valid,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       reg_write,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  typedef enum logic [1:0] {
    HEADER  = 2'd0,
    ADDRESS = 2'd1,
    DATA    = 2'd2,
    SKIP    = 2'd3
  } position_t;

  position_t position;
  logic      selected;             // this node carries out the access
  logic      is_write;

  // HEADER DECODE
  logic       header_write;
  logic       header_served;
  logic       header_broadcast;
  logic [3:0] header_hops;
  logic       header_take;
  logic [7:0] header_next;

  assign header_write     = in_data[7];
  assign header_served    = in_data[6];
  assign header_broadcast = in_data[5];
  assign header_hops      = in_data[3:0];

  assign header_take = ~header_served & (header_broadcast | (header_hops == 4'd0));

  always_comb begin
    header_next = in_data;
    if (!header_served && !header_broadcast) begin
      if (header_hops == 4'd0) begin
        header_next[6] = 1'b1;
      end else begin
        header_next[3:0] = header_hops - 4'd1;
      end
    end
  end

  // BYTE POSITION
  // A byte seen in reset sends the node to SKIP until the next gap. The tail of
  // a packet cut by the reset is then dropped and never read as a header. Gaps
  // still count in reset, because the lanes leave reset two cycles after node 0
  // and must take a header that follows right after.
  always_ff @(posedge clk) begin
    if (!in_valid) begin
      position <= HEADER;
    end else if (reset) begin
      position <= SKIP;
    end else begin
      case (position)
        HEADER:  position <= ADDRESS;
        ADDRESS: position <= DATA;
        default: position <= SKIP;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      selected <= 1'b0;
    end else if (in_valid && position == HEADER) begin
      selected <= header_take;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && position == HEADER) begin
      is_write <= header_write;
    end
    if (in_valid && position == ADDRESS) begin
      reg_addr <= in_data;
    end
  end

  // OUTPUT BYTE
  logic data_byte;

  assign data_byte = in_valid & (position == DATA);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      reg_write <= 1'b0;
    end else begin
      out_valid <= in_valid & (position != SKIP);
      reg_write <= data_byte & selected & is_write;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && position == HEADER) begin
      out_data <= header_next;
    end else if (data_byte && selected && !is_write) begin
      out_data <= reg_rdata;
    end else begin
      out_data <= in_data;
    end
  end

  // The output register holds the write data, because a write's data byte passes on unchanged.
  assign reg_wdata = out_data;

endmodule
