// Frame aligner top: tap capture, eight lane partitions, joint decision and control.
module willow_top
  import willow_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // TAPS
  input  logic [LANES-1:0]                  tap_valid,
  input  logic [LANES*TAP_W-1:0]            tap_data,

  // DECISION
  output logic                              dec_valid,
  input  logic                              dec_ready,
  output logic [8:0]                        dec_offset,
  output logic [2*LANES-1:0]                dec_rotation,
  output logic [LANES-1:0]                  dec_swap,
  output logic [LANES-1:0]                  dec_tap_zero,

  // RING
  input  logic                              ring_clk,
  input  logic                              ring_rst_n,
  input  logic [7:0]                        ring_in_data,
  input  logic                              ring_in_valid,
  output logic [7:0]                        ring_out_data,
  output logic                              ring_out_valid,

  // TEST
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic                              scan_fill,
  input  logic [CHAINS*(LANES+1)-1:0]       scan_in,
  output logic [CHAINS*(LANES+1)-1:0]       scan_out,
  output logic [1:0]                        scan_phase
);

endmodule
