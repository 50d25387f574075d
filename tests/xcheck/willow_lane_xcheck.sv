module willow_lane_xcheck;
  timeunit 1ns;
  timeprecision 1ps;

  import willow_pkg::*;

  localparam int RESET_CYCLES      = 16;    // rst_n minimum
  localparam int RING_RESET_CYCLES = 8;     // ring_rst_n minimum
  localparam int CORE_SETTLE       = 3;     // clk edges sampling rst_n high before the check starts
  localparam int RING_SETTLE       = 4;     // ring_clk edges sampling ring_rst_n high before the check starts
  localparam logic [7:0] LANE_ID   = 8'h4C;

  // DUT
  // Every input is known from time 0, rst_n once the options are read. Every
  // register starts unknown.
  logic                            clk = 1'b0;
  logic                            rst_n;
  logic                            tap_valid = 1'b0;
  logic                            tap_first = 1'b0;
  logic [TAP_W-1:0]                tap_data = '0;
  logic                            seq_accum_start = 1'b0;
  logic                            seq_search_start = 1'b0;
  logic                            seq_accum_done;
  logic                            seq_ready;
  logic                            res_valid;
  logic [SCORE_W*OFFSET_LANES-1:0] res_score;
  logic [HYP_W*OFFSET_LANES-1:0]   res_hyp;
  logic                            ring_clk = 1'b0;
  logic                            ring_rst_n = 1'b0;
  logic [7:0]                      ring_in_data = '0;
  logic                            ring_in_valid = 1'b0;
  logic [7:0]                      ring_out_data;
  logic                            ring_out_valid;
  logic                            test_mode = 1'b0;
  logic                            scan_en = 1'b0;
  logic                            scan_fill = 1'b0;
  logic [CHAINS-1:0]               scan_in = '0;
  logic [CHAINS-1:0]               scan_out;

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

  // RUN OPTIONS
  int unsigned seed = 1;
  int          check_cycles = 600;
  int          core_reset_cycle = 0;       // clk edge after which rst_n falls, 0 for time 0

  function automatic int unsigned random_word();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  // CLOCKS
  // 445 ps low and 444 ps high keep the 889 ps period exact at 1 ps precision.
  initial begin
    forever begin
      #0.445 clk = 1'b1;
      #0.444 clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
      #5.0;
    end
  end

  int cycle = 0;                            // clk rising edges since time 0

  always @(posedge clk) cycle <= cycle + 1;

  // RESETS
  // Each reset is held for exactly its minimum number of sampling edges and
  // changes in the second half of a cycle. The ring reset starts at time 0. The
  // core reset starts there too, or later so that it ends after the ring reset.
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", check_cycles));
    void'($value$plusargs("core_reset_cycle=%d", core_reset_cycle));
    $display("xcheck: start willow_lane seed=%0d cycles=%0d core_reset_cycle=%0d", seed, check_cycles, core_reset_cycle);
    fork
      begin
        rst_n = (core_reset_cycle == 0) ? 1'b0 : 1'b1;
        if (core_reset_cycle > 0) begin
          repeat (core_reset_cycle) @(posedge clk);
          @(negedge clk) rst_n = 1'b0;
        end
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        repeat (CORE_SETTLE) @(posedge clk);
        core_checked = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk) ring_rst_n = 1'b1;
        repeat (RING_SETTLE) @(posedge ring_clk);
        ring_checked = 1'b1;
      end
    join
  end

  // CORE STIMULUS
  // Taps come in about three cycles of four, also during the reset. Outside the
  // reset count 0 is marked every 128 taps. The lane is started once it reports
  // ready.
  int tap_count = 0;
  bit started = 1'b0;

  always @(negedge clk) begin
    scan_in = random_word();
    seq_accum_start = 1'b0;
    seq_search_start = 1'b0;
    tap_valid = random_word() % 4 != 0;
    tap_data = {random_word(), random_word(), random_word()};
    if (!rst_n) begin
      tap_first = random_word() % 2;
      tap_count = 0;
    end else if (tap_valid) begin
      tap_first = (tap_count == 0);
      tap_count = (tap_count + 1) % 128;
    end else begin
      tap_first = random_word() % 2;
    end
    if (seq_ready === 1'b1 && !started) begin
      seq_accum_start = 1'b1;
      started = 1'b1;
      $display("xcheck: seq_accum_start cycle=%0d", cycle);
    end
  end

  // RING STIMULUS
  // Three-byte packets with one idle cycle between them.
  localparam int PACKET_BYTES = 12;

  task automatic send_packet(logic [7:0] header, logic [7:0] address, logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = address;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = random_word();
  endtask

  // A status read before the core reset would return the unknown power-up
  // state, so the packets wait for both resets.
  initial begin
    wait (ring_checked && core_checked);
    send_packet(8'h80, 8'h00, 8'h01);    // write CTRL, enable
    send_packet(8'h00, 8'h04, 8'h00);    // read STATUS
    send_packet(8'h00, 8'h06, 8'h00);    // read LFSR_LO
    send_packet(8'h00, 8'h08, 8'h00);    // read ID
  end

  // CHECKS
  // Outputs are sampled in the middle of every clk cycle. A data output counts
  // only while its valid is high.
  localparam int OUTPUTS  = 8;
  localparam int CONTROLS = 5;              // the first five are control outputs

  function automatic string name(int index);
    case (index)
      0: return "seq_accum_done";
      1: return "seq_ready";
      2: return "res_valid";
      3: return "ring_out_valid";
      4: return "scan_out";
      5: return "res_score";
      6: return "res_hyp";
      7: return "ring_out_data";
      default: return "";
    endcase
  endfunction

  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int core_cycles = 0;
  int ring_bytes = 0;
  int errors = 0;
  logic [7:0] ring_last_byte;

  int last_unknown [OUTPUTS];

  initial begin
    foreach (checked[i]) begin
      checked[i] = 0;
      unknown[i] = 0;
      first_unknown[i] = -1;
      last_unknown[i] = 0;
    end
  end

  // The last unknown cycle of a control output is kept from time 0, so the log
  // shows how early in the reset each output settled.
  always @(negedge clk) begin
    if ($isunknown(seq_accum_done)) last_unknown[0] = cycle;
    if ($isunknown(seq_ready)) last_unknown[1] = cycle;
    if ($isunknown(res_valid)) last_unknown[2] = cycle;
    if ($isunknown(ring_out_valid)) last_unknown[3] = cycle;
    if ($isunknown(scan_out)) last_unknown[4] = cycle;
  end

  task automatic sample(int index, bit is_unknown, string value);
    checked[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = cycle;
        $display("xcheck: unknown %s cycle=%0d time_ns=%.3f value=%s", name(index), cycle, $realtime, value);
      end
      unknown[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (core_checked && core_cycles < check_cycles) begin
      core_cycles++;
      sample(0, $isunknown(seq_accum_done), $sformatf("%b", seq_accum_done));
      sample(1, $isunknown(seq_ready), $sformatf("%b", seq_ready));
      sample(2, $isunknown(res_valid), $sformatf("%b", res_valid));
      sample(4, $isunknown(scan_out), $sformatf("%b", scan_out));
      if (res_valid === 1'b1) begin
        sample(5, $isunknown(res_score), $sformatf("%h", res_score));
        sample(6, $isunknown(res_hyp), $sformatf("%h", res_hyp));
      end
    end
    if (ring_checked && core_cycles < check_cycles) begin
      sample(3, $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid));
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checked && core_cycles < check_cycles && ring_out_valid === 1'b1) begin
      sample(7, $isunknown(ring_out_data), $sformatf("%h", ring_out_data));
      ring_bytes++;
      ring_last_byte = ring_out_data;
      $display("xcheck: ring_out byte=%h cycle=%0d", ring_out_data, cycle);
    end
  end

  // END
  // The packets must have come back and the lane must have been started, or the
  // window saw nothing but an idle lane.
  initial begin
    wait (core_checked && ring_checked && core_cycles >= check_cycles);
    if (ring_bytes != PACKET_BYTES) begin
      $display("xcheck: error %0d ring bytes returned, %0d sent", ring_bytes, PACKET_BYTES);
      errors++;
    end else if (ring_last_byte !== LANE_ID) begin
      $display("xcheck: error ID read returned %h", ring_last_byte);
      errors++;
    end
    if (!started) begin
      $display("xcheck: error seq_ready never rose, so the lane was never started");
      errors++;
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("xcheck: output %s checked=%0d unknown=%0d first_unknown=%0d known_from=%0d",
               name(i), checked[i], unknown[i], first_unknown[i], i < CONTROLS ? last_unknown[i] + 1 : -1);
      if (unknown[i] != 0) errors++;
    end
    $display("xcheck: end willow_lane cycles=%0d errors=%0d", core_cycles, errors);
    $finish(0);
  end

endmodule
