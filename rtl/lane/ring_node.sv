// Lane node of the control ring with its register map.
module ring_node (
  input  logic        ring_clock,
  input  logic        ring_reset,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        ring_held,          // core-domain copy of the ring reset

  // RING
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // CORE SIDE
  output logic        config_enable,
  output logic [8:0]  config_stagger,
  output logic        bist_request,       // one-cycle pulse per BIST_CMD write
  input  logic [5:0]  status,
  input  logic [5:0]  bist_fail,
  input  logic [15:0] lfsr_state
);

  localparam int CONFIG_W = 11;
  localparam int STATUS_W = 29;

  localparam logic [7:0] ADDR_CTRL       = 8'h00;
  localparam logic [7:0] ADDR_STAGGER_LO = 8'h01;
  localparam logic [7:0] ADDR_STAGGER_HI = 8'h02;
  localparam logic [7:0] ADDR_BIST_CMD   = 8'h03;
  localparam logic [7:0] ADDR_STATUS     = 8'h04;
  localparam logic [7:0] ADDR_BIST_FAIL  = 8'h05;
  localparam logic [7:0] ADDR_LFSR_LO    = 8'h06;
  localparam logic [7:0] ADDR_LFSR_HI    = 8'h07;
  localparam logic [7:0] ADDR_ID         = 8'h08;
  localparam logic [7:0] LANE_ID         = 8'h4C;

  // RING STAGE
  logic       reg_write;
  logic [7:0] reg_addr;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;

  ring_stage u_stage (
    .clk       (ring_clock),
    .reset     (ring_reset),
    .in_data   (ring_in_data),
    .in_valid  (ring_in_valid),
    .out_data  (ring_out_data),
    .out_valid (ring_out_valid),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // CONFIGURATION REGISTERS
  logic       enable_reg;
  logic [8:0] stagger_reg;

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      enable_reg <= 1'b0;
      stagger_reg <= '0;
    end else if (reg_write) begin
      case (reg_addr)
        ADDR_CTRL:       enable_reg <= reg_wdata[0];
        ADDR_STAGGER_LO: stagger_reg[7:0] <= reg_wdata;
        ADDR_STAGGER_HI: stagger_reg[8] <= reg_wdata[0];
        default:         ;
      endcase
    end
  end

  // BIST COMMAND
  // The command crosses as a request level that the core acknowledges through the status copy,
  // rather than as a toggle. A reset of either side then clears its own half of the handshake
  // without starting a BIST. A write during a handshake is queued, and further writes merge with it.
  logic bist_command;
  logic bist_req;
  logic bist_queued;
  logic bist_ack_ring;
  logic handshake_idle;

  assign bist_command = reg_write & (reg_addr == ADDR_BIST_CMD) & reg_wdata[0];
  assign handshake_idle = ~bist_req & ~bist_ack_ring;

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      bist_req <= 1'b0;
      bist_queued <= 1'b0;
    end else begin
      if (bist_req && bist_ack_ring) begin
        bist_req <= 1'b0;
      end else if (handshake_idle && (bist_queued || bist_command)) begin
        bist_req <= 1'b1;
      end
      bist_queued <= handshake_idle ? (bist_queued & bist_command) : (bist_queued | bist_command);
    end
  end

  // DOMAIN CROSSING
  logic [CONFIG_W-1:0] config_ring;
  logic [CONFIG_W-1:0] config_core;
  logic [STATUS_W-1:0] status_core;
  logic [STATUS_W-1:0] status_ring;
  logic                bist_ack;

  assign config_ring = {bist_req, stagger_reg, enable_reg};
  assign status_core = {bist_ack, lfsr_state, bist_fail, status};

  // The core side is cleared while the ring reset is on, so that it never copies
  // ring registers that are still waiting for their own reset.
  logic mirror_core_reset;

  assign mirror_core_reset = core_reset | ring_held;

  ring_mirror #(
    .CONFIG_W (CONFIG_W),
    .STATUS_W (STATUS_W)
  ) u_mirror (
    .ring_clk    (ring_clock),
    .ring_reset  (ring_reset),
    .core_clk    (clk),
    .core_reset  (mirror_core_reset),
    .config_ring (config_ring),
    .config_core (config_core),
    .status_core (status_core),
    .status_ring (status_ring)
  );

  assign config_enable = config_core[0];
  assign config_stagger = config_core[9:1];
  assign bist_ack_ring = status_ring[28];

  // CORE ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_ack <= 1'b0;
    end else begin
      bist_ack <= config_core[10];
    end
  end

  assign bist_request = config_core[10] & ~bist_ack;

  // REGISTER READ
  // STATUS bit 3 also covers a command that has not reached the core yet.
  logic [7:0] ctrl_byte;
  logic [7:0] stagger_low_byte;
  logic [7:0] stagger_high_byte;
  logic [7:0] status_byte;
  logic [7:0] fail_byte;
  logic [7:0] lfsr_low_byte;
  logic [7:0] lfsr_high_byte;

  assign ctrl_byte = {7'd0, enable_reg};
  assign stagger_low_byte = stagger_reg[7:0];
  assign stagger_high_byte = {7'd0, stagger_reg[8]};
  assign status_byte = {2'd0, status_ring[5:4], status_ring[3] | bist_req | bist_queued, status_ring[2:0]};
  assign fail_byte = {2'd0, status_ring[11:6]};
  assign lfsr_low_byte = status_ring[19:12];
  assign lfsr_high_byte = status_ring[27:20];

  always_comb begin
    case (reg_addr)
      ADDR_CTRL:       reg_rdata = ctrl_byte;
      ADDR_STAGGER_LO: reg_rdata = stagger_low_byte;
      ADDR_STAGGER_HI: reg_rdata = stagger_high_byte;
      ADDR_STATUS:     reg_rdata = status_byte;
      ADDR_BIST_FAIL:  reg_rdata = fail_byte;
      ADDR_LFSR_LO:    reg_rdata = lfsr_low_byte;
      ADDR_LFSR_HI:    reg_rdata = lfsr_high_byte;
      ADDR_ID:         reg_rdata = LANE_ID;
      default:         reg_rdata = 8'd0;
    endcase
  end

endmodule
