module willow_top_xcheck;
  timeunit 1ns;
  timeprecision 1ps;

  import willow_pkg::*;

  localparam int RESET_CYCLES      = 16;    // rst_n minimum
  localparam int RING_RESET_CYCLES = 8;     // ring_rst_n minimum
  localparam int CORE_SETTLE       = 3;     // clk edges sampling rst_n high before the check starts
  localparam int RING_SETTLE       = 4;     // ring_clk edges sampling ring_rst_n high before the check starts
  localparam int SCAN_PORTS        = CHAINS * (LANES + 1);
  localparam logic [7:0] LANE_ID   = 8'h4C;

  // DUT
  // Every input is known from time 0, rst_n once the options are read. Every
  // register starts unknown.
  logic                     clk = 1'b0;
  logic                     rst_n;
  logic [LANES-1:0]         tap_valid = '0;
  logic [LANES*TAP_W-1:0]   tap_data = '0;
  logic                     dec_valid;
  logic                     dec_ready = 1'b0;
  logic [8:0]               dec_offset;
  logic [2*LANES-1:0]       dec_rotation;
  logic [LANES-1:0]         dec_swap;
  logic [LANES-1:0]         dec_tap_zero;
  logic                     ring_clk = 1'b0;
  logic                     ring_rst_n = 1'b0;
  logic [7:0]               ring_in_data = '0;
  logic                     ring_in_valid = 1'b0;
  logic [7:0]               ring_out_data;
  logic                     ring_out_valid;
  logic                     test_mode = 1'b0;
  logic                     scan_en = 1'b0;
  logic                     scan_fill = 1'b0;
  logic [SCAN_PORTS-1:0]    scan_in = '0;
  logic [SCAN_PORTS-1:0]    scan_out;
  logic [1:0]               scan_phase;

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

  // RUN OPTIONS
  int unsigned seed = 1;
  int          check_cycles = 600;
  int          core_reset_cycle = 0;       // clk edge after which rst_n falls, 0 for time 0
  bit          decision_run = 1'b0;        // read every lane's STATUS, then acquire until a decision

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

  // In the decision run the first ring_clk edge comes 8.5 ns after both resets
  // fall, so the ring reset reaches the lanes only after the core reset has
  // started to release.
  initial begin
    if ($test$plusargs("decision")) #8.5;
    else #3.7;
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
    decision_run = $test$plusargs("decision");
    $display("xcheck: start willow_top seed=%0d cycles=%0d core_reset_cycle=%0d decision=%0d", seed, check_cycles, core_reset_cycle, decision_run);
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
  // Each subcarrier has a tap in about three cycles of four, or in every cycle
  // in the decision run, and the deframer is ready in about half of the cycles.
  always @(negedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      tap_valid[i] = decision_run || random_word() % 4 != 0;
      tap_data[TAP_W*i +: TAP_W] = {random_word(), random_word(), random_word()};
    end
    dec_ready = random_word() % 2;
    for (int c = 0; c < SCAN_PORTS; c += 32) begin
      scan_in[c +: 32] = random_word();
    end
  end

  // RING STIMULUS
  // Three-byte packets with one idle cycle between them.
  localparam int PACKET_BYTES          = 12;
  localparam int DECISION_PACKET_BYTES = 27;
  localparam int STATUS_WAIT           = 20;   // ring cycles for the first status snapshots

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
  // The decision run reads the STATUS of lanes 0 to 7 first, then sets run and
  // every enable, so that a BIST that no one requested shows before the
  // acquisition.
  initial begin
    wait (ring_checked && core_checked);
    if (decision_run) begin
      repeat (STATUS_WAIT) @(negedge ring_clk);
      for (int lane = 0; lane < LANES; lane++) send_packet(8'h01 + lane, 8'h04, 8'h00);
      send_packet(8'hA0, 8'h00, 8'h01);
    end else begin
      send_packet(8'hA0, 8'h00, 8'h01);    // broadcast write CTRL, run and enable
    send_packet(8'h00, 8'h04, 8'h00);    // read the top's STATUS
    send_packet(8'h00, 8'h08, 8'h00);    // read the top's ID
      send_packet(8'h08, 8'h08, 8'h00);    // read lane 7's ID
    end
  end

  // CHECKS
  // Outputs are sampled in the middle of every clk cycle. A data output counts
  // only while its valid is high.
  localparam int OUTPUTS  = 9;
  localparam int CONTROLS = 5;              // the first five are control outputs

  function automatic string name(int index);
    case (index)
      0: return "dec_valid";
      1: return "dec_tap_zero";
      2: return "scan_phase";
      3: return "ring_out_valid";
      4: return "scan_out";
      5: return "dec_offset";
      6: return "dec_rotation";
      7: return "dec_swap";
      8: return "ring_out_data";
      default: return "";
    endcase
  endfunction

  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int last_unknown [OUTPUTS];
  int core_cycles = 0;
  int ring_bytes = 0;
  int errors = 0;
  logic [7:0] ring_last_byte;
  logic [7:0] ring_returned [$];
  int decision_cycle = -1;
  logic [LANES-1:0] tap_zero_seen = '0;
  logic [3:0] phases_seen = '0;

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
    if ($isunknown(dec_valid)) last_unknown[0] = cycle;
    if ($isunknown(dec_tap_zero)) last_unknown[1] = cycle;
    if ($isunknown(scan_phase)) last_unknown[2] = cycle;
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
      sample(0, $isunknown(dec_valid), $sformatf("%b", dec_valid));
      sample(1, $isunknown(dec_tap_zero), $sformatf("%b", dec_tap_zero));
      sample(2, $isunknown(scan_phase), $sformatf("%b", scan_phase));
      sample(4, $isunknown(scan_out), $sformatf("%h", scan_out));
      if (dec_valid === 1'b1 && decision_cycle < 0) begin
        decision_cycle = cycle;
        $display("xcheck: decision cycle=%0d time_ns=%.3f offset=%h rotation=%h swap=%h", cycle, $realtime, dec_offset, dec_rotation, dec_swap);
      end
      if (dec_valid === 1'b1) begin
        sample(5, $isunknown(dec_offset), $sformatf("%h", dec_offset));
        sample(6, $isunknown(dec_rotation), $sformatf("%h", dec_rotation));
        sample(7, $isunknown(dec_swap), $sformatf("%h", dec_swap));
      end
      for (int i = 0; i < LANES; i++) begin
        if (dec_tap_zero[i] === 1'b1) tap_zero_seen[i] = 1'b1;
      end
      if (!$isunknown(scan_phase)) phases_seen[scan_phase] = 1'b1;
    end
    if (ring_checked && core_cycles < check_cycles) begin
      sample(3, $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid));
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checked && core_cycles < check_cycles && ring_out_valid === 1'b1) begin
      sample(8, $isunknown(ring_out_data), $sformatf("%h", ring_out_data));
      ring_bytes++;
      ring_last_byte = ring_out_data;
      ring_returned.push_back(ring_out_data);
      $display("xcheck: ring_out byte=%h cycle=%0d", ring_out_data, cycle);
    end
  end

  // RING GUARD
  // In the decision run both resets are at their minimum and the first ring_clk
  // edge is late. At the first clk edge that samples a lane's core_reset low,
  // the lane's ring_held must be 1, and it must stay 1 until the lane's own
  // ring_reset has been asserted, so that the core never copies ring registers
  // that are still waiting for their reset. Values are read before the edge,
  // and a drop of ring_held between edges counts too.
  logic [LANES-1:0] lane_core_reset;
  logic [LANES-1:0] lane_ring_held;
  logic [LANES-1:0] lane_ring_reset;
  logic [LANES-1:0] ring_reset_seen = '0;
  logic [LANES-1:0] core_released = '0;
  logic [LANES-1:0] guard_failed = '0;

  assign lane_core_reset = {dut.u_lane7.u_clock_reset.core_reset, dut.u_lane6.u_clock_reset.core_reset,
                            dut.u_lane5.u_clock_reset.core_reset, dut.u_lane4.u_clock_reset.core_reset,
                            dut.u_lane3.u_clock_reset.core_reset, dut.u_lane2.u_clock_reset.core_reset,
                            dut.u_lane1.u_clock_reset.core_reset, dut.u_lane0.u_clock_reset.core_reset};
  assign lane_ring_held  = {dut.u_lane7.u_clock_reset.ring_held, dut.u_lane6.u_clock_reset.ring_held,
                            dut.u_lane5.u_clock_reset.ring_held, dut.u_lane4.u_clock_reset.ring_held,
                            dut.u_lane3.u_clock_reset.ring_held, dut.u_lane2.u_clock_reset.ring_held,
                            dut.u_lane1.u_clock_reset.ring_held, dut.u_lane0.u_clock_reset.ring_held};
  assign lane_ring_reset = {dut.u_lane7.u_clock_reset.ring_reset, dut.u_lane6.u_clock_reset.ring_reset,
                            dut.u_lane5.u_clock_reset.ring_reset, dut.u_lane4.u_clock_reset.ring_reset,
                            dut.u_lane3.u_clock_reset.ring_reset, dut.u_lane2.u_clock_reset.ring_reset,
                            dut.u_lane1.u_clock_reset.ring_reset, dut.u_lane0.u_clock_reset.ring_reset};

  always @(lane_ring_reset) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_ring_reset[lane] === 1'b1) ring_reset_seen[lane] = 1'b1;
    end
  end

  always @(lane_ring_held) begin
    if (decision_run) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (core_released[lane] && !ring_reset_seen[lane] && !guard_failed[lane] && lane_ring_held[lane] !== 1'b1) begin
          $display("xcheck: error lane %0d ring_held fell to %b at %.3f ns, after its core reset ended and before its ring_reset was asserted",
                   lane, lane_ring_held[lane], $realtime);
          guard_failed[lane] = 1'b1;
          errors++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (decision_run) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!core_released[lane] && lane_core_reset[lane] === 1'b0) begin
          core_released[lane] = 1'b1;
          $display("xcheck: guard lane=%0d edge=%0d time_ns=%.3f ring_held=%b ring_reset_seen=%b",
                   lane, cycle + 1, $realtime, lane_ring_held[lane], ring_reset_seen[lane]);
          if (lane_ring_held[lane] !== 1'b1) begin
            $display("xcheck: error lane %0d core reset ends at clk edge %0d (%.3f ns) with ring_held %b, expected 1 (ring_reset %b, asserted before: %0d)",
                     lane, cycle + 1, $realtime, lane_ring_held[lane], lane_ring_reset[lane], ring_reset_seen[lane]);
            guard_failed[lane] = 1'b1;
            errors++;
          end
        end else if (core_released[lane] && !ring_reset_seen[lane] && !guard_failed[lane] && lane_ring_held[lane] !== 1'b1) begin
          $display("xcheck: error lane %0d ring_held is %b at clk edge %0d (%.3f ns), after its core reset ended and before its ring_reset was asserted",
                   lane, lane_ring_held[lane], cycle + 1, $realtime);
          guard_failed[lane] = 1'b1;
          errors++;
        end
      end
    end
  end

  // END
  // The packets must have come back through every lane, and every subcarrier's
  // tap count 0 and every phase must have shown, or the window saw an idle top.
  initial begin
    wait (core_checked && ring_checked && core_cycles >= check_cycles);
    if (decision_run) begin
      if (ring_bytes != DECISION_PACKET_BYTES) begin
        $display("xcheck: error %0d ring bytes returned, %0d sent", ring_bytes, DECISION_PACKET_BYTES);
        errors++;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (ring_returned[3 * lane + 2] !== 8'h00) begin
            $display("xcheck: error lane %0d STATUS reads %h after both resets, expected 00 (idle, not enabled, no BIST busy or done)", lane, ring_returned[3 * lane + 2]);
            errors++;
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (!core_released[lane]) begin
          $display("xcheck: error lane %0d core_reset never ended", lane);
          errors++;
        end
        if (!ring_reset_seen[lane]) begin
          $display("xcheck: error lane %0d ring_reset was never asserted", lane);
          errors++;
        end
      end
      if (decision_cycle < 0) begin
        $display("xcheck: error no decision within %0d cycles of an acquisition started after both resets", check_cycles);
        errors++;
      end
    end else if (ring_bytes != PACKET_BYTES) begin
      $display("xcheck: error %0d ring bytes returned, %0d sent", ring_bytes, PACKET_BYTES);
      errors++;
    end else if (ring_last_byte !== LANE_ID) begin
      $display("xcheck: error lane 7 ID read returned %h", ring_last_byte);
      errors++;
    end
    if (tap_zero_seen !== '1) begin
      $display("xcheck: error dec_tap_zero showed only %b", tap_zero_seen);
      errors++;
    end
    if (phases_seen !== '1) begin
      $display("xcheck: error scan_phase showed only %b", phases_seen);
      errors++;
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("xcheck: output %s checked=%0d unknown=%0d first_unknown=%0d known_from=%0d",
               name(i), checked[i], unknown[i], first_unknown[i], i < CONTROLS ? last_unknown[i] + 1 : -1);
      if (unknown[i] != 0) errors++;
    end
    $display("xcheck: end willow_top cycles=%0d errors=%0d", core_cycles, errors);
    $finish(0);
  end

endmodule
