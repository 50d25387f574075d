module willow_top_tb;
  import top_bench_pkg::*;

  localparam int    SCAN_BITS    = 8 * (LANES + 1);
  localparam string EXPECT_FILE  = "tests/cases/top_expect.hex";
  localparam real   RING_HALF_NS = 5.0;

  // SCENARIOS
  localparam int TOP_MAIN     = 0;
  localparam int TOP_NEXT     = 1;
  localparam int TOP_EDGE     = 2;
  localparam int TOP_TIE_NEAR = 3;
  localparam int TOP_TIE_FAR  = 4;
  localparam int NEAR_TIE     = 5;           // near_tie_0 to near_tie_7 follow in order
  localparam int NEAR_TIES    = 8;

  // CROSSINGS
  localparam int SETTLE_CYCLES = 160;        // a ring write reaches the core, a snapshot the ring (about 60 ns each)
  localparam int POLL_LIMIT    = 60000;

  // DUT
  logic                    clk = 1'b0;
  logic                    ring_clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic [LANES-1:0]        tap_valid;
  logic [LANES*96-1:0]     tap_data;
  logic                    dec_valid;
  logic                    dec_ready;
  logic [8:0]              dec_offset;
  logic [2*LANES-1:0]      dec_rotation;
  logic [LANES-1:0]        dec_swap;
  logic [LANES-1:0]        dec_tap_zero;
  logic                    ring_rst_n;
  logic [7:0]              ring_in_data;
  logic                    ring_in_valid;
  logic [7:0]              ring_out_data;
  logic                    ring_out_valid;
  logic                    test_mode = 1'b0;
  logic                    scan_en = 1'b0;
  logic                    scan_fill = 1'b0;
  logic [SCAN_BITS-1:0]    scan_in = '0;
  logic [SCAN_BITS-1:0]    scan_out;
  logic [1:0]              scan_phase;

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

  // BENCH PARTS
  top_tap_driver u_taps (
    .clk          (clk),
    .rst_n        (rst_n),
    .tap_valid    (tap_valid),
    .tap_data     (tap_data),
    .dec_tap_zero (dec_tap_zero)
  );

  top_decision_port u_decision (
    .clk          (clk),
    .rst_n        (rst_n),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_offset   (dec_offset),
    .dec_rotation (dec_rotation),
    .dec_swap     (dec_swap)
  );

  top_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  top_scan_monitor u_scan (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_fill  (scan_fill),
    .scan_phase (scan_phase)
  );

  // CLOCKS
  // clk takes +period_ns, split into whole picoseconds; ring_clk runs at
  // 10 ns from a start that depends on the seed.
  real         period_ns = 0.889;
  int unsigned seed = 1;
  int unsigned random_state = 32'h0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(period_ns - high_ns);
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(1.0 + real'((seed * 37) % 80) / 10.0);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // EXPECTED DECISIONS
  // One word per scenario: offset [11:0], rotation [27:12], swap [35:28],
  // and the stagger of subcarrier i at [36 + 12*i +: 12].
  logic [131:0] expected [SCENARIOS];

  initial begin
    int handle;
    handle = $fopen(EXPECT_FILE, "r");
    if (handle == 0) fail($sformatf("bench: cannot open %s", EXPECT_FILE));
    $fclose(handle);
    for (int s = 0; s < SCENARIOS; s++) expected[s] = '1;
    $readmemh(EXPECT_FILE, expected);
    for (int s = 0; s < SCENARIOS; s++) begin
      if (expected[s] == '1) fail($sformatf("bench: %s has no scenario %0d", EXPECT_FILE, s));
    end
  end

  function automatic logic [8:0] scenario_offset(int s);
    return expected[s][8:0];
  endfunction

  function automatic logic [15:0] scenario_rotation(int s);
    return expected[s][27:12];
  endfunction

  function automatic logic [7:0] scenario_swap(int s);
    return expected[s][35:28];
  endfunction

  function automatic logic [8:0] scenario_stagger(int s, int lane);
    return expected[s][36 + 12 * lane +: 9];
  endfunction

  function automatic logic [7:0] stagger_low(int s, int lane);
    logic [8:0] stagger = scenario_stagger(s, lane);
    return stagger[7:0];
  endfunction

  function automatic logic [7:0] stagger_high(int s, int lane);
    logic [8:0] stagger = scenario_stagger(s, lane);
    return {7'b0, stagger[8]};
  endfunction

  // RUN
  string test = "";
  int    watchdog_cycles = 0;
  int    near_tie = -1;

  initial begin
    if (!$value$plusargs("test=%s", test)) fail("bench: no +test given");
    if ($value$plusargs("near_tie=%d", near_tie) && (near_tie < 0 || near_tie >= NEAR_TIES)) begin
      fail($sformatf("bench: +near_tie=%0d, expected 0 to %0d", near_tie, NEAR_TIES - 1));
    end
    random_state = seed * 32'd747796405 + 32'd1;
    u_taps.seed(seed);
    u_decision.random_state = seed * 32'd2891336453 + 32'd7;
    scan_in = SCAN_BITS'({next_random(random_state), next_random(random_state), next_random(random_state)});
    $display("[%0t ps] test %s seed %0d clk period %0.3f ns", $time, test, seed, period_ns);

    power_up();
    case (test)
      "workload":         run_workload();
      "offset_reference": run_offset_reference();
      "backpressure":     run_backpressure();
      "core_reset":       run_core_reset();
      "ring_reset":       run_ring_reset();
      "resets":           run_resets();
      "bist":             run_bist();
      "ring":             run_ring();
      "shift_fill":       run_shift_fill();
      "disable_take":     run_disable_take();
      default:            fail($sformatf("bench: unknown test %s", test));
    endcase
    if (test != "disable_take" && $test$plusargs("disable_take")) run_disable_take();
    if (near_tie >= 0) run_near_ties(near_tie);
    u_ring.drain();
    if (!failed) begin
      $display("[%0t ps] %0d decisions, %0d dec_tap_zero pulses, %0d ring packets lost on purpose", $time, u_decision.decisions.size(), u_taps.zero_pulses, u_ring.packets_lost);
      $display("BENCH PASS");
      $finish;
    end
  end

  // WATCHDOG
  initial begin
    int limit;
    wait (test != "");
    case (test)
      "workload":             limit = 70000;
      "offset_reference":     limit = 90000;
      "backpressure":         limit = 70000;
      "core_reset":           limit = 120000;
      "ring_reset":           limit = 90000;
      "resets", "bist":       limit = 60000;
      "ring", "shift_fill":   limit = 90000;
      "disable_take":         limit = 0;
      default:                limit = 40000;
    endcase
    if ($test$plusargs("near_tie=")) limit += 4 * ACQUISITION_GOAL;
    if (test == "disable_take" || $test$plusargs("disable_take")) limit += 48 * (ACQUISITION_GOAL + 4000);
    if ($value$plusargs("watchdog=%d", watchdog_cycles)) limit = watchdog_cycles;
    repeat (limit) @(posedge clk);
    fail($sformatf("watchdog: test %s did not finish within %0d clk cycles", test, limit));
  end

  // RESETS
  // Both resets start low at time zero, so the design leaves its random
  // start state through resets of exactly the minimum lengths.
  task automatic power_up();
    fork
      begin
        rst_n = 1'b0;
        repeat (RESET_ACT_EDGES) @(posedge clk);
        u_decision.checking = 1'b1;
        u_taps.checking     = 1'b1;
        u_scan.checking     = 1'b1;
        repeat (RESET_CYCLES - RESET_ACT_EDGES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        u_ring.reset_checked(RING_RESET_CYCLES);
      end
    join
    u_scan.clear_steps();
    wait_cycles(SETTLE_CYCLES);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    if (!test_mode) u_scan.clear_steps();
  endtask

  // CONFIGURATION
  task automatic configure(input int s);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [8:0] stagger = scenario_stagger(s, lane);
      u_ring.post(lane + 1, STAGGER_LO, stagger[7:0]);
      u_ring.post(lane + 1, STAGGER_HI, {7'b0, stagger[8]});
      u_ring.post(lane + 1, CTRL, 8'h01);
    end
    u_ring.drain();
    for (int lane = 0; lane < LANES; lane += 7) begin
      u_ring.expect_read(lane + 1, STAGGER_LO, 8'hFF, stagger_low(s, lane), "stagger low");
    end
    u_taps.scenario = s;
  endtask

  task automatic set_run(input bit run);
    u_ring.write(TOP_NODE, CTRL, {7'b0, run});
  endtask

  // STATUS
  task automatic top_status(output int state, output bit all_ready);
    logic [7:0] value;
    u_ring.read(TOP_NODE, STATUS, value);
    state     = int'(value[2:0]);
    all_ready = value[3];
  endtask

  task automatic lane_status(input int lane, output logic [7:0] value);
    u_ring.read(lane + 1, STATUS, value);
  endtask

  // All lanes are ready only while every one of them is idle, enabled and
  // without a BIST, which the bench arranges for the decision wait.
  task automatic expect_top_state(input int want, input string when);
    int state;
    bit all_ready;
    top_status(state, all_ready);
    if (state != want) fail($sformatf("top STATUS: acquisition state %0d %s, expected %0d", state, when, want));
    if ((want == TOP_ACCUMULATE || want == TOP_SEARCH) && all_ready) fail($sformatf("top STATUS: all lanes ready %s", when));
  endtask

  // seq_ready is high only in idle, enabled and with no BIST pending or running.
  task automatic expect_lane_state(input int lane, input int want, input string when);
    logic [7:0] value;
    lane_status(lane, value);
    if (int'(value[1:0]) != want) fail($sformatf("lane %0d STATUS: state %0d %s, expected %0d (STATUS %02h)", lane, value[1:0], when, want, value));
    if (value[2] && (want != LANE_IDLE || value[3] || !value[5])) fail($sformatf("lane %0d STATUS: %02h shows seq_ready %s", lane, value, when));
  endtask

  task automatic expect_all_lanes(input int want, input string when);
    for (int lane = 0; lane < LANES; lane++) expect_lane_state(lane, want, when);
  endtask

  task automatic wait_top_state(input int want, input int limit, input string what);
    int start = u_taps.edge_index;
    int state;
    bit all_ready;
    forever begin
      top_status(state, all_ready);
      if (state == want) break;
      if (u_taps.edge_index - start > limit) fail($sformatf("top STATUS: acquisition state stays %0d, %s expected within %0d cycles", state, what, limit));
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // DECISIONS
  task automatic wait_decision(input int count, input int limit, input string what);
    int start = u_taps.edge_index;
    while (u_decision.decisions.size() < count) begin
      @(negedge clk);
      if (u_taps.edge_index - start > limit) fail($sformatf("decision: %s did not arrive within %0d cycles", what, limit));
    end
  endtask

  task automatic wait_take(input int count, input int limit);
    int start = u_taps.edge_index;
    while (u_decision.take_edges.size() < count) begin
      @(negedge clk);
      if (u_taps.edge_index - start > limit) fail($sformatf("decision: not taken within %0d cycles of dec_ready", limit));
    end
  endtask

  function automatic void check_decision(input int index, input int s, input string what);
    logic [8:0]  offset   = u_decision.decisions[index].offset;
    logic [15:0] rotation = u_decision.decisions[index].rotation;
    logic [7:0]  swap     = u_decision.decisions[index].swap;
    if (offset != scenario_offset(s) || rotation != scenario_rotation(s) || swap != scenario_swap(s)) begin
      fail($sformatf("decision: %s gives offset %0d rotation %04h swap %02h, the model gives offset %0d rotation %04h swap %02h",
                     what, offset, rotation, swap, scenario_offset(s), scenario_rotation(s), scenario_swap(s)));
    end else begin
      $display("[%0t ps] %s matches the model: offset %0d rotation %04h swap %02h", $time, what, offset, rotation, swap);
    end
  endfunction

  // The acquisition that gave a decision started on the count-0 tap that lies
  // one acquisition time before it.
  function automatic int acquisition_start(input int index, input int cycles);
    return u_taps.zero_edge_near(0, u_decision.decisions[index].edge_index - cycles, u_decision.decisions[index].edge_index - cycles);
  endfunction

  // One offset tie or near tie as the first acquisition after a core reset,
  // with one scenario frame in every period frames.
  task automatic tie_trial(input int s, input int period, input int phase, input bit gaps, input string kind = "offset tie");
    int    count = u_decision.decisions.size();
    string how = "";
    if (gaps) how = ", in gaps";
    set_run(1'b0);
    core_reset(RESET_CYCLES);
    configure(s);
    u_taps.set_sparse(period, phase);
    if (gaps) set_gaps();
    else u_taps.set_all(100);
    u_decision.ready_percent = 100;
    set_run(1'b1);
    wait_decision(count + 1, 2 * ACQUISITION_GOAL, {"decision of the ", kind});
    check_decision(count, s, $sformatf("%s with the scenario in frame %0d of every %0d%s", kind, phase, period, how));
    set_run(1'b0);
  endtask

  // NEAR TIES
  // The winner of a near tie leads a lower offset in another offset lane by
  // one step, and the lanes are split between the two offsets, so clearing a
  // sum bit that is set at the winner, or setting one that is clear at the
  // runner-up, moves the decision. +near_tie=n runs near tie n in full frames,
  // where one step is 64, and near tie n + 4 in one frame of every 64, where
  // it is 1, so the low bits of every sum count too.
  task automatic run_near_ties(input int first);
    int single = (first + NEAR_TIES / 2) % NEAR_TIES;
    tie_trial(NEAR_TIE + first, 1, 0, 1'b0, "near tie");
    tie_trial(NEAR_TIE + single, 64, int'(next_random(random_state) % 64), 1'b1, "near tie");
  endtask

  // WORKLOAD
  // Two back-to-back acquisitions at full rate. The first starts on the first
  // tap after reset, which the bench holds back until the lanes are armed.
  task automatic run_workload();
    int first_edge;
    int cycles;
    int take_edge;
    int second_start;
    int restart;

    configure(TOP_MAIN);
    u_decision.ready_percent = 100;
    set_run(1'b1);
    wait_top_state(TOP_ACCUMULATE, 2000, "accumulate after run");
    expect_lane_state(0, LANE_ACCUMULATE, "after the start");
    expect_lane_state(7, LANE_ACCUMULATE, "after the start");
    u_taps.set_all(100);
    while (u_taps.first_counted_edge[0] < 0) @(negedge clk);
    first_edge = u_taps.first_counted_edge[0];

    wait_cycles(4000);
    expect_top_state(TOP_ACCUMULATE, "4,000 cycles into accumulation");
    expect_all_lanes(LANE_ACCUMULATE, "4,000 cycles into accumulation");
    wait_cycles(7000);
    expect_top_state(TOP_SEARCH, "4,000 cycles into the search");
    expect_all_lanes(LANE_SEARCH, "4,000 cycles into the search");

    wait_decision(1, ACQUISITION_GOAL, "first decision");
    cycles = u_decision.decisions[0].edge_index - first_edge;
    $display("FIGURE acquisition_cycles %0d", cycles);
    $display("FIGURE acquisition_overhead_cycles %0d", cycles - ACQUISITION_PURE);
    $display("[%0t ps] decision latency is not visible at the ports; the whole pipeline overhead of %0d cycles bounds it", $time, cycles - ACQUISITION_PURE);
    if (cycles > ACQUISITION_GOAL) fail($sformatf("rate: acquisition took %0d cycles, the goal is %0d", cycles, ACQUISITION_GOAL));
    if (cycles < ACQUISITION_PURE) fail($sformatf("rate: acquisition took %0d cycles, below the %0d cycles of the specified rate", cycles, ACQUISITION_PURE));
    check_decision(0, TOP_MAIN, "first acquisition");

    wait_take(1, 4);
    take_edge = u_decision.take_edges[0];
    u_taps.scenario = TOP_NEXT;
    wait_top_state(TOP_ACCUMULATE, 2000, "accumulate after the decision was taken");
    set_run(1'b0);

    wait_decision(2, ACQUISITION_GOAL + 2 * ROWS, "second decision");
    second_start = acquisition_start(1, cycles);
    if (second_start < 0) begin
      fail($sformatf("rate: second decision after edge %0d is not %0d cycles after a count-0 tap as the first was",
                     u_decision.decisions[1].edge_index, cycles));
    end
    restart = second_start - take_edge;
    $display("FIGURE restart_cycles %0d", restart);
    if (restart < -8 || restart > ROWS + 16) fail($sformatf("rate: second acquisition started %0d cycles after the decision was taken", restart));
    check_decision(1, TOP_NEXT, "second acquisition, run cleared during it");

    wait_take(2, 4);
    wait_cycles(600);
    expect_top_state(TOP_IDLE, "after the last decision with run cleared");
    expect_all_lanes(LANE_IDLE, "after the last decision with run cleared");
    wait_cycles(3000);
    expect_top_state(TOP_IDLE, "3,000 cycles after the last decision");
    if (u_decision.decisions.size() != 2) fail("decision: a third decision came with run cleared");
  endtask

  // OFFSET REFERENCE
  // The same frames as the workload, with gaps that differ by subcarrier, a
  // late start and dec_ready held low, must give the same decision.
  task automatic set_gaps();
    for (int i = 0; i < LANES; i++) u_taps.set_rate(i, 70 + int'(next_random(random_state) % 29));
  endtask

  task automatic run_offset_reference();
    logic [7:0] value;

    configure(TOP_MAIN);
    set_gaps();
    u_taps.set_rate(LANES - 1, 45);
    u_decision.ready_percent = 50;
    wait_cycles(200 + int'(next_random(random_state) % 2000));
    set_run(1'b1);
    wait_top_state(TOP_ACCUMULATE, 2000, "accumulate after run");

    // a fast lane waits in the accumulated state for the slow one
    do begin
      lane_status(0, value);
      if (u_decision.decisions.size() > 0) fail("lane 0 STATUS: the accumulated state was never seen");
    end while (int'(value[1:0]) != LANE_ACCUMULATED);
    expect_top_state(TOP_ACCUMULATE, "while lane 0 is accumulated and lane 7 is not");
    expect_lane_state(LANES - 1, LANE_ACCUMULATE, "while lane 0 is accumulated");

    wait_top_state(TOP_SEARCH, 24000, "search");
    wait_cycles(8000);
    u_decision.ready_percent = 0;
    wait_decision(1, 12000, "decision with gaps and a late start");
    check_decision(0, TOP_MAIN, "acquisition with gaps and a late start");
    if (u_decision.ready_without_valid == 0) fail("bench: dec_ready was never high without dec_valid");

    wait_cycles(500 + int'(next_random(random_state) % 1000));
    expect_top_state(TOP_WAITING, "while the decision waits");
    expect_all_lanes(LANE_IDLE, "while the decision waits");
    set_gaps();
    wait_cycles(600);
    expect_lane_state(1, LANE_IDLE, "1,000 cycles into the wait");
    u_decision.ready_percent = 100;
    wait_take(1, 4);
    u_decision.ready_percent = 40;
    wait_top_state(TOP_ACCUMULATE, 2000, "the next acquisition after the decision was taken");

    wait_top_state(TOP_SEARCH, 16000, "search of the second acquisition");
    wait_cycles(8000);
    u_decision.ready_percent = 0;
    wait_decision(2, 12000, "second decision with new gaps");
    check_decision(1, TOP_MAIN, "second acquisition with new gaps and a held decision");

    // CORE RESET WHILE A DECISION WAITS
    wait_cycles(50);
    core_reset(RESET_CYCLES);
    wait_cycles(IGNORED_EDGES + 2);
    u_ring.expect_read(TOP_NODE, CTRL, 8'h01, 8'h01, "run kept through the core reset");
    u_ring.expect_read(6, STAGGER_LO, 8'hFF, stagger_low(TOP_MAIN, 5), "stagger kept through the core reset");
    wait_top_state(TOP_ACCUMULATE, 2000, "a new acquisition after the core reset with run set");
    if (u_decision.decisions.size() != 2) fail("decision: a decision appeared after the core reset");
  endtask

  // BACK-PRESSURE
  // dec_ready toggles while nothing is valid, new staggers meet the
  // accumulation and a BIST request the search, and the decision is held until
  // taken. The staggers act on the next acquisition only.
  task automatic run_backpressure();
    logic [7:0] value;
    int         hold;

    configure(TOP_EDGE);
    u_taps.set_all(100);
    u_decision.ready_percent = 30;
    set_run(1'b1);
    wait_top_state(TOP_ACCUMULATE, 2000, "accumulate");
    for (int lane = 0; lane < LANES; lane++) begin
      u_ring.post(lane + 1, STAGGER_LO, stagger_low(TOP_MAIN, lane));
      u_ring.post(lane + 1, STAGGER_HI, stagger_high(TOP_MAIN, lane));
    end
    u_ring.drain();
    wait_top_state(TOP_SEARCH, 12000, "search");
    u_decision.ready_percent = 0;

    u_ring.write(7, BIST_CMD, 8'h01);
    wait_cycles(SETTLE_CYCLES);
    lane_status(6, value);
    if (int'(value[1:0]) != LANE_SEARCH || value[3] != 1'b1 || value[4] != 1'b0) begin
      fail($sformatf("lane 6 STATUS: %02h with a BIST requested during the search, expected search with BIST pending and not done", value));
    end

    // Every lane then runs a BIST straight after an acquisition, with no core
    // reset between. Lane 6's second request merges with its waiting one.
    u_ring.broadcast(1'b1, BIST_CMD, 8'h01, value);

    wait_decision(1, 20000, "decision of offset 511");
    check_decision(0, TOP_EDGE, "acquisition of offset 511");
    if (u_decision.ready_without_valid == 0) fail("bench: dec_ready was never high without dec_valid");

    hold = 3000 + int'(next_random(random_state) % 1000);
    wait_cycles(hold / 2);
    expect_top_state(TOP_WAITING, "while the decision waits");
    expect_lane_state(0, LANE_IDLE, "while the decision waits");
    expect_lane_state(6, LANE_IDLE, "while its BIST runs in the decision wait");
    poll_bist_done(6, 8000);
    u_ring.expect_read(7, BIST_FAIL, 8'h3F, 8'h00, "lane 6 BIST_FAIL after a BIST that waited for the search");
    for (int lane = 0; lane < LANES; lane++) begin
      poll_bist_done(lane, 8000);
      u_ring.expect_read(lane + 1, BIST_FAIL, 8'h3F, 8'h00, $sformatf("lane %0d BIST_FAIL after a BIST that followed the search", lane));
    end
    wait_cycles(hold / 2);
    expect_top_state(TOP_WAITING, "after the BIST while the decision waits");

    // Take the decision 108 taps before a count-0 tap, so that every folded
    // tap of the next acquisition comes from the new frames.
    while (u_taps.counts[0] % ROWS != 20) @(negedge clk);
    u_decision.ready_percent = 100;
    wait_take(1, 4);
    u_taps.scenario = TOP_MAIN;
    wait_top_state(TOP_ACCUMULATE, 2000, "the next acquisition after the decision was taken");
    expect_lane_state(6, LANE_ACCUMULATE, "in the next acquisition");
    set_run(1'b0);

    wait_decision(2, ACQUISITION_GOAL + 2000, "decision with the staggers written during the acquisition before");
    check_decision(1, TOP_MAIN, "acquisition with staggers written during the one before");
  endtask

  // CORE RESET
  // Memories left by a BIST, a reset in a gap of the taps in mid-accumulation
  // and one in the search, then full acquisitions that the model must match.
  // The offset ties hold exactly only if every folded tap is right, so they
  // run with sparse frames and gaps, each as the first acquisition after a
  // core reset.
  task automatic run_core_reset();
    logic [7:0] value;
    int         packet;
    bit         lost;

    configure(TOP_TIE_FAR);
    u_ring.broadcast(1'b1, BIST_CMD, 8'h01, value);
    for (int lane = 0; lane < LANES; lane++) poll_bist_done(lane, 8000);

    u_taps.set_all(100);
    set_run(1'b1);
    wait_top_state(TOP_ACCUMULATE, 2000, "accumulate");
    wait_cycles(3000);
    expect_lane_state(2, LANE_ACCUMULATE, "before the core reset");

    for (int i = 0; i < LANES / 2; i++) u_taps.set_rate(i, 0);
    wait_cycles(5);
    fork
      u_ring.send(1'b0, 1'b0, 3, STAGGER_LO, 8'h00, packet);
      begin
        wait_cycles(3);
        core_reset(RESET_CYCLES);
        for (int i = 0; i < LANES / 2; i++) u_taps.set_rate(i, 100);
      end
    join
    u_ring.expect_read(3, STAGGER_HI, 8'h01, stagger_high(TOP_TIE_FAR, 2), "stagger high in the first ring access after the core reset");
    u_ring.wait_packet(packet, value, lost);
    if (lost || value != stagger_low(TOP_TIE_FAR, 2)) begin
      fail($sformatf("ring: read across the core reset returned %02h (lost %0b), expected %02h", value, lost, stagger_low(TOP_TIE_FAR, 2)));
    end
    if (u_taps.first_counted_edge[0] < 0) fail("bench: no tap was counted after the core reset");

    // the acquisition restarts with run still set, and is reset in its search
    wait_top_state(TOP_SEARCH, 12000, "search of the restarted acquisition");
    wait_cycles(4000);
    expect_lane_state(4, LANE_SEARCH, "before the core reset in the search");
    core_reset(RESET_CYCLES);
    u_taps.set_sparse(16, 15);
    set_gaps();
    wait_cycles(IGNORED_EDGES + 2);

    wait_decision(1, 2 * ACQUISITION_GOAL, "decision after the core resets");
    check_decision(0, TOP_TIE_FAR, "acquisition after core resets, in gaps, with the scenario in frames 15, 31, 47 and 63 only");

    // the other tie, one scenario frame in two
    set_run(1'b0);
    core_reset(RESET_CYCLES);
    configure(TOP_TIE_NEAR);
    u_taps.set_sparse(2, 0);
    u_taps.set_all(100);
    set_run(1'b1);
    wait_decision(2, ACQUISITION_GOAL + 2000, "decision of the second tie");
    check_decision(1, TOP_TIE_NEAR, "acquisition with the scenario in even frames only");
    set_run(1'b0);
  endtask

  // RING RESET
  // A ring reset during the search loses the packet in flight and clears the
  // ring registers, while the acquisition finishes. Both offset ties run with
  // sparse frames.
  task automatic run_ring_reset();
    logic [7:0] value;
    int         packet;
    int         late_packet;
    int         first_packet;
    bit         lost;

    configure(TOP_TIE_NEAR);
    u_taps.set_sparse(8, 7);
    u_taps.set_all(100);
    u_decision.ready_percent = 100;
    set_run(1'b1);
    wait_top_state(TOP_SEARCH, 12000, "search");
    wait_cycles(2000);

    fork
      u_ring.send(1'b0, 1'b0, 8, ID, 8'h00, packet);
      begin
        repeat (4) @(negedge ring_clk);
        u_ring.reset_then_read(RING_RESET_CYCLES, 4, TOP_NODE, ID, first_packet);
      end
      begin
        repeat (4 + RESET_ACT_EDGES + 1) @(negedge ring_clk);
        u_ring.send(1'b0, 1'b0, 0, ID, 8'h00, late_packet);
      end
    join
    u_ring.wait_packet(packet, value, lost);
    if (!lost) fail("ring: the packet in flight came out after the ring reset");
    u_ring.wait_packet(late_packet, value, lost);
    if (!lost) fail("ring: a packet sent during the ring reset came out");
    u_ring.wait_packet(first_packet, value, lost);
    if (value != TOP_ID) fail($sformatf("ring: first served packet after the ring reset read ID %02h", value));

    u_ring.expect_read(TOP_NODE, CTRL, 8'h01, 8'h00, "run after the ring reset");
    u_ring.expect_read(4, CTRL, 8'h01, 8'h00, "lane 3 enable after the ring reset");
    u_ring.expect_read(4, STAGGER_LO, 8'hFF, 8'h00, "lane 3 stagger low after the ring reset");
    u_ring.expect_read(8, STAGGER_HI, 8'h01, 8'h00, "lane 7 stagger high after the ring reset");
    wait_cycles(SETTLE_CYCLES);
    lane_status(3, value);
    if (int'(value[1:0]) != LANE_SEARCH || value[5] != 1'b1) fail($sformatf("lane 3 STATUS: %02h after a ring reset in the search, expected search with the enable still in use", value));

    wait_decision(1, 20000, "decision after the ring reset");
    check_decision(0, TOP_TIE_NEAR, "acquisition across a ring reset");
    wait_take(1, 4);
    wait_cycles(SETTLE_CYCLES);
    expect_top_state(TOP_IDLE, "after the decision with run cleared by the ring reset");
    lane_status(3, value);
    if (int'(value[1:0]) != LANE_IDLE || value[5] != 1'b0 || value[2] != 1'b0) fail($sformatf("lane 3 STATUS: %02h once idle after the ring reset, expected idle, not ready, enable cleared", value));
    wait_cycles(2000);
    expect_top_state(TOP_IDLE, "2,000 cycles later");
    expect_all_lanes(LANE_IDLE, "2,000 cycles later");
    if (u_decision.decisions.size() != 1) fail("decision: a new acquisition ran with run cleared by the ring reset");

    // the other tie after a core reset, in gaps and with one scenario frame in four
    core_reset(RESET_CYCLES);
    configure(TOP_TIE_FAR);
    u_taps.set_sparse(4, 1);
    set_gaps();
    set_run(1'b1);
    wait_decision(2, 2 * ACQUISITION_GOAL, "decision of the second tie");
    check_decision(1, TOP_TIE_FAR, "acquisition in gaps with the scenario in frames 1, 5, 9 and on");
    set_run(1'b0);
  endtask

  // RESETS AT MINIMUM LENGTH
  // Reset values after power-up from a random state, then each reset alone and
  // both together, started on every few cycles of a ring write's crossing.
  task automatic expect_reset_values(input string when);
    u_ring.expect_read(TOP_NODE, ID, 8'hFF, TOP_ID, {"top ID ", when});
    u_ring.expect_read(TOP_NODE, CTRL, 8'h01, 8'h00, {"run ", when});
    u_ring.expect_read(TOP_NODE, STATUS, 8'h0F, 8'h00, {"top STATUS ", when});
    u_ring.expect_read(TOP_NODE, LFSR_LO, 8'hFF, LFSR_SEED[7:0], {"top LFSR low ", when});
    u_ring.expect_read(TOP_NODE, LFSR_HI, 8'hFF, LFSR_SEED[15:8], {"top LFSR high ", when});
    for (int lane = 0; lane < LANES; lane++) begin
      u_ring.expect_read(lane + 1, ID, 8'hFF, LANE_ID, {"lane ID ", when});
      u_ring.expect_read(lane + 1, CTRL, 8'h01, 8'h00, {"lane enable ", when});
      u_ring.expect_read(lane + 1, STAGGER_LO, 8'hFF, 8'h00, {"stagger low ", when});
      u_ring.expect_read(lane + 1, STAGGER_HI, 8'h01, 8'h00, {"stagger high ", when});
      u_ring.expect_read(lane + 1, STATUS, 8'h3F, 8'h00, {"lane STATUS ", when});
      u_ring.expect_read(lane + 1, BIST_FAIL, 8'h3F, 8'h00, {"BIST_FAIL ", when});
    end
    u_ring.expect_read(5, LFSR_LO, 8'hFF, LFSR_SEED[7:0], {"lane 4 LFSR low ", when});
    u_ring.expect_read(5, LFSR_HI, 8'hFF, LFSR_SEED[15:8], {"lane 4 LFSR high ", when});
  endtask

  task automatic expect_enable_used(input int lane, input bit enable, input string when);
    logic [7:0] value;
    wait_cycles(SETTLE_CYCLES);
    lane_status(lane, value);
    if (value[5] != enable || value[2] != enable || int'(value[1:0]) != LANE_IDLE) begin
      fail($sformatf("lane %0d STATUS: %02h %s, expected idle with enable and ready %0b", lane, value, when, enable));
    end
  endtask

  task automatic run_resets();
    int         packet;
    logic [7:0] value;
    bit         lost;
    int         lane;
    bit         enable;

    expect_reset_values("after power-up from a random state");

    // core reset alone, stepped across the crossing of an enable write
    for (int delay = 0; delay < 100; delay += 7) begin
      lane   = delay % LANES;
      enable = (delay / 7) % 2 == 0;
      fork
        u_ring.write(lane + 1, CTRL, {7'b0, enable});
        begin
          wait (u_ring.sending);
          repeat (2) @(negedge ring_clk);
          wait_cycles(delay);
          core_reset(RESET_CYCLES);
        end
      join
      expect_enable_used(lane, enable, $sformatf("after a core reset %0d cycles into a crossing", delay));
    end

    // ring reset alone, stepped across the same crossing, with a read whose
    // header lands on each of the first edges after the reset
    for (int delay = 0; delay < 10; delay++) begin
      int probe;
      lane = (delay * 3) % LANES;
      u_ring.send(1'b1, 1'b0, lane + 1, CTRL, 8'h01, packet);
      repeat (3 + delay) @(negedge ring_clk);
      u_ring.reset_then_read(RING_RESET_CYCLES, 1 + delay % 6, 1 + delay % LANES, ID, probe);
      u_ring.wait_packet(probe, value, lost);
      if (!lost && value != LANE_ID) fail($sformatf("ring: read after a ring reset returned ID %02h", value));
      u_ring.wait_packet(packet, value, lost);
      u_ring.expect_read(lane + 1, CTRL, 8'h01, 8'h00, "enable after a ring reset");
      expect_enable_used(lane, 1'b0, $sformatf("after a ring reset %0d ring cycles into a crossing", delay));
      u_ring.write(lane + 1, CTRL, 8'h01);
      expect_enable_used(lane, 1'b1, "after a write that follows a ring reset");
    end

    // both together, with the core reset moved against the ring reset
    for (int delay = 0; delay < 96; delay += 16) begin
      u_ring.write(2, CTRL, 8'h01);
      fork
        u_ring.reset_checked(RING_RESET_CYCLES);
        begin
          wait_cycles(delay);
          core_reset(RESET_CYCLES);
        end
      join
      wait_cycles(IGNORED_EDGES + 2);
      expect_enable_used(1, 1'b0, $sformatf("after both resets %0d cycles apart", delay));
    end
    for (int lane = 0; lane < LANES; lane++) u_ring.post(lane + 1, CTRL, 8'h00);
    u_ring.drain();
    wait_cycles(SETTLE_CYCLES);
    expect_reset_values("after resets across crossings");
  endtask

  // BIST
  // Every SRAM of every lane, with the faulty copy named by +fault_lane and
  // +fault_sram, or SRAM fault_sram of every lane with +fault_every_lane. The
  // SRAM model's +sram_stuck_path selects the faulty copies.
  task automatic poll_bist_done(input int lane, input int limit);
    logic [7:0] value;
    int         start = u_taps.edge_index;
    forever begin
      lane_status(lane, value);
      if (value[4] && !value[3]) break;
      if (u_taps.edge_index - start > limit) fail($sformatf("lane %0d STATUS: %02h, BIST not done within %0d cycles", lane, value, limit));
    end
  endtask

  task automatic run_bist();
    logic [7:0] value;
    logic [7:0] want;
    int         fault_lane = -1;
    int         fault_sram = -1;
    bit         seen_running;
    bit         every_lane;
    int         single;
    int         twice;

    void'($value$plusargs("fault_lane=%d", fault_lane));
    void'($value$plusargs("fault_sram=%d", fault_sram));
    every_lane = $test$plusargs("fault_every_lane");

    u_ring.broadcast(1'b1, BIST_CMD, 8'h01, value);
    seen_running = 1'b0;
    for (int poll = 0; poll < 8 && !seen_running; poll++) begin
      lane_status(0, value);
      if (value[4]) fail($sformatf("lane 0 STATUS: %02h, BIST done without pending or running seen", value));
      seen_running = value[3];
    end
    if (!seen_running) fail("lane 0 STATUS: BIST pending or running was never seen after a request");
    for (int lane = 0; lane < LANES; lane++) poll_bist_done(lane, 10000);
    for (int lane = 0; lane < LANES; lane++) begin
      want = lane == fault_lane || every_lane ? 8'(1 << fault_sram) : 8'h00;
      u_ring.expect_read(lane + 1, BIST_FAIL, 8'h3F, want, $sformatf("lane %0d BIST_FAIL", lane));
      u_ring.expect_read(lane + 1, BIST_CMD, 8'hFF, 8'h00, "BIST_CMD");
    end

    // one request, one BIST: done clears at the start and the result repeats
    if (fault_lane >= 0 && !every_lane) begin
      u_ring.write(fault_lane + 1, BIST_CMD, 8'h01);
      wait_cycles(SETTLE_CYCLES);
      lane_status(fault_lane, value);
      if (value[4] || !value[3]) fail($sformatf("lane %0d STATUS: %02h just after a second BIST request, expected running and not done", fault_lane, value));
      poll_bist_done(fault_lane, 10000);
      u_ring.expect_read(fault_lane + 1, BIST_FAIL, 8'h3F, 8'(1 << fault_sram), "BIST_FAIL of the repeated BIST");
      wait_cycles(3000);
      lane_status(fault_lane, value);
      if (!value[4] || value[3]) fail($sformatf("lane %0d STATUS: %02h, a BIST ran again without a request", fault_lane, value));
    end
    // each lane on its own, enabled, is busy and not ready while its BIST runs
    for (int lane = 0; lane < LANES; lane++) u_ring.post(lane + 1, CTRL, 8'h01);
    for (int lane = 0; lane < LANES; lane++) begin
      u_ring.write(lane + 1, BIST_CMD, 8'h01);
      wait_cycles(SETTLE_CYCLES);
      lane_status(lane, value);
      if (value[2] || !value[3] || value[4]) fail($sformatf("lane %0d STATUS: %02h while its BIST runs, expected pending or running, not done, not ready", lane, value));
      poll_bist_done(lane, 10000);
      want = lane == fault_lane || every_lane ? 8'(1 << fault_sram) : 8'h00;
      u_ring.expect_read(lane + 1, BIST_FAIL, 8'h3F, want, $sformatf("lane %0d BIST_FAIL of its own BIST", lane));
      expect_lane_state(lane, LANE_IDLE, "after its BIST");
    end
    for (int lane = 0; lane < LANES; lane++) u_ring.post(lane + 1, CTRL, 8'h00);

    // The core reset stops a BIST and clears its result. The reset waits for
    // the acknowledge to reach the ring side, or the BIST would run again.
    u_ring.write(3, BIST_CMD, 8'h01);
    wait_cycles(2 * SETTLE_CYCLES);
    lane_status(2, value);
    if (!value[3]) fail($sformatf("lane 2 STATUS: %02h after a BIST request, expected pending or running", value));
    core_reset(RESET_CYCLES);
    wait_cycles(SETTLE_CYCLES);
    for (int lane = 0; lane < LANES; lane++) begin
      u_ring.expect_read(lane + 1, STATUS, 8'h18, 8'h00, $sformatf("lane %0d BIST pending and done after the core reset", lane));
      u_ring.expect_read(lane + 1, BIST_FAIL, 8'h3F, 8'h00, $sformatf("lane %0d BIST_FAIL after the core reset", lane));
    end
    wait_cycles(2000);
    u_ring.expect_read(3, STATUS, 8'h18, 8'h00, "lane 2 BIST pending and done 2,000 cycles after the core reset");

    // a request while a BIST runs gives exactly one more
    bist_cycles(2, 1, single);
    bist_cycles(2, 2, twice);
    $display("[%0t ps] BIST of lane 2 seen done after %0d cycles, %0d with a second request while it ran", $time, single, twice);
    if (twice < single + single / 2 || twice > 2 * single + single / 2) begin
      fail($sformatf("lane 2 BIST: %0d cycles with a second request against %0d for one, expected one more BIST", twice, single));
    end
    u_ring.expect_read(TOP_NODE, STATUS, 8'h07, 8'h00, "top STATUS after the BIST");
  endtask

  // Cycles from the first request to done, seen through STATUS polls.
  task automatic bist_cycles(input int lane, input int requests, output int cycles);
    int start = u_taps.edge_index;
    u_ring.write(lane + 1, BIST_CMD, 8'h01);
    if (requests > 1) begin
      wait_cycles(SETTLE_CYCLES);
      u_ring.write(lane + 1, BIST_CMD, 8'h01);
    end
    poll_bist_done(lane, 20000);
    cycles = u_taps.edge_index - start;
  endtask

  // RING ACCESS
  // Two offset ties follow. With few scenario frames, a fault that moves the
  // score of an all-zero symbol away from 32 builds up over the other frames.
  task automatic run_ring();
    logic [7:0] value;
    logic [7:0] pattern [LANES];
    int         state;
    bit         all_ready;

    u_ring.expect_read(TOP_NODE, ID, 8'hFF, TOP_ID, "top ID");
    for (int lane = 0; lane < LANES; lane++) u_ring.expect_read(lane + 1, ID, 8'hFF, LANE_ID, $sformatf("lane %0d ID", lane));

    // packets that no node serves
    u_ring.access(1'b0, 1'b0, 9, ID, 8'hA5, value);
    u_ring.access(1'b1, 1'b0, 15, CTRL, 8'h01, value);
    u_ring.expect_read(TOP_NODE, CTRL, 8'h01, 8'h00, "run after a write that no node served");

    // registers of every lane, written back to back
    for (int lane = 0; lane < LANES; lane++) begin
      pattern[lane] = 8'(next_random(random_state));
      u_ring.post(lane + 1, STAGGER_LO, pattern[lane]);
      u_ring.post(lane + 1, STAGGER_HI, {7'b0, pattern[lane][0]});
    end
    u_ring.drain();
    for (int lane = 0; lane < LANES; lane++) begin
      u_ring.expect_read(lane + 1, STAGGER_LO, 8'hFF, pattern[lane], $sformatf("lane %0d stagger low", lane));
      u_ring.expect_read(lane + 1, STAGGER_HI, 8'h01, {7'b0, pattern[lane][0]}, $sformatf("lane %0d stagger high", lane));
    end
    u_ring.broadcast(1'b0, STAGGER_LO, 8'h00, value);
    if (value != pattern[LANES - 1]) fail($sformatf("ring: broadcast read returned %02h, expected lane 7's %02h", value, pattern[LANES - 1]));

    // broadcast write, read-only and unmapped addresses
    u_ring.broadcast(1'b1, STAGGER_LO, 8'h5A, value);
    for (int lane = 0; lane < LANES; lane++) u_ring.expect_read(lane + 1, STAGGER_LO, 8'hFF, 8'h5A, "stagger low after a broadcast write");
    u_ring.expect_read(TOP_NODE, STAGGER_LO, 8'hFF, 8'h00, "top unmapped address 0x01 after a broadcast write");
    u_ring.write(3, ID, 8'h00);
    u_ring.expect_read(3, ID, 8'hFF, LANE_ID, "lane ID after a write");
    u_ring.write(TOP_NODE, ID, 8'h00);
    u_ring.expect_read(TOP_NODE, ID, 8'hFF, TOP_ID, "top ID after a write");
    u_ring.write(5, 8'h20, 8'h77);
    u_ring.expect_read(5, 8'h20, 8'hFF, 8'h00, "lane unmapped address 0x20");
    u_ring.expect_read(5, 8'hFF, 8'hFF, 8'h00, "lane unmapped address 0xFF");
    u_ring.write(TOP_NODE, 8'h09, 8'h33);
    u_ring.expect_read(TOP_NODE, 8'h09, 8'hFF, 8'h00, "top unmapped address 0x09");
    u_ring.expect_read(TOP_NODE, BIST_CMD, 8'hFF, 8'h00, "top unmapped address 0x03");
    u_ring.expect_read(2, BIST_CMD, 8'hFF, 8'h00, "lane BIST_CMD");

    // enables as the core sees them, and all lanes ready at the top
    for (int lane = 0; lane < LANES; lane++) u_ring.post(lane + 1, CTRL, 8'h01);
    u_ring.drain();
    wait_cycles(SETTLE_CYCLES);
    top_status(state, all_ready);
    if (state != TOP_IDLE || !all_ready) fail($sformatf("top STATUS: state %0d all ready %0b with every lane enabled", state, all_ready));
    u_ring.write(5, CTRL, 8'h00);
    expect_enable_used(4, 1'b0, "after its enable was cleared");
    top_status(state, all_ready);
    if (all_ready) fail("top STATUS: all lanes ready with lane 4 disabled");
    u_ring.write(5, CTRL, 8'h01);
    expect_enable_used(4, 1'b1, "after its enable was set");

    // run set and cleared with no taps; a lane keeps its enable until idle
    set_run(1'b1);
    wait_top_state(TOP_ACCUMULATE, 2000, "accumulate after run");
    u_ring.expect_read(TOP_NODE, CTRL, 8'h01, 8'h01, "run");
    expect_lane_state(6, LANE_ACCUMULATE, "armed after run");
    u_ring.write(7, CTRL, 8'h00);
    wait_cycles(SETTLE_CYCLES);
    lane_status(6, value);
    if (value[5] != 1'b1 || int'(value[1:0]) != LANE_ACCUMULATE) fail($sformatf("lane 6 STATUS: %02h, an enable write during an acquisition acted at once", value));
    set_run(1'b0);
    u_ring.expect_read(TOP_NODE, CTRL, 8'h01, 8'h00, "run after it was cleared");
    wait_cycles(SETTLE_CYCLES);
    expect_top_state(TOP_ACCUMULATE, "after run was cleared during an acquisition");
    if (u_decision.decisions.size() != 0) fail("decision: a decision came without taps");

    // scan_fill toggles through both ties, and function ignores it
    fork
      toggle_fill_in_function();
    join_none
    tie_trial(TOP_TIE_NEAR, 64, 63, 1'b0);
    tie_trial(TOP_TIE_FAR, 1, 0, 1'b1);
    fill_toggling = 1'b0;
    wait_cycles(4);
    expect_all_lfsr("after scan_fill toggled in function");
  endtask

  bit fill_toggling = 1'b0;

  task automatic toggle_fill_in_function();
    int unsigned fill_state = seed * 32'd2246822519 + 32'd3;
    fill_toggling = 1'b1;
    while (fill_toggling) begin
      @(negedge clk);
      scan_fill = next_random(fill_state) % 3 == 0;
    end
    scan_fill = 1'b0;
  endtask

  // SHIFT FILL AND CAPTURE
  // Two more offset ties follow, as after the ring checks. scan_en and
  // scan_fill are changed together in phase 0, well before the end of the
  // phase round that takes them, and the registered scan_fill is low
  // whenever test_mode changes.
  task automatic wait_phase(input int phase);
    do @(negedge clk); while (scan_phase != 2'(phase));
  endtask

  task automatic set_scan(input bit enable, input bit fill);
    wait_phase(0);
    scan_en   = enable;
    scan_fill = fill;
    wait_cycles(24);
  endtask

  task automatic enter_shift(input bit fill);
    u_ring.checking = 1'b0;
    wait_phase(0);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_fill = fill;
    wait_cycles(24);
    if (!u_scan.shift_steady()) fail("bench: shift is not steady 24 cycles after test mode was entered");
  endtask

  task automatic leave_test();
    set_scan(1'b0, 1'b0);
    test_mode = 1'b0;
    wait_cycles(8);
    u_ring.reset_checked(RING_RESET_CYCLES);
    snapshot_after_ring_reset();
  endtask

  // Snapshots read 0 after a ring reset until the first one arrives, and the
  // true value after the crossing time.
  task automatic snapshot_after_ring_reset();
    logic [7:0]  value;
    logic [15:0] want = lfsr_after(u_scan.steps_top);
    u_ring.read(TOP_NODE, LFSR_HI, value);
    if (value != 8'h00 && value != want[15:8]) fail($sformatf("ring: top LFSR_HI reads %02h just after a ring reset, expected 00 or %02h", value, want[15:8]));
    wait_cycles(SETTLE_CYCLES);
  endtask

  task automatic expect_lfsr(input int node, input int steps, input string what);
    logic [7:0]  low;
    logic [7:0]  high;
    logic [15:0] want = lfsr_after(steps);
    u_ring.read(node, LFSR_LO, low);
    u_ring.read(node, LFSR_HI, high);
    if ({high, low} != want) begin
      fail($sformatf("scan: %s LFSR is %04h (%0d steps from the seed), expected %04h after %0d steps",
                     what, {high, low}, lfsr_distance({high, low}, 4 * steps + 64), want, steps));
    end
  endtask

  task automatic expect_all_lfsr(input string when);
    expect_lfsr(TOP_NODE, u_scan.steps_top, {"top ", when});
    for (int lane = 0; lane < LANES; lane++) expect_lfsr(lane + 1, u_scan.steps_lane[lane], $sformatf("lane %0d %s", lane, when));
    $display("[%0t ps] LFSR steps %s: top %0d, lanes %0d %0d %0d %0d %0d %0d %0d %0d", $time, when, u_scan.steps_top,
             u_scan.steps_lane[0], u_scan.steps_lane[1], u_scan.steps_lane[2], u_scan.steps_lane[3],
             u_scan.steps_lane[4], u_scan.steps_lane[5], u_scan.steps_lane[6], u_scan.steps_lane[7]);
  endtask

  // Every level shifts the same number of edges while the registered
  // scan_fill is high, because shifting restarts at phase 0 after each change
  // and stops at the end of a phase round.
  task automatic expect_equal_steps(input string when);
    for (int lane = 0; lane < LANES; lane++) begin
      if (u_scan.steps_lane[lane] != u_scan.steps_top) begin
        fail($sformatf("bench: %s the model gives lane %0d %0d LFSR steps and the top %0d", when, lane, u_scan.steps_lane[lane], u_scan.steps_top));
      end
    end
  endtask

  // FULL-RATE SHIFT
  // The power of the shift workload is taken over this window, in which
  // every level shifts on its phase with the LFSR filling every chain
  // (2,000 shift edges for each level).
  localparam int SHIFT_WINDOW_CYCLES = 8000;

  task automatic run_shift_fill();
    int  top_before;
    int  captures;
    int  delayed;
    real window_start_ns;
    real window_end_ns;

    expect_all_lfsr("after reset");

    // The chains run through the decision port's registers in the netlist,
    // so the port monitors pause from the first shift until the core reset.
    u_taps.checking     = 1'b0;
    u_decision.checking = 1'b0;

    // shift with fill, then fill dropped alone, which pauses the shift once more
    enter_shift(1'b1);
    window_start_ns = $realtime;
    top_before = u_scan.steps_top;
    wait_cycles(SHIFT_WINDOW_CYCLES);
    window_end_ns = $realtime;
    if (!u_scan.shift_steady() || u_scan.steps_top - top_before != SHIFT_WINDOW_CYCLES / 4) begin
      fail($sformatf("bench: %0d top shift edges with fill in the window of %0d cycles, expected %0d",
                     u_scan.steps_top - top_before, SHIFT_WINDOW_CYCLES, SHIFT_WINDOW_CYCLES / 4));
    end
    $display("FIGURE shift_start_ns %0d", longint'(window_start_ns));
    $display("FIGURE shift_end_ns %0d", longint'(window_end_ns));
    set_scan(1'b1, 1'b0);
    wait_cycles(int'(next_random(random_state) % 64));
    leave_test();
    expect_equal_steps("after shift fill");
    expect_all_lfsr("after shift fill");

    // capture between two shifts, with scan_fill high through the capture,
    // then a capture whose pulses wait for a scan_fill change taken in its pause
    top_before = u_scan.steps_top;
    captures = u_scan.capture_edges.size();
    enter_shift(1'b1);
    wait_cycles(40 + int'(next_random(random_state) % 64));
    set_scan(1'b0, 1'b1);
    set_scan(1'b1, 1'b1);
    wait_cycles(40);
    delayed = u_scan.delayed_captures;
    wait_phase(0);
    scan_en = 1'b0;
    wait_phase(0);
    scan_fill = 1'b0;
    wait_cycles(24);
    if (u_scan.delayed_captures != delayed + 1) fail("bench: the scan_fill change was not taken while the capture pulses were due");
    leave_test();
    if (u_scan.capture_edges.size() - captures != 4) fail("bench: the capture sequence did not model two capture pulses per change");
    expect_equal_steps("after shift, capture and shift");
    $display("[%0t ps] capture sequence: the model counts 2 capture pulses with scan_fill high, top steps %0d to %0d",
             $time, top_before, u_scan.steps_top);
    expect_all_lfsr("after shift, capture and shift");

    // the core reset loads the seed again and clears the chain data at the port
    fork
      core_reset(RESET_CYCLES);
      begin
        @(negedge rst_n);
        @(posedge clk);
        u_taps.checking     = 1'b1;
        u_decision.checking = 1'b1;
      end
    join
    wait_cycles(IGNORED_EDGES + 2);
    expect_all_lfsr("after a core reset");

    tie_trial(TOP_TIE_NEAR, 32, 0, 1'b1);
    tie_trial(TOP_TIE_FAR, 64, 0, 1'b0);
  endtask


  // DISABLE AGAINST A TAKE
  // A decision waits with every lane idle and ready, lane k is disabled over
  // the ring, and the decision is taken a chosen number of clk edges after the
  // disable reaches lane k's node. The lane copies ring writes into its core on
  // every third ring edge only, so the bench cannot see where seq_ready falls.
  // Every disable therefore reaches its lane on the same ring edge modulo three,
  // which fixes the fall to within an edge of the arrival, and the takes sweep
  // that distance one edge at a time over more than a copy period. Whatever the
  // take, an acquisition that the top starts must run on every lane and end with
  // the model's decision, and lane k must give decisions again once enabled.
  localparam int COPY_PERIOD   = 3;          // ring edges between a lane's copies
  localparam int ARRIVAL_PHASE = 0;          // ring edge modulo COPY_PERIOD on which a disable arrives
  localparam int SEND_EDGES    = 5;          // ring edges from the call of a send to the arrival at hop 0
  localparam int SWEEP_FIRST   = 12;         // clk edges from the arrival to the first take
  localparam int SWEEP_TAKES   = 40;
  localparam int BIST_EVERY    = 3;          // every third trial has a BIST request behind the disable
  localparam int STREAM_TAKES  = 2;
  localparam int TAKE_SETTLE   = 2 * SETTLE_CYCLES;

  int      ring_edges = 0;
  longint  ring_edge_ps [$];
  longint  clk_edge_ps = 0;
  longint  clk_period_ps = 0;

  // Times are kept in whole picoseconds through a real variable, because a
  // cast of an expression with $realtime to an integer loses its fraction.
  function automatic longint now_ps();
    real now_ns = $realtime;
    return longint'($rtoi(now_ns * 1000.0 + 0.5));
  endfunction

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_edge_ps.push_back(now_ps());
  end

  always @(posedge clk) begin
    longint edge_ps;
    edge_ps       = now_ps();
    clk_period_ps = edge_ps - clk_edge_ps;
    clk_edge_ps   = edge_ps;
  end

  // The first clk edge after ring edge n, counted as u_taps counts them. A clk
  // edge at the same instant does not see a toggle made by that ring edge.
  function automatic int clk_edge_after(input int n);
    longint period_ps = clk_period_ps;
    longint ring_ps   = n <= ring_edges ? ring_edge_ps[n - 1]
                                        : ring_edge_ps[ring_edges - 1] + longint'(n - ring_edges) * longint'($rtoi(2000.0 * RING_HALF_NS + 0.5));
    longint since     = ring_ps - clk_edge_ps;
    longint whole     = since >= 0 ? since / period_ps : -((-since + period_ps - 1) / period_ps);
    return u_taps.edge_index + int'(whole) + 1;
  endfunction

  // dec_ready is sampled high at the given edge only. It is set at the falling
  // edge before, where the edge count has settled, or at once when the caller
  // is already past that falling edge.
  task automatic take_at(input int take_edge);
    if (u_taps.edge_index >= take_edge) fail($sformatf("bench: a take at edge %0d asked after edge %0d", take_edge, u_taps.edge_index));
    while (u_taps.edge_index < take_edge - 1) @(negedge clk);
    u_decision.ready_percent = 100;
    u_decision.dec_ready = 1'b1;
    @(posedge clk);
    #0.05;
    u_decision.ready_percent = 0;
    u_decision.dec_ready = 1'b0;
  endtask

  // Disables lane k so that the write reaches its node on ring edge arrival,
  // with a BIST request right behind when bist is set. The request is sent in
  // the background, because its packet holds the ring master past the earliest
  // takes.
  task automatic disable_lane(input int lane, input bit bist, input int arrival);
    int packet;
    u_ring.drain();
    if (ring_edges + SEND_EDGES + lane >= arrival) fail($sformatf("bench: a disable of lane %0d asked too late for ring edge %0d", lane, arrival));
    do @(negedge ring_clk); while (ring_edges + SEND_EDGES + lane < arrival);
    u_ring.send(1'b1, 1'b0, lane + 1, CTRL, 8'h00, packet);
    if (ring_edges + 1 + lane != arrival) fail($sformatf("bench: the disable of lane %0d reaches it on ring edge %0d, not %0d", lane, ring_edges + 1 + lane, arrival));
    if (bist) begin
      fork
        u_ring.post(lane + 1, BIST_CMD, 8'h01);
      join_none
    end
  endtask

  function automatic int next_arrival(input int lane);
    int arrival = ring_edges + SEND_EDGES + lane + 2;
    while (arrival % COPY_PERIOD != ARRIVAL_PHASE) arrival++;
    return arrival;
  endfunction

  // One trial with the decision waiting: the take comes delay edges after the
  // first clk edge that follows the arrival of the disable.
  task automatic take_trial(input int lane, input bit bist, input int delay, input string what, output bit started);
    int arrival;
    int take_edge;
    int takes = u_decision.take_edges.size();
    int count = u_decision.decisions.size();

    wait_cycles(TAKE_SETTLE);
    expect_top_state(TOP_WAITING, {"before ", what});
    expect_enable_used(lane, 1'b1, {"before ", what});
    arrival = next_arrival(lane);
    disable_lane(lane, bist, arrival);
    take_edge = clk_edge_after(arrival) + delay;
    take_at(take_edge);
    judge_take(lane, bist, arrival, takes, count, what, started);
  endtask

  // Judges the take that follows the disable of lane k: takes and count are the
  // takes and the decisions seen before it.
  task automatic judge_take(input int lane, input bit bist, input int arrival, input int takes, input int count,
                            input string what, output bit started);
    int         take;
    int         delay;
    int         state;
    bit         all_ready;
    string      result;
    logic [7:0] value;

    u_ring.drain();
    wait_cycles(SETTLE_CYCLES);
    if (u_decision.take_edges.size() != takes + 1) fail($sformatf("bench: %0d takes after %s, expected 1", u_decision.take_edges.size() - takes, what));
    take  = u_decision.take_edges[takes];
    delay = take - clk_edge_after(arrival);
    top_status(state, all_ready);
    started = state != TOP_IDLE;
    if (started) result = "started";
    else result = "not started";
    $display("[%0t ps] %s: take at edge %0d, %0d edges after the disable reached lane %0d, %s", $time, what, take, delay, lane, result);
    if (state != TOP_IDLE && state != TOP_ACCUMULATE) fail($sformatf("top STATUS: acquisition state %0d after %s, expected idle or accumulate", state, what));

    // every lane follows the top
    for (int other = 0; other < LANES; other++) begin
      lane_status(other, value);
      if (started && int'(value[1:0]) != LANE_ACCUMULATE) begin
        fail($sformatf("lane %0d STATUS: %02h, idle while the top accumulates after %s: the start was lost and the top waits for ever",
                       other, value, what));
      end
      if (!started && int'(value[1:0]) != LANE_IDLE) fail($sformatf("lane %0d STATUS: %02h, not idle while the top is idle after %s", other, value, what));
    end

    // decision of a started acquisition
    if (started) begin
      wait_decision(count + 1, ACQUISITION_GOAL + 2 * ROWS, $sformatf("decision of the acquisition started by %s", what));
      check_decision(count, TOP_MAIN, {"acquisition started by ", what});
      wait_cycles(SETTLE_CYCLES);
      lane_status(lane, value);
      if (int'(value[1:0]) != LANE_IDLE || value[5] || value[2]) fail($sformatf("lane %0d STATUS: %02h after the acquisition, expected idle with the disable in use", lane, value));
    end

    // lane k back
    if (bist) poll_bist_done(lane, 20000);
    u_ring.write(lane + 1, CTRL, 8'h01);
    if (!started) begin
      wait_decision(count + 1, ACQUISITION_GOAL + 4 * ROWS, $sformatf("decision after lane %0d was enabled again, %s", lane, what));
      check_decision(count, TOP_MAIN, {"acquisition after ", what});
    end
  endtask

  // STREAMING TAKES
  // With dec_ready held high the top takes each decision at the edge after it
  // shows and starts the next acquisition at once. A lane waits for the tap of
  // count 0, so a stream whose first take lies whole rows from a measured one
  // takes its next decision the same number of edges later. The bench picks the
  // row that brings that take a chosen distance after a disable arrival.
  int stream_first = -1;                     // a take that started an acquisition
  int stream_length = 0;                     // edges from that take to the take of its decision

  task automatic stream_from(input int take_edge);
    if (u_taps.edge_index >= take_edge) fail($sformatf("bench: a stream from edge %0d asked after edge %0d", take_edge, u_taps.edge_index));
    while (u_taps.edge_index < take_edge - 1) @(negedge clk);
    u_decision.ready_percent = 100;
    u_decision.dec_ready = 1'b1;
  endtask

  task automatic streaming_trial(input int lane, input int delay, output bit started);
    int    start = -1;
    int    follow;
    int    arrival;
    int    first_row;
    int    ring_guess;
    int    takes;
    int    count;
    string what;

    wait_cycles(TAKE_SETTLE);
    expect_top_state(TOP_WAITING, "before a streaming take");
    expect_enable_used(lane, 1'b1, "before a streaming take");

    // row and arrival
    first_row = (u_taps.edge_index + 2 * SETTLE_CYCLES - stream_first + ROWS - 1) / ROWS;
    for (int row = first_row; row < first_row + 64 && start < 0; row++) begin
      follow     = stream_first + row * ROWS + stream_length;
      ring_guess = ring_edges + int'(real'(follow - delay - u_taps.edge_index) * real'(clk_period_ps) / (2000.0 * RING_HALF_NS));
      for (int n = ring_guess - 4; n <= ring_guess + 4; n++) begin
        if (n % COPY_PERIOD == ARRIVAL_PHASE && clk_edge_after(n) + delay == follow) begin
          start   = stream_first + row * ROWS;
          arrival = n;
        end
      end
    end
    if (start < 0) fail($sformatf("bench: no row in 64 brings a streaming take %0d edges after a disable arrival at lane %0d", delay, lane));
    what = $sformatf("a streaming take %0d edges after the disable reached lane %0d", delay, lane);

    // stream, disable, take
    takes = u_decision.take_edges.size();
    stream_from(start);
    wait (ring_edges >= arrival - SEND_EDGES - lane - 4);
    disable_lane(lane, 1'b0, arrival);
    wait (u_decision.take_edges.size() >= takes + 2);
    u_decision.ready_percent = 0;
    if (u_decision.take_edges[takes] != start || u_decision.take_edges[takes + 1] != follow) begin
      fail($sformatf("bench: the stream took at edges %0d and %0d, expected %0d and %0d",
                     u_decision.take_edges[takes], u_decision.take_edges[takes + 1], start, follow));
    end
    count = u_decision.decisions.size();
    check_decision(count - 1, TOP_MAIN, {"acquisition before ", what});
    judge_take(lane, 1'b0, arrival, takes + 1, count, what, started);
  endtask

  task automatic run_disable_take();
    bit    started;
    int    lane;
    int    delay;
    int    last_started = -1;
    int    count;
    string what;
    string behind;

    configure(TOP_MAIN);
    u_taps.set_all(100);
    u_decision.ready_percent = 0;
    set_run(1'b1);
    wait_decision(u_decision.decisions.size() + 1, ACQUISITION_GOAL + 2000, "first decision before the disables");

    // sweep over a copy period, lane by lane
    for (int n = 0; n < SWEEP_TAKES; n++) begin
      bit bist = n % BIST_EVERY == BIST_EVERY - 1;
      lane   = n % LANES;
      delay  = SWEEP_FIRST + n;
      count  = u_decision.decisions.size();
      behind = "";
      if (bist) behind = ", with a BIST request behind the disable";
      what   = $sformatf("a take %0d edges after the disable reached lane %0d%s", delay, lane, behind);
      take_trial(lane, bist, delay, what, started);
      if (n == 0 && !started) fail($sformatf("bench: a take %0d edges after the disable started no acquisition, so the sweep begins after the fall", delay));
      if (started) last_started = delay;
      if (started && stream_first < 0) begin
        stream_first  = u_decision.take_edges[u_decision.take_edges.size() - 1];
        stream_length = u_decision.decisions[count].edge_index + 1 - stream_first;
      end
    end

    // The last take must come after seq_ready falls, as the first must come
    // before it, or the sweep has missed the window around the fall.
    if (started) fail($sformatf("bench: a take %0d edges after the disable started an acquisition, so the sweep ends before the fall", SWEEP_FIRST + SWEEP_TAKES - 1));
    $display("[%0t ps] takes up to %0d edges after the disable started an acquisition", $time, last_started);

    // streaming takes at and after the last distance that started
    for (int n = 0; n < STREAM_TAKES; n++) streaming_trial(4 * n + 2, last_started + 1 - n, started);

    set_run(1'b0);
    u_decision.ready_percent = 100;
    wait_take(u_decision.take_edges.size() + 1, 4);
  endtask

endmodule
