// Six history SRAMs with their shared clock gate and port selection.
module hist_bank
  import willow_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,

  // FOLD
  input  logic                   fold_read_enable,
  input  logic [6:0]             fold_read_row,
  input  logic                   fold_write_enable,
  input  logic [6:0]             fold_write_row,
  input  logic [32*HIST_W-1:0]   fold_write_data,

  // CORRELATOR
  input  logic                   search_read_enable,
  input  logic [6:0]             search_read_row,

  // BIST
  input  logic                   bist_active,
  input  logic                   bist_read_enable,
  input  logic [6:0]             bist_read_row,
  input  logic                   bist_write_enable,
  input  logic [6:0]             bist_write_row,
  input  logic                   bist_write_value,
  input  logic                   bist_write_masked,

  output logic [32*HIST_W-1:0]   read_data
);

  localparam int SRAMS = 6;
  localparam logic [63:0] BIST_MASK = 64'h5555_5555_5555_5555;

  // PORT SELECTION
  // The fold, the correlator and the BIST run in different sequencer states, so at most one requests at a time.
  logic                 read_enable;
  logic [6:0]           read_row;
  logic                 write_enable;
  logic [6:0]           write_row;
  logic [SRAMS*64-1:0]  write_data;
  logic [SRAMS*64-1:0]  write_mask;

  assign read_enable = fold_read_enable | search_read_enable | bist_read_enable;
  assign read_row = fold_read_enable ? fold_read_row : (search_read_enable ? search_read_row : bist_read_row);

  assign write_enable = fold_write_enable | bist_write_enable;
  assign write_row = bist_active ? bist_write_row : fold_write_row;
  assign write_data = bist_active ? {(SRAMS*64){bist_write_value}} : fold_write_data;
  assign write_mask = (bist_active & bist_write_masked) ? {SRAMS{BIST_MASK}} : '1;

  // SRAM CLOCK
  logic sram_clock;

  clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (reset | read_enable | write_enable),
    .test_enable (test_mode),
    .gated_clk   (sram_clock)
  );

  // MACROS
  for (genvar k = 0; k < SRAMS; k++) begin : g_sram
    hist_sram u_sram (
      .clk          (sram_clock),
      .read_enable  (read_enable),
      .read_addr    (read_row),
      .read_data    (read_data[64*k +: 64]),
      .write_enable (write_enable),
      .write_addr   (write_row),
      .write_data   (write_data[64*k +: 64]),
      .write_mask   (write_mask[64*k +: 64])
    );
  end

endmodule
