// Scan shift, LFSR fill and shift-capture-shift of the flat top netlist with the staggered phases.
module top_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  LEVELS       = 9;         // level 0 is the top, level i + 1 is lane i
  localparam int  PORTS        = 72;
  localparam int  PAUSE_CYCLES = 8;         // closed cycles after a mode change
  localparam int  CAPTURE      = 2;         // pulses per level in capture
  localparam real PERIOD_NS    = 0.889;
  localparam real HIGH_NS      = 0.444;

  `include "netsim_sizes.svh"
  `include "chain_model.svh"

  // DUT
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [7:0]    tap_valid = '0;
  logic [767:0]  tap_data = '0;
  logic          dec_valid;
  logic          dec_ready = 1'b0;
  logic [8:0]    dec_offset;
  logic [15:0]   dec_rotation;
  logic [7:0]    dec_swap;
  logic [7:0]    dec_tap_zero;
  logic          ring_clk = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic [7:0]    ring_in_data = '0;
  logic          ring_in_valid = 1'b0;
  logic [7:0]    ring_out_data;
  logic          ring_out_valid;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic          scan_fill = 1'b0;
  logic [71:0]   scan_in = '0;
  logic [71:0]   scan_out;
  logic [1:0]    scan_phase;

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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_fill      (scan_fill),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_phase     (scan_phase)
  );

  `include "netsim_probes.svh"

  // CLOCKS
  initial begin
    forever begin
      #(PERIOD_NS - HIGH_NS);
      clk = 1'b1;
      #(HIGH_NS);
      clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  // CLOCK CONTROL MODEL
  // From the interface: scan_en and scan_fill are taken at the edge that ends phase 3, scan_fill
  // only in test mode. After a change of either no level is clocked for the next 8 edges, then
  // shift restarts at phase 0 (top and lanes 0 and 4), or capture gives every level two pulses
  // and closes until scan_en changes again. Only a fall of scan_en sets the capture pulses.
  bit monitor_on = 1'b0;
  int model_phase = 0;
  bit model_shift = 1'b0;
  bit model_fill = 1'b0;
  int closed = 0;
  int capture_left = 0;
  int cycle = 0;
  int changes = 0;
  int capture_edges = 0;
  int expected_pulses [LEVELS];
  int probe_pulses [LEVELS];
  bit shifted [LEVELS];

  function automatic int level_phase(int level);
    return level == 0 ? 0 : (level - 1) % 4;
  endfunction

  for (genvar level = 0; level < LEVELS; level++) begin : g_count
    always @(posedge level_clock[level]) probe_pulses[level]++;
  end

  // D pins are read before the edge's nonblocking updates, so they hold the values the
  // flops are about to capture.
  always @(posedge clk) begin
    if (monitor_on) begin
      bit capture;
      bit pulse [LEVELS];
      bit fill;
      capture = 1'b0;
      fill = model_fill;
      for (int level = 0; level < LEVELS; level++) pulse[level] = 1'b0;
      if (closed > 0) begin
        closed--;
      end else if (model_shift) begin
        for (int level = 0; level < LEVELS; level++) pulse[level] = level_phase(level) == model_phase;
      end else if (capture_left > 0) begin
        for (int level = 0; level < LEVELS; level++) pulse[level] = 1'b1;
        capture = 1'b1;
        capture_left--;
        capture_edges++;
      end
      if (model_phase == 3 && (scan_en !== model_shift || scan_fill !== model_fill)) begin
        if (scan_en !== model_shift) capture_left = scan_en ? 0 : CAPTURE;
        model_shift = scan_en;
        model_fill = scan_fill;
        closed = PAUSE_CYCLES;
        changes++;
      end
      model_phase = (model_phase + 1) % 4;
      cycle++;
      if (capture) sample_d();
      for (int level = 0; level < LEVELS; level++) begin
        if (pulse[level]) begin
          clock_level(level, capture, scan_in, fill);
          expected_pulses[level]++;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (monitor_on) begin
      if (scan_phase !== model_phase[1:0]) error($sformatf("cycle %0d: scan_phase %0d, expected %0d", cycle, scan_phase, model_phase));
      for (int level = 0; level < LEVELS; level++) begin
        if (probe_pulses[level] != expected_pulses[level]) begin
          error($sformatf("cycle %0d: level %0d clock has %0d pulses, the clock control model %0d",
                          cycle, level, probe_pulses[level], expected_pulses[level]));
          probe_pulses[level] = expected_pulses[level];
        end
        if (level_enable[level] !== model_shift) begin
          error($sformatf("cycle %0d: level %0d scan_en pin is %b, the model %b", cycle, level, level_enable[level], model_shift));
        end
      end
      check_tails(scan_out, $sformatf("cycle %0d", cycle));
    end
  end

  // STEPS
  task automatic cycles(int count);
    repeat (count) begin
      @(negedge clk);
      #0.01;
      for (int word = 0; word < 3; word++) scan_in[32*word +: 32] = random_word();
    end
  endtask

  // Runs until every level has had the given number of pulses.
  task automatic pulses(int count);
    int start [LEVELS];
    bit done;
    for (int level = 0; level < LEVELS; level++) start[level] = expected_pulses[level];
    done = 1'b0;
    while (!done) begin
      cycles(1);
      done = 1'b1;
      for (int level = 0; level < LEVELS; level++) begin
        if (expected_pulses[level] - start[level] < count) done = 1'b0;
      end
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed = seed * 32'h9E37_79B9 + 1;
    load_links();
    reset_model();
    for (int level = 0; level < LEVELS; level++) begin
      expected_pulses[level] = 0;
      probe_pulses[level] = 0;
    end

    // function-mode reset, which seeds the LFSRs and opens every gate
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (12) @(negedge clk);
    fill_srams();

    // test mode closes the spine gates until scan_en is taken
    test_mode = 1'b1;
    repeat (12) @(negedge clk);
    model_phase = scan_phase;
    for (int level = 0; level < LEVELS; level++) probe_pulses[level] = 0;
    monitor_on = 1'b1;
    cycles(random_word() % 4);

    // load through scan_in
    scan_en = 1'b1;
    pulses(MAX_LENGTH + 8);
    check_state("after the load through scan_in", 1'b1);

    // LFSR fill, taken alone with a pause of its own
    scan_fill = 1'b1;
    pulses(MAX_LENGTH + 8);
    check_state("after the LFSR fill", 1'b1);

    // capture, with scan_fill dropped in the same mode change
    scan_en = 1'b0;
    scan_fill = 1'b0;
    while (capture_edges < CAPTURE || closed > 0) cycles(1);
    cycles(12);
    check_state("after the capture", 1'b0);
    if (capture_edges != CAPTURE) error($sformatf("%0d capture edges, expected %0d", capture_edges, CAPTURE));

    // unload
    scan_en = 1'b1;
    pulses(MAX_LENGTH + 8);
    check_state("after the unload", 1'b1);

    @(negedge clk);
    monitor_on = 1'b0;
    report_end($sformatf("cycles=%0d changes=%0d top_pulses=%0d", cycle, changes, expected_pulses[0]));
    $finish;
  end

  initial begin
    #(20_000_000.0);
    error("watchdog: the run did not end within 20 ms");
    report_end("cycles=0");
    $finish;
  end
endmodule
