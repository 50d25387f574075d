// Behavioural stand-ins for the few kit cells that the RTL instantiates, for local simulation only.
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg latched;
  always @(CLK or ENA or SE) if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

// The layout upsizes the top's clock gates to ICGx3.
module ICGx3_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg latched;
  always @(CLK or ENA or SE) if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module BUFx2_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule

module DLLx1_ASAP7_75t_R (input CLK, input D, output Q);
  reg state;
  always @(CLK or D) if (!CLK) state = D;
  assign Q = state;
endmodule
