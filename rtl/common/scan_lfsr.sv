// Scan fill source for the chain heads of one level.
module scan_lfsr (
  input  logic        clk,
  input  logic        reset,
  input  logic        fill,
  output logic [15:0] state
);

  // x^16 + x^14 + x^13 + x^11 + 1
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= 16'hACE1;
    end else if (fill) begin
      state <= {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
  end

endmodule
