// Synchronous reset release for one clock domain, held inactive in test mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic reset
);

  logic released;

  sync_bit u_sync (
    .clk      (clk),
    .async_in (rst_n_in),
    .sync_out (released)
  );

  // Scan flops have no asynchronous reset, so every register resets synchronously from this output.
  assign reset = ~released & ~test_mode;

endmodule
