// Clock selection and reset synchronizers of the lane partition.
module lane_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic core_reset,
  output logic ring_clock,
  output logic ring_reset,
  output logic ring_held                // ring reset seen in the core domain
);

  // RING CLOCK
  // Ring registers are scanned with the rest of the lane, so they run on clk in test mode.
  clock_mux u_ring_clock_mux (
    .clk_func    (ring_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (ring_clock)
  );

  // RESETS
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // The core must not copy ring registers that are still waiting for their own
  // reset, or a random power-up state could enable the lane or request a BIST.
  reset_sync u_ring_held_sync (
    .clk       (clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_held)
  );

endmodule
