// Scan shift, LFSR fill and shift-capture-shift of the flat top netlist with the staggered phases.
module top_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  LEVELS       = 9;         // level 0 is the top, level i + 1 is lane i
  localparam int  PORTS        = 72;
  localparam int  PAUSE_CYCLES = 8;         // closed cycles after a taken scan_en change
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
  // From the interface: scan_en and scan_fill are taken at the edge that ends phase 3, and
  // after a change of either no level is clocked for the next 8 edges. Shift then restarts at
  // phase 0 (top and lanes 0 and 4). A fall of scan_en gives every level two capture pulses
  // after the pause, and the gates stay closed until scan_en changes again.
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

  // TESTER WINDOW
  // Each chain's ports follow the tester window of its phase k, counted in the clk edges that
  // end the phases. scan_in is unknown from the edge that ends phase k + 1 (earliest change)
  // and carries the next bit from the edge that ends phase k + 3 (latest change), for the edge
  // that ends phase k. scan_out is compared with the model at the edge that ends phase k + 2
  // (earliest sample).
  int sampled [CHAIN_COUNT];
  int sampled_total = 0;

  function automatic int port_phase(int port);
    return level_phase(port / 8);
  endfunction

  task automatic drive_window(int ending);
    for (int port = 0; port < PORTS; port++) begin
      if ((port_phase(port) + 1) % 4 == ending) scan_in[port] = 1'bx;
      if ((port_phase(port) + 3) % 4 == ending) scan_in[port] = random_word() % 2;
    end
  endtask

  task automatic sample_window(int ending);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if ((level_phase(chain_level[chain]) + 2) % 4 != ending || !tail_known(chain)) continue;
      sampled[chain]++;
      sampled_total++;
      if (scan_out[chain_port[chain]] !== tail_of(chain)) begin
        error($sformatf("cycle %0d, earliest sample: scan_out[%0d] (level %0d chain %0d) is %b, expected %b",
                        cycle, chain_port[chain], chain_level[chain], chain_bit[chain], scan_out[chain_port[chain]],
                        tail_of(chain)));
      end
    end
  endtask

  function automatic void report_window();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("netsim: window index=%0d sampled=%0d", chain, sampled[chain]);
    end
  endfunction

  // D pins and tails are read before the edge's nonblocking updates, so they hold the values
  // that the flops are about to capture and the ones that the tester samples. A new scan_in bit
  // never belongs to a level that this edge clocks.
  always @(posedge clk) begin
    if (monitor_on) begin
      bit capture;
      bit fill;
      bit pulse [LEVELS];
      int ending;
      ending = model_phase;
      sample_window(ending);
      capture = 1'b0;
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
      // The edge that takes a change still shifts with the fill value before it.
      fill = model_fill;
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
      drive_window(ending);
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
        if (level_fill[level] !== model_fill) begin
          error($sformatf("cycle %0d: level %0d scan_fill pin is %b, the model %b", cycle, level, level_fill[level], model_fill));
        end
      end
      check_tails(scan_out, $sformatf("cycle %0d", cycle));
    end
  end

  // STEPS
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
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

    // LFSR fill
    scan_fill = 1'b1;
    pulses(MAX_LENGTH + 8);
    scan_fill = 1'b0;
    check_state("after the LFSR fill", 1'b1);

    // capture, with scan_en changed only as the clock control allows
    scan_en = 1'b0;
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
    report_window();
    report_end($sformatf("cycles=%0d changes=%0d top_pulses=%0d sampled=%0d", cycle, changes, expected_pulses[0], sampled_total));
    $finish;
  end

  initial begin
    #(20_000_000.0);
    error("watchdog: the run did not end within 20 ms");
    report_end("cycles=0");
    $finish;
  end
endmodule
