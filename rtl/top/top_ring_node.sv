// Ring node 0 with the top's registers and their handshake to the core domain.
module top_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        ring_held,     // core-domain copy of the ring reset
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        run,
  input  logic [2:0]  acq_state,
  input  logic        all_ready,
  input  logic [15:0] lfsr_state
);

  localparam logic [7:0] ADDR_CTRL    = 8'h00;
  localparam logic [7:0] ADDR_STATUS  = 8'h04;
  localparam logic [7:0] ADDR_LFSR_LO = 8'h06;
  localparam logic [7:0] ADDR_LFSR_HI = 8'h07;
  localparam logic [7:0] ADDR_ID      = 8'h08;
  localparam logic [7:0] NODE_ID      = 8'h54;

  localparam int STATUS_W = 20;

  // RING STAGE
  logic       reg_write;
  logic [7:0] reg_addr;
  logic [7:0] reg_rdata;

  // Only CTRL[0] is writable.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  ring_stage u_ring_stage (
    .clk       (ring_clk),
    .reset     (ring_reset),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .out_data  (out_data),
    .out_valid (out_valid),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // REGISTERS
  logic                ctrl_run;
  logic [STATUS_W-1:0] status_ring;
  logic [3:0]          status_bits;
  logic [15:0]         lfsr_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ctrl_run <= 1'b0;
    end else if (reg_write && reg_addr == ADDR_CTRL) begin
      ctrl_run <= reg_wdata[0];
    end
  end

  assign status_bits = status_ring[3:0];
  assign lfsr_ring   = status_ring[19:4];

  always_comb begin
    case (reg_addr)
      ADDR_CTRL:    reg_rdata = {7'd0, ctrl_run};
      ADDR_STATUS:  reg_rdata = {4'd0, status_bits};
      ADDR_LFSR_LO: reg_rdata = lfsr_ring[7:0];
      ADDR_LFSR_HI: reg_rdata = lfsr_ring[15:8];
      ADDR_ID:      reg_rdata = NODE_ID;
      default:      reg_rdata = 8'd0;
    endcase
  end

  // The core side is cleared while the ring reset is on, so that it never copies
  // ring registers that are still waiting for their own reset.
  logic mirror_core_reset;

  assign mirror_core_reset = core_reset | ring_held;

  // CORE HANDSHAKE
  ring_mirror #(
    .CONFIG_W (1),
    .STATUS_W (STATUS_W)
  ) u_ring_mirror (
    .ring_clk    (ring_clk),
    .ring_reset  (ring_reset),
    .core_clk    (core_clk),
    .core_reset  (mirror_core_reset),
    .config_ring (ctrl_run),
    .config_core (run),
    .status_core ({lfsr_state, all_ready, acq_state}),
    .status_ring (status_ring)
  );

endmodule
