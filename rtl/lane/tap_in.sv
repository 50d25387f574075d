// Port registers of the tap input.
module tap_in
  import willow_pkg::*;
(
  input  logic             clk,
  input  logic             fold_clk,
  input  logic             reset,
  input  logic             tap_valid,
  input  logic             tap_first,
  input  logic [TAP_W-1:0] tap_data,
  output logic             valid,
  output logic             first,
  output logic [TAP_W-1:0] data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      first <= 1'b0;
    end else begin
      valid <= tap_valid;
      first <= tap_first;
    end
  end

  // The data flops run only while the lane collects taps.
  always_ff @(posedge fold_clk) begin
    data <= tap_data;
  end

endmodule
