// Free-running toggle handshake between a ring node's registers and its core domain.
module ring_mirror #(
  parameter int CONFIG_W = 8,
  parameter int STATUS_W = 8
) (
  input  logic                ring_clk,
  input  logic                ring_reset,
  input  logic                core_clk,
  input  logic                core_reset,
  input  logic [CONFIG_W-1:0] config_ring,
  output logic [CONFIG_W-1:0] config_core,
  input  logic [STATUS_W-1:0] status_core,
  output logic [STATUS_W-1:0] status_ring
);

  logic                ring_toggle;
  logic                ring_toggle_synced;
  logic                core_toggle;
  logic                core_toggle_synced;
  logic [CONFIG_W-1:0] config_hold;     // stable while the core side samples it
  logic [STATUS_W-1:0] status_hold;     // stable while the ring side samples it

  // RING SIDE
  logic ring_turn;
  logic ring_primed;                    // the core has answered since the ring reset

  sync_bit u_core_toggle_sync (
    .clk      (ring_clk),
    .async_in (core_toggle),
    .sync_out (core_toggle_synced)
  );

  assign ring_turn = (core_toggle_synced == ring_toggle);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_toggle <= 1'b0;
      ring_primed <= 1'b0;
    end else if (ring_turn) begin
      ring_toggle <= ~ring_toggle;
      ring_primed <= 1'b1;
    end
  end

  // The status copy starts with the second turn after a ring reset, because the
  // first may find a hold register that the core side has never written.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_ring <= '0;
    end else if (ring_turn && ring_primed) begin
      status_ring <= status_hold;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_turn && !ring_reset) begin
      config_hold <= config_ring;
    end
  end

  // CORE SIDE
  logic core_turn;

  sync_bit u_ring_toggle_sync (
    .clk      (core_clk),
    .async_in (ring_toggle),
    .sync_out (ring_toggle_synced)
  );

  assign core_turn = (ring_toggle_synced != core_toggle);

  // The core toggle follows the ring toggle even in core reset. The loop then
  // never waits on this side, and a core reset never moves the toggle while the
  // ring side samples the hold register.
  always_ff @(posedge core_clk) begin
    core_toggle <= ring_toggle_synced;
  end

  always_ff @(posedge core_clk) begin
    if (core_turn) begin
      status_hold <= status_core;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      config_core <= '0;
    end else if (core_turn) begin
      config_core <= config_hold;
    end
  end

endmodule
