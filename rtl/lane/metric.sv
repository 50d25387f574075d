// Label scores of the four symbols of a tap under the eight hypotheses.
module metric
  import willow_pkg::*;
(
  input  logic                        clk,
  input  logic [TAP_W-1:0]            tap_data,
  output logic [32*6-1:0]             scores      // score (j, h) at [6*(8*j+h) +: 6]
);

  localparam int SYMBOLS = 4;

  function automatic logic [4:0] magnitude(input logic [5:0] value);
    logic [4:0] negated;
    negated = ~value[4:0] + 5'd1;
    if (!value[5]) begin
      return value[4:0];
    end
    // -32 has no 5-bit magnitude and saturates to 31.
    if (value[4:0] == 5'd0) begin
      return 5'd31;
    end
    return negated;
  endfunction

  function automatic logic [4:0] smaller(input logic [4:0] a, input logic [4:0] b);
    return (b < a) ? b : a;
  endfunction

  // 32 + m for label 0, 32 - m for label 1
  function automatic logic [5:0] score(input logic label, input logic [4:0] reliability);
    logic [5:0] plus;
    logic [5:0] minus;
    plus = {1'b1, reliability};
    minus = 6'd32 - {1'b0, reliability};
    return label ? minus : plus;
  endfunction

  for (genvar j = 0; j < SYMBOLS; j++) begin : g_symbol

    logic [5:0] x_i;
    logic [5:0] x_q;
    logic [5:0] y_i;
    logic [5:0] y_q;

    assign x_i = tap_data[24*j +: 6];
    assign x_q = tap_data[24*j + 6 +: 6];
    assign y_i = tap_data[24*j + 12 +: 6];
    assign y_q = tap_data[24*j + 18 +: 6];

    // STAGE 1: MAGNITUDES, PAIR MINIMA, PARITIES
    logic [4:0] mag_x_i;
    logic [4:0] mag_x_q;
    logic [4:0] mag_y_i;
    logic [4:0] mag_y_q;
    logic [4:0] min_x;                // min over xI, xQ
    logic [4:0] min_y;                // min over yI, yQ
    logic       parity_x_yi;          // xI, xQ, yI
    logic       parity_x_yq;          // xI, xQ, yQ
    logic       parity_y_xi;          // yI, yQ, xI
    logic       parity_y_xq;          // yI, yQ, xQ

    always_ff @(posedge clk) begin
      mag_x_i <= magnitude(x_i);
      mag_x_q <= magnitude(x_q);
      mag_y_i <= magnitude(y_i);
      mag_y_q <= magnitude(y_q);
      min_x <= smaller(magnitude(x_i), magnitude(x_q));
      min_y <= smaller(magnitude(y_i), magnitude(y_q));
      parity_x_yi <= x_i[5] ^ x_q[5] ^ y_i[5];
      parity_x_yq <= x_i[5] ^ x_q[5] ^ y_q[5];
      parity_y_xi <= y_i[5] ^ y_q[5] ^ x_i[5];
      parity_y_xq <= y_i[5] ^ y_q[5] ^ x_q[5];
    end

    // STAGE 2: SCORES
    // Rotations 2 and 3 invert three hard bits, so they take the complement label of rotations 0 and 1.
    logic [4:0] reliability_x_yi;
    logic [4:0] reliability_x_yq;
    logic [4:0] reliability_y_xi;
    logic [4:0] reliability_y_xq;

    assign reliability_x_yi = smaller(min_x, mag_y_i);
    assign reliability_x_yq = smaller(min_x, mag_y_q);
    assign reliability_y_xi = smaller(min_y, mag_x_i);
    assign reliability_y_xq = smaller(min_y, mag_x_q);

    always_ff @(posedge clk) begin
      scores[6*(8*j + 0) +: 6] <= score(parity_x_yi, reliability_x_yi);
      scores[6*(8*j + 1) +: 6] <= score(parity_x_yq, reliability_x_yq);
      scores[6*(8*j + 2) +: 6] <= score(~parity_x_yi, reliability_x_yi);
      scores[6*(8*j + 3) +: 6] <= score(~parity_x_yq, reliability_x_yq);
      scores[6*(8*j + 4) +: 6] <= score(parity_y_xi, reliability_y_xi);
      scores[6*(8*j + 5) +: 6] <= score(parity_y_xq, reliability_y_xq);
      scores[6*(8*j + 6) +: 6] <= score(~parity_y_xi, reliability_y_xi);
      scores[6*(8*j + 7) +: 6] <= score(~parity_y_xq, reliability_y_xq);
    end

  end

endmodule
