// Scan shift, LFSR fill and capture through every chain of the lane netlist.
module lane_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  LEVELS  = 1;
  localparam int  PORTS   = 8;
  localparam real HIGH_NS = 0.444;

  `include "netsim_sizes.svh"
  `include "chain_model.svh"

  // DUT
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          tap_valid = 1'b0;
  logic          tap_first = 1'b0;
  logic [95:0]   tap_data = '0;
  logic          seq_accum_start = 1'b0;
  logic          seq_search_start = 1'b0;
  logic          seq_accum_done;
  logic          seq_ready;
  logic          res_valid;
  logic [87:0]   res_score;
  logic [11:0]   res_hyp;
  logic          ring_clk = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic [7:0]    ring_in_data = '0;
  logic          ring_in_valid = 1'b0;
  logic [7:0]    ring_out_data;
  logic          ring_out_valid;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic          scan_fill = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  willow_lane dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .tap_valid        (tap_valid),
    .tap_first        (tap_first),
    .tap_data         (tap_data),
    .seq_accum_start  (seq_accum_start),
    .seq_search_start (seq_search_start),
    .seq_accum_done   (seq_accum_done),
    .seq_ready        (seq_ready),
    .res_valid        (res_valid),
    .res_score        (res_score),
    .res_hyp          (res_hyp),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_fill        (scan_fill),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  `include "netsim_probes.svh"

  // CLOCKS
  // At the lane level the shift clock is clk itself, one pulse per shift period.
  real period_ns = 3.556;

  initial begin
    if (!$value$plusargs("shift_period_ns=%f", period_ns)) period_ns = 3.556;
    forever begin
      #(period_ns - HIGH_NS);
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

  // MONITOR
  // The model moves at every rising edge and the tails are judged at the falling edge.
  bit monitor_on = 1'b0;
  int pulses = 0;
  int probe_pulses = 0;

  always @(posedge level_clock[0]) probe_pulses++;

  always @(posedge clk) begin
    if (monitor_on) begin
      if (scan_en === 1'b0) sample_d();
      clock_level(0, scan_en === 1'b0, scan_in, scan_fill);
      pulses++;
    end
  end

  always @(negedge clk) begin
    if (monitor_on) check_tails(scan_out, $sformatf("pulse %0d", pulses));
  end

  task automatic cycles(int count);
    repeat (count) begin
      @(negedge clk);
      #0.01;
      scan_in = random_word();
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed = seed * 32'h9E37_79B9 + 1;
    load_links();
    reset_model();

    // function-mode reset, which seeds the LFSR
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    fill_srams();

    // load through scan_in
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    @(negedge clk);
    monitor_on = 1'b1;
    probe_pulses = 0;
    cycles(MAX_LENGTH + 8);
    check_state("after the load through scan_in", 1'b1);

    // LFSR fill
    scan_fill = 1'b1;
    cycles(MAX_LENGTH + 8);
    scan_fill = 1'b0;
    check_state("after the LFSR fill", 1'b1);

    // one capture pulse, then unload
    scan_en = 1'b0;
    cycles(1);
    scan_en = 1'b1;
    check_state("after the capture", 1'b0);
    cycles(MAX_LENGTH + 8);
    check_state("after the unload", 1'b1);

    @(negedge clk);
    monitor_on = 1'b0;
    if (probe_pulses != pulses) error($sformatf("the lane clock pulsed %0d times, the model %0d", probe_pulses, pulses));
    report_end($sformatf("pulses=%0d", pulses));
    $finish;
  end

  initial begin
    #(2_000_000.0);
    error("watchdog: the run did not end within 2 ms");
    report_end("pulses=0");
    $finish;
  end
endmodule
