module latency_tb;
  import top_bench_pkg::*;

  localparam int    SCAN_BITS     = 8 * (LANES + 1);
  localparam string EXPECT_FILE   = "tests/cases/top_expect.hex";
  localparam int    BATCHES       = 128;     // 512 offsets, 4 at a time
  localparam int    SETTLE_CYCLES = 160;
  localparam int    LIMIT_CYCLES  = 40000;

  // DUT
  logic                 clk = 1'b0;
  logic                 ring_clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [LANES-1:0]     tap_valid;
  logic [LANES*96-1:0]  tap_data;
  logic                 dec_valid;
  logic                 dec_ready = 1'b1;
  logic [8:0]           dec_offset;
  logic [2*LANES-1:0]   dec_rotation;
  logic [LANES-1:0]     dec_swap;
  logic [LANES-1:0]     dec_tap_zero;
  logic                 ring_rst_n;
  logic [7:0]           ring_in_data;
  logic                 ring_in_valid;
  logic [7:0]           ring_out_data;
  logic                 ring_out_valid;
  logic [SCAN_BITS-1:0] scan_out;
  logic [1:0]           scan_phase;

  willow_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tap_valid      (tap_valid),
    .tap_data       (tap_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_offset     (dec_offset),
    .dec_rotation   (dec_rotation),
    .dec_swap       (dec_swap),
    .dec_tap_zero   (dec_tap_zero),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_fill      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .scan_phase     (scan_phase)
  );

  // STIMULUS
  // The top bench's tap driver and ring master, with dec_ready held high.
  top_tap_driver u_taps (
    .clk          (clk),
    .rst_n        (rst_n),
    .tap_valid    (tap_valid),
    .tap_data     (tap_data),
    .dec_tap_zero (dec_tap_zero)
  );

  top_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // CLOCKS
  initial begin
    forever begin
      clk = 1'b1;
      #0.444;
      clk = 1'b0;
      #0.445;
    end
  end

  initial begin
    #3.7;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // LANE RESULTS AND DECISION
  // Both are sampled between edges, so an output that rose after edge e is
  // counted at e.
  logic [LANES-1:0] res_valid;

  assign res_valid = {dut.u_lane7.res_valid, dut.u_lane6.res_valid, dut.u_lane5.res_valid, dut.u_lane4.res_valid,
                      dut.u_lane3.res_valid, dut.u_lane2.res_valid, dut.u_lane1.res_valid, dut.u_lane0.res_valid};

  int edge_index = 0;
  int batches = 0;
  int last_result_edge = -1;
  int decision_edge = -1;

  always @(posedge clk) edge_index++;

  always @(negedge clk) begin
    if (rst_n && res_valid !== '0 && res_valid !== '1) begin
      fail($sformatf("latency: lanes disagree on res_valid after edge %0d: %b", edge_index, res_valid));
    end
    if (rst_n && res_valid === '1 && decision_edge < 0) begin
      batches++;
      last_result_edge = edge_index;
    end
    if (rst_n && dec_valid === 1'b1 && decision_edge < 0) decision_edge = edge_index;
  end

  // EXPECTED DECISION
  // Scenario 0 of the bench's vectors: offset [11:0], rotation [27:12],
  // swap [35:28], stagger of subcarrier i at [36 + 12*i +: 12].
  logic [131:0] expected [SCENARIOS];

  initial begin
    for (int s = 0; s < SCENARIOS; s++) expected[s] = '1;
    $readmemh(EXPECT_FILE, expected);
    if (expected[0] == '1) fail($sformatf("latency: %s has no scenario 0", EXPECT_FILE));
  end

  // RUN
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      u_ring.reset_checked(RING_RESET_CYCLES);
    join
    repeat (SETTLE_CYCLES) @(negedge clk);

    // configuration of scenario 0
    for (int lane = 0; lane < LANES; lane++) begin
      automatic logic [8:0] stagger = expected[0][36 + 12 * lane +: 9];
      u_ring.post(lane + 1, STAGGER_LO, stagger[7:0]);
      u_ring.post(lane + 1, STAGGER_HI, {7'b0, stagger[8]});
      u_ring.post(lane + 1, CTRL, 8'h01);
    end
    u_ring.drain();
    u_taps.scenario = 0;
    u_taps.set_all(100);
    u_ring.write(TOP_NODE, CTRL, 8'h01);

    while (decision_edge < 0) begin
      @(negedge clk);
      if (edge_index > LIMIT_CYCLES) fail($sformatf("latency: no decision within %0d cycles", LIMIT_CYCLES));
    end

    // The stimulus must have given one whole search and the model's decision,
    // or the count says nothing about the pipeline.
    if (batches != BATCHES) fail($sformatf("latency: %0d result batches before the decision, expected %0d", batches, BATCHES));
    if (dec_offset !== expected[0][8:0] || dec_rotation !== expected[0][27:12] || dec_swap !== expected[0][35:28]) begin
      fail($sformatf("latency: decision offset %0d rotation %04h swap %02h, the model gives offset %0d rotation %04h swap %02h",
                     dec_offset, dec_rotation, dec_swap, expected[0][8:0], expected[0][27:12], expected[0][35:28]));
    end
    if (!failed) begin
      $display("last res_valid after edge %0d, dec_valid after edge %0d, %0d batches, offset %0d",
               last_result_edge, decision_edge, batches, dec_offset);
      $display("FIGURE decision_latency_cycles %0d", decision_edge - last_result_edge);
      $finish;
    end
  end

endmodule
