module willow_lane_tb;
  import willow_pkg::*;

  // SIZES AND RATES
  localparam int ROWS                = 128;                // taps in one frame
  localparam int POSITIONS           = 512;
  localparam int HYPOTHESES          = 8;
  localparam int BATCHES             = POSITIONS / OFFSET_LANES;
  localparam int ACCUMULATE_TAPS     = 64 * ROWS;
  localparam int SEARCH_CYCLES       = ROWS * BATCHES;
  localparam int ACCUMULATE_PIPELINE = 8;                  // goal over the pure rate
  localparam int SEARCH_PIPELINE     = 16;
  localparam int ACCUMULATE_LATENCY  = 4;                  // edges from the last counted tap to seq_accum_done
  localparam int SEARCH_LATENCY      = 7;                  // edges from the end of a batch's rows to res_valid
  localparam int RESET_CYCLES        = 16;                 // rst_n minimum
  localparam int RING_RESET_CYCLES   = 8;                  // ring_rst_n minimum
  localparam int RESET_SETTLE        = 3;                  // edges from a sampled reset to quiet outputs
  localparam int START_SETTLE        = 3;                  // edges from an accepted start to a low seq_ready
  localparam real RING_PERIOD_NS     = 10.0;
  localparam real CROSSING_NS        = 100.0;              // a ring write reaches the core, a snapshot the ring

  // REGISTER MAP
  localparam logic [7:0] CTRL       = 8'h00;
  localparam logic [7:0] STAGGER_LO = 8'h01;
  localparam logic [7:0] STAGGER_HI = 8'h02;
  localparam logic [7:0] BIST_CMD   = 8'h03;
  localparam logic [7:0] STATUS     = 8'h04;
  localparam logic [7:0] BIST_FAIL  = 8'h05;
  localparam logic [7:0] LFSR_LO    = 8'h06;
  localparam logic [7:0] LFSR_HI    = 8'h07;
  localparam logic [7:0] ID         = 8'h08;
  localparam logic [7:0] LANE_ID    = 8'h4C;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  // STATUS FIELDS
  localparam int STATE_IDLE        = 0;
  localparam int STATE_ACCUMULATE  = 1;
  localparam int STATE_ACCUMULATED = 2;
  localparam int STATE_SEARCH      = 3;

  // DUT
  logic                            clk = 1'b0;
  logic                            rst_n = 1'b0;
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

  willow_lane dut (.*);

  // RUN OPTIONS
  string test_name;
  int    seed = 0;
  real   period_ns = 0.0;
  bit    failed = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
  end

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("[%0t ps] %s: %s", $time, test_name, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // CLOCKS
  // In shift the lane clock keeps its 444 ps pulse and comes once in four core cycles.
  bit  shift_clock = 1'b0;
  real clk_high_ns = 0.0;
  real shift_period_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    if (!$value$plusargs("shift_period_ns=%f", shift_period_ns)) shift_period_ns = 4.0 * period_ns;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(shift_clock ? shift_period_ns - clk_high_ns : period_ns - clk_high_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // RANDOM NUMBERS
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // SPECIFICATION ARITHMETIC
  bit schedule [POSITIONS];

  function automatic void build_schedule();
    logic [8:0] state = 9'b000000001;
    for (int n = 0; n < POSITIONS - 1; n++) begin
      schedule[n] = state[8];
      state = {state[7:0], state[8] ^ state[4]};
    end
    schedule[POSITIONS - 1] = 1'b0;
  endfunction

  function automatic int symbol_score(logic [23:0] symbol, int hypothesis);
    int hard [4];
    int size [4];
    int value;
    int saved_hard;
    int saved_size;
    int reliability;

    for (int d = 0; d < 4; d++) begin
      value = symbol[6*d + 5] ? int'(symbol[6*d +: 6]) - 64 : int'(symbol[6*d +: 6]);
      hard[d] = symbol[6*d + 5];
      size[d] = value < 0 ? -value : value;
      if (size[d] > 31) size[d] = 31;
    end

    if (hypothesis >= 4) begin
      for (int d = 0; d < 2; d++) begin
        saved_hard = hard[d];
        saved_size = size[d];
        hard[d] = hard[d + 2];
        size[d] = size[d + 2];
        hard[d + 2] = saved_hard;
        size[d + 2] = saved_size;
      end
    end

    // quarter turn (I, Q) -> (-Q, I) on both polarizations
    for (int turn = 0; turn < hypothesis % 4; turn++) begin
      for (int d = 0; d < 4; d += 2) begin
        saved_hard = hard[d];
        saved_size = size[d];
        hard[d] = 1 - hard[d + 1];
        size[d] = size[d + 1];
        hard[d + 1] = saved_hard;
        size[d + 1] = saved_size;
      end
    end

    reliability = size[0];
    if (size[1] < reliability) reliability = size[1];
    if (size[2] < reliability) reliability = size[2];
    return (hard[0] ^ hard[1] ^ hard[2]) != 0 ? 32 - reliability : 32 + reliability;
  endfunction

  // SCENARIOS
  // Each lane scenario is one 128-tap frame, its parameters and the model's best score and
  // hypothesis for every offset. Files are filled with ones first, so a short file shows.
  localparam int SCENARIOS_MAX = 32;
  localparam string CASE_FOLDER = "tests/cases";

  logic [TAP_W-1:0] lane_taps      [SCENARIOS_MAX * ROWS];
  logic [27:0]      lane_expect    [SCENARIOS_MAX * POSITIONS];
  logic [31:0]      lane_params    [SCENARIOS_MAX];
  string            scenario_names [SCENARIOS_MAX];
  int               scenario_count = 0;
  int               correlation    [POSITIONS][HYPOTHESES];

  task automatic load_scenarios();
    string path;
    string line;
    string name;
    int    file;
    int    index;
    bit    listing;

    foreach (lane_taps[i]) lane_taps[i] = '1;
    foreach (lane_expect[i]) lane_expect[i] = '1;
    foreach (lane_params[i]) lane_params[i] = '1;
    foreach (path_list[i]) begin
      path = {CASE_FOLDER, "/", path_list[i]};
      file = $fopen(path, "r");
      if (file == 0) fail({"cannot read ", path});
      $fclose(file);
    end
    $readmemh({CASE_FOLDER, "/lane_taps.hex"}, lane_taps);
    $readmemh({CASE_FOLDER, "/lane_expect.hex"}, lane_expect);
    $readmemh({CASE_FOLDER, "/lane_params.hex"}, lane_params);

    // names from the scenario list
    file = $fopen({CASE_FOLDER, "/scenarios.txt"}, "r");
    listing = 1'b0;
    scenario_count = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() >= 14 && line.substr(0, 13) == "LANE SCENARIOS") begin
        listing = 1'b1;
      end else if (listing && $sscanf(line, "%d %s", index, name) == 2 && index == scenario_count) begin
        scenario_names[index] = name;
        scenario_count++;
      end else if (listing) begin
        listing = 1'b0;
      end
    end
    $fclose(file);
    if (scenario_count == 0) fail("no lane scenarios listed in scenarios.txt");
    for (int s = 0; s < scenario_count; s++) begin
      if ((lane_params[s] & 32'hFE00_8E00) != 0) fail($sformatf("lane_params.hex has no valid word for scenario %0d", s));
      if (lane_taps[ROWS * (s + 1) - 1] === '1 || lane_expect[POSITIONS * (s + 1) - 1][27]) begin
        fail($sformatf("lane_taps.hex or lane_expect.hex ends before scenario %0d", s));
      end
    end
  endtask

  string path_list [4] = '{"lane_taps.hex", "lane_expect.hex", "lane_params.hex", "scenarios.txt"};

  function automatic int scenario(string name);
    for (int s = 0; s < scenario_count; s++) begin
      if (scenario_names[s] == name) return s;
    end
    fail({"no lane scenario named ", name});
    return 0;
  endfunction

  function automatic int scenario_stagger(int s);
    return int'(lane_params[s][8:0]);
  endfunction

  function automatic int scenario_hypothesis(int s);
    return int'(lane_params[s][14:12]);
  endfunction

  function automatic int scenario_offset(int s);
    return int'(lane_params[s][24:16]);
  endfunction

  function automatic int expected_score(int s, int offset);
    logic [21:0] field = lane_expect[POSITIONS * s + offset][21:0];
    return field[21] ? int'(field) - (1 << 22) : int'(field);
  endfunction

  function automatic int expected_hyp(int s, int offset);
    return int'(lane_expect[POSITIONS * s + offset][26:24]);
  endfunction

  // The model's results must agree with the arithmetic of the specification, so that a
  // wrong vector cannot pass unnoticed.
  task automatic check_scenario(int s);
    int history [POSITIONS][HYPOTHESES];
    int best;

    for (int row = 0; row < ROWS; row++) begin
      for (int j = 0; j < 4; j++) begin
        for (int h = 0; h < HYPOTHESES; h++) begin
          history[4*row + j][h] = 64 * symbol_score(lane_taps[ROWS * s + row][24*j +: 24], h);
        end
      end
    end

    for (int o = 0; o < POSITIONS; o++) begin
      for (int h = 0; h < HYPOTHESES; h++) begin
        correlation[o][h] = 0;
      end
      for (int p = 0; p < POSITIONS; p++) begin
        if (schedule[(p - o + scenario_stagger(s) + POSITIONS) % POSITIONS]) begin
          for (int h = 0; h < HYPOTHESES; h++) correlation[o][h] -= history[p][h];
        end else begin
          for (int h = 0; h < HYPOTHESES; h++) correlation[o][h] += history[p][h];
        end
      end
      best = 0;
      for (int h = 1; h < HYPOTHESES; h++) begin
        if (correlation[o][h] > correlation[o][best]) best = h;
      end
      if (expected_score(s, o) != correlation[o][best] || expected_hyp(s, o) != best) begin
        fail($sformatf("scenario %s offset %0d: the model gives score %0d hypothesis %0d, the specification %0d and %0d",
                       scenario_names[s], o, expected_score(s, o), expected_hyp(s, o), correlation[o][best], best));
      end
    end
  endtask

  // TAP DRIVER
  // The count is the top's, modulo 128 from the end of the core reset.
  int tap_density = 0;                // percent of cycles with a valid tap
  int tap_scenario = 0;               // scenario whose frame is replayed
  int tap_count = 0;
  bit tap_junk = 1'b0;                // random taps in the core reset
  bit tap_restart = 1'b0;             // count 0 in the first cycle after the core reset

  always @(negedge clk) begin
    if (tap_junk) begin
      tap_valid = random_word() % 2 == 0;
      tap_first = random_word() % 2 == 0;
      tap_data  = {random_word(), random_word(), random_word()};
    end else if (tap_restart || (tap_density > 0 && random_below(100) < tap_density)) begin
      if (tap_restart) tap_count = 0;
      tap_restart = 1'b0;
      tap_valid = 1'b1;
      tap_first = tap_count == 0;
      tap_data  = lane_taps[ROWS * tap_scenario + tap_count];
      tap_count = (tap_count + 1) % ROWS;
    end else begin
      tap_valid = 1'b0;
      tap_first = random_word() % 2 == 0;
      tap_data  = {random_word(), random_word(), random_word()};
    end
  end

  // CORE MONITOR
  // Inputs are taken at the rising edge and outputs judged at the falling edge.
  typedef enum int {PHASE_IDLE, PHASE_ARMED, PHASE_ACCUMULATE, PHASE_FOLDING, PHASE_ACCUMULATED, PHASE_SEARCH} phase_t;

  phase_t phase = PHASE_IDLE;
  bit     monitor_on = 1'b0;
  bit     expect_accept = 1'b0;       // the next seq_accum_start must be taken
  int     expected_scenario = 0;
  int     edge_count = 0;
  int     reset_edge = 0;
  bit     in_reset = 1'b0;
  int     armed_edge = 0;
  int     first_tap_edge = 0;
  int     last_tap_edge = 0;
  int     search_edge = 0;
  int     result_edge = 0;
  int     taps_counted = 0;
  int     batch = 0;
  int     acquisitions = 0;
  bit     results_held = 1'b0;
  logic [SCORE_W*OFFSET_LANES-1:0] held_score = '0;
  logic [HYP_W*OFFSET_LANES-1:0]   held_hyp = '0;
  int     result_score [POSITIONS];
  int     result_hyp   [POSITIONS];
  int     accumulate_figure = 0;
  int     search_figure = 0;
  bit     sampled_valid = 1'b0;
  bit     sampled_first = 1'b0;
  bit     sampled_accum_start = 1'b0;
  bit     sampled_search_start = 1'b0;
  bit     sampled_rst_n = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      edge_count++;
      sampled_valid = tap_valid;
      sampled_first = tap_first;
      sampled_accum_start = seq_accum_start;
      sampled_search_start = seq_search_start;
      sampled_rst_n = rst_n;
      track_inputs();
      @(negedge clk);
      if (monitor_on) judge_outputs();
    end
  end

  function automatic void track_inputs();
    if (!sampled_rst_n) begin
      if (!in_reset) reset_edge = edge_count;
      in_reset = 1'b1;
      phase = PHASE_IDLE;
      results_held = 1'b0;
      return;
    end
    in_reset = 1'b0;
    if (!monitor_on) return;
    case (phase)
      PHASE_IDLE: begin
        if (sampled_accum_start && expect_accept) begin
          phase = PHASE_ARMED;
          armed_edge = edge_count;
          expect_accept = 1'b0;
        end
      end
      PHASE_ARMED: begin
        if (sampled_valid && sampled_first) begin
          phase = PHASE_ACCUMULATE;
          first_tap_edge = edge_count;
          taps_counted = 1;
        end
      end
      PHASE_ACCUMULATE: begin
        if (sampled_valid) begin
          taps_counted++;
          if (taps_counted == ACCUMULATE_TAPS) begin
            phase = PHASE_FOLDING;
            last_tap_edge = edge_count;
          end
        end
      end
      PHASE_ACCUMULATED: begin
        if (sampled_search_start) begin
          phase = PHASE_SEARCH;
          search_edge = edge_count;
          batch = 0;
        end
      end
      default: ;
    endcase
  endfunction

  task automatic judge_outputs();
    int since;

    if (in_reset) begin
      if (edge_count - reset_edge >= RESET_SETTLE && (res_valid || seq_accum_done || seq_ready)) begin
        fail($sformatf("res_valid %b, seq_accum_done %b, seq_ready %b while the core reset is active",
                       res_valid, seq_accum_done, seq_ready));
      end
      return;
    end

    // seq_accum_done
    case (phase)
      PHASE_FOLDING: begin
        if (seq_accum_done) begin
          phase = PHASE_ACCUMULATED;
          if (edge_count - last_tap_edge != ACCUMULATE_LATENCY) begin
            fail($sformatf("seq_accum_done rose %0d edges after the last counted tap, not %0d", edge_count - last_tap_edge, ACCUMULATE_LATENCY));
          end
          if (last_tap_edge - first_tap_edge == ACCUMULATE_TAPS - 1) begin
            accumulate_figure = edge_count - first_tap_edge + 1;
            if (accumulate_figure < ACCUMULATE_TAPS || accumulate_figure > ACCUMULATE_TAPS + ACCUMULATE_PIPELINE) begin
              fail($sformatf("accumulation took %0d cycles with taps in every cycle, the goal is %0d to %0d",
                             accumulate_figure, ACCUMULATE_TAPS, ACCUMULATE_TAPS + ACCUMULATE_PIPELINE));
            end
          end
        end else if (edge_count - last_tap_edge >= ACCUMULATE_LATENCY) begin
          fail($sformatf("seq_accum_done still low %0d edges after the last counted tap", edge_count - last_tap_edge));
        end
      end
      PHASE_ACCUMULATED: begin
        if (!seq_accum_done) fail("seq_accum_done fell before seq_search_start");
      end
      PHASE_SEARCH: begin
        if (seq_accum_done && edge_count - search_edge >= START_SETTLE) fail("seq_accum_done stays high in the search");
      end
      default: begin
        if (seq_accum_done) fail($sformatf("seq_accum_done high in phase %s, after %0d counted taps", phase.name(), taps_counted));
      end
    endcase

    // res_valid and the results
    since = edge_count - (batch == 0 ? search_edge : result_edge);
    if (res_valid) begin
      if (phase != PHASE_SEARCH) fail($sformatf("res_valid in phase %s", phase.name()));
      if (batch == 0 && since != ROWS + SEARCH_LATENCY) begin
        fail($sformatf("first res_valid %0d edges after seq_search_start, not %0d", since, ROWS + SEARCH_LATENCY));
      end
      if (batch > 0 && since != ROWS) fail($sformatf("res_valid of batch %0d came %0d cycles after the one before, not %0d", batch, since, ROWS));
      check_batch();
      results_held = 1'b1;
      held_score = res_score;
      held_hyp = res_hyp;
      result_edge = edge_count;
      batch++;
      if (batch == BATCHES) begin
        search_figure = edge_count - search_edge + 1;
        if (search_figure < SEARCH_CYCLES || search_figure > SEARCH_CYCLES + SEARCH_PIPELINE) begin
          fail($sformatf("search took %0d cycles, the goal is %0d to %0d",
                         search_figure, SEARCH_CYCLES, SEARCH_CYCLES + SEARCH_PIPELINE));
        end
        phase = PHASE_IDLE;
        batch = 0;
        acquisitions++;
      end
    end else begin
      if (phase == PHASE_SEARCH && since >= (batch == 0 ? ROWS + SEARCH_LATENCY : ROWS)) begin
        fail($sformatf("res_valid of batch %0d missing %0d cycles after %s", batch, since, batch == 0 ? "seq_search_start" : "the batch before"));
      end
      if (results_held && (res_score !== held_score || res_hyp !== held_hyp)) begin
        fail("res_score or res_hyp changed between res_valid pulses");
      end
    end

    // seq_ready, which may rise with the last res_valid
    if (seq_ready && phase != PHASE_IDLE && !(phase == PHASE_ARMED && edge_count - armed_edge < START_SETTLE)) begin
      fail($sformatf("seq_ready high during an acquisition (phase %s)", phase.name()));
    end
  endtask

  task automatic check_batch();
    int offset;
    int score;
    int hyp;
    logic [SCORE_W-1:0] field;

    for (int lane = 0; lane < OFFSET_LANES; lane++) begin
      offset = batch * OFFSET_LANES + lane;
      field = res_score[SCORE_W*lane +: SCORE_W];
      score = field[SCORE_W-1] ? int'(field) - (1 << SCORE_W) : int'(field);
      hyp = int'(res_hyp[HYP_W*lane +: HYP_W]);
      result_score[offset] = score;
      result_hyp[offset] = hyp;
      if ($isunknown(field) || score != expected_score(expected_scenario, offset) || hyp != expected_hyp(expected_scenario, offset)) begin
        fail($sformatf("scenario %s batch %0d offset %0d: res_score %0d res_hyp %0d, the model gives %0d and %0d",
                       scenario_names[expected_scenario], batch, offset, score, hyp,
                       expected_score(expected_scenario, offset), expected_hyp(expected_scenario, offset)));
      end
    end
  endtask

  // CORE STEPS
  // Core inputs change 1 ps after the falling edge, so the tap driver has run before them.
  task automatic step(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      #0.001;
    end
  endtask

  task automatic wait_ns(real delay);
    #(delay);
    step(1);
  endtask

  task automatic wait_ready(int limit, string where);
    step(1);
    for (int waited = 0; !seq_ready; waited++) begin
      if (waited == limit) fail({"seq_ready stays low ", where});
      step(1);
    end
  endtask

  task automatic wait_phase(phase_t target, int limit, string where);
    for (int waited = 0; phase != target; waited++) begin
      if (waited == limit) fail($sformatf("%s: phase %s not reached in %0d cycles", where, target.name(), limit));
      step(1);
    end
  endtask

  task automatic pulse_accum_start(bit accepted);
    expect_accept = accepted;
    seq_accum_start = 1'b1;
    step(1);
    seq_accum_start = 1'b0;
  endtask

  task automatic pulse_search_start();
    seq_search_start = 1'b1;
    step(1);
    seq_search_start = 1'b0;
  endtask

  // The task returns before the first cycle after the reset, whose tap has count 0.
  task automatic core_reset(int cycles, bit junk);
    rst_n = 1'b0;
    tap_junk = junk;
    repeat (cycles) @(posedge clk);
    step(1);
    rst_n = 1'b1;
    step(1);
    tap_junk = 1'b0;
    tap_restart = 1'b1;
  endtask

  task automatic begin_acquisition(int s);
    wait_ready(200, "before an acquisition");
    expected_scenario = s;
    pulse_accum_start(1'b1);
  endtask

  task automatic finish_acquisition(int search_delay);
    int previous = acquisitions;
    wait_phase(PHASE_ACCUMULATED, 4 * ACCUMULATE_TAPS, "accumulation");
    step(search_delay);
    pulse_search_start();
    for (int waited = 0; acquisitions == previous; waited++) begin
      if (waited == SEARCH_CYCLES + 4 * SEARCH_PIPELINE) fail("search does not end");
      step(1);
    end
  endtask

  task automatic acquire(int s);
    begin_acquisition(s);
    finish_acquisition(0);
  endtask

  // WINNER
  task automatic check_winner(int s);
    int truth = scenario_offset(s);
    if (result_hyp[truth] != scenario_hypothesis(s)) begin
      fail($sformatf("scenario %s: res_hyp %0d at the true offset %0d, sent with hypothesis %0d",
                     scenario_names[s], result_hyp[truth], truth, scenario_hypothesis(s)));
    end
    for (int offset = 0; offset < POSITIONS; offset++) begin
      if (offset != truth && result_score[offset] >= result_score[truth]) begin
        fail($sformatf("scenario %s: offset %0d scores %0d, not below %0d at the true offset %0d",
                       scenario_names[s], offset, result_score[offset], result_score[truth], truth));
      end
    end
  endtask

  // RING DRIVER
  // A lane is one node, so every byte leaves one ring cycle after it entered.
  bit         ring_busy = 1'b0;
  bit         ring_monitor_on = 1'b0;
  bit         ring_valid_sampled = 1'b0;
  logic       ring_ctrl = '0;
  logic [8:0] ring_stagger = '0;
  event       ring_last_byte;

  initial begin
    forever begin
      @(posedge ring_clk);
      ring_valid_sampled = ring_in_valid;
      @(negedge ring_clk);
      if (ring_monitor_on && ring_out_valid !== ring_valid_sampled) begin
        fail($sformatf("ring_out_valid %b one ring cycle after ring_in_valid %b", ring_out_valid, ring_valid_sampled));
      end
    end
  end

  task automatic ring_packet(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data,
                             output logic [7:0] header_out, output logic [7:0] address_out, output logic [7:0] data_out);
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    header_out = ring_out_data;
    ring_in_data = address;
    @(negedge ring_clk);
    address_out = ring_out_data;
    ring_in_data = data;
    -> ring_last_byte;
    @(negedge ring_clk);
    data_out = ring_out_data;
    ring_in_valid = 1'b0;
    ring_in_data = random_word();
    repeat (random_below(4) == 0 ? random_between(1, 3) : 0) @(negedge ring_clk);
    ring_busy = 1'b0;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] value);
    logic [7:0] header_out;
    logic [7:0] address_out;
    ring_packet(8'h00, address, random_word(), header_out, address_out, value);
    if (header_out !== 8'h40 || address_out !== address) begin
      fail($sformatf("read of 0x%02h left with header 0x%02h and address 0x%02h", address, header_out, address_out));
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] data);
    logic [7:0] header_out;
    logic [7:0] address_out;
    logic [7:0] data_out;
    ring_packet(8'h80, address, data, header_out, address_out, data_out);
    if (header_out !== 8'hC0 || address_out !== address || data_out !== data) begin
      fail($sformatf("write of 0x%02h to 0x%02h left as 0x%02h 0x%02h 0x%02h", data, address, header_out, address_out, data_out));
    end
    case (address)
      CTRL:       ring_ctrl = data[0];
      STAGGER_LO: ring_stagger[7:0] = data;
      STAGGER_HI: ring_stagger[8] = data[0];
      default: ;
    endcase
  endtask

  task automatic expect_read(logic [7:0] address, logic [7:0] expected, logic [7:0] mask, string what);
    logic [7:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h under mask 0x%02h", what, address, value, expected, mask));
    end
  endtask

  task automatic expect_settings(string what);
    expect_read(CTRL, {7'd0, ring_ctrl}, 8'h01, what);
    expect_read(STAGGER_LO, ring_stagger[7:0], 8'hFF, what);
    expect_read(STAGGER_HI, {7'd0, ring_stagger[8]}, 8'h01, what);
  endtask

  // STATUS
  task automatic expect_status(int state, bit ready, bit bist_busy, bit bist_done, bit enable, string what);
    expect_read(STATUS, {2'b00, enable, bist_done, bist_busy, ready, state[1:0]}, 8'h3F, what);
  endtask

  task automatic write_settings(bit enable, int stagger);
    ring_write(STAGGER_LO, stagger[7:0]);
    ring_write(STAGGER_HI, {7'd0, stagger[8]});
    ring_write(CTRL, {7'd0, enable});
  endtask

  task automatic expect_lfsr(logic [15:0] expected, string what);
    expect_read(LFSR_LO, expected[7:0], 8'hFF, what);
    expect_read(LFSR_HI, expected[15:8], 8'hFF, what);
  endtask

  // RING RESET
  // The task returns before the first ring cycle after the reset.
  int ring_tail = 0;                  // bytes and the closing gap of a packet cut by the reset

  task automatic ring_reset(int cycles);
    ring_monitor_on = 1'b0;
    ring_rst_n = 1'b0;
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      @(posedge ring_clk);
      @(negedge ring_clk);
      if (edge_index > RESET_SETTLE && ring_out_valid !== 1'b0) fail("ring_out_valid high in the ring reset");
      if (ring_tail == 1) ring_in_valid = 1'b0;
      if (ring_tail > 1) ring_in_data = random_word();
      if (ring_tail > 0) ring_tail--;
    end
    ring_rst_n = 1'b1;
    ring_ctrl = 1'b0;
    ring_stagger = '0;
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b0) fail("ring_out_valid high after the ring reset");
    ring_monitor_on = 1'b1;
  endtask

  // BOTH RESETS
  task automatic reset_both();
    #(period_ns * random_below(1000) / 1000.0);
    monitor_on = 1'b1;
    start_ring_reset(RING_RESET_CYCLES);
    core_reset(RESET_CYCLES, 1'b1);
    while (ring_reset_busy) step(1);
  endtask

  task automatic expect_reset_values(string what);
    expect_read(CTRL, 8'h00, 8'h01, what);
    expect_read(STAGGER_LO, 8'h00, 8'hFF, what);
    expect_read(STAGGER_HI, 8'h00, 8'h01, what);
    expect_read(BIST_CMD, 8'h00, 8'hFF, what);
    expect_status(STATE_IDLE, 1'b0, 1'b0, 1'b0, 1'b0, what);
    expect_read(BIST_FAIL, 8'h00, 8'h3F, what);
    expect_lfsr(LFSR_SEED, what);
    expect_read(ID, LANE_ID, 8'hFF, what);
  endtask

  // BIST
  task automatic request_bist();
    ring_write(BIST_CMD, 8'h01);
  endtask

  task automatic wait_bist_done(int limit_ns, string what);
    logic [7:0] status;
    realtime start = $realtime;
    do begin
      if ($realtime - start > limit_ns) fail({what, ": BIST done not set"});
      ring_read(STATUS, status);
    end while (!(status[4] && !status[3]));
  endtask

  // SHIFT FILL
  function automatic logic [15:0] lfsr_after(int steps);
    logic [15:0] state = LFSR_SEED;
    repeat (steps) state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state;
  endfunction

  // In test mode the ring node runs on the lane clock.
  task automatic ring_read_on_clk(logic [7:0] address, output logic [7:0] value);
    logic [7:0] header_out;
    logic [7:0] address_out;
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    step(1);
    header_out = ring_out_data;
    ring_in_data = address;
    step(1);
    address_out = ring_out_data;
    ring_in_data = random_word();
    step(1);
    value = ring_out_data;
    ring_in_valid = 1'b0;
    if (header_out !== 8'h40 || address_out !== address || ring_out_valid !== 1'b1) begin
      fail($sformatf("test mode read of 0x%02h left with header 0x%02h and address 0x%02h", address, header_out, address_out));
    end
    step(1);
    if (ring_out_valid !== 1'b0) fail("ring_out_valid stays high after a test mode read");
  endtask

  // Reset the ring before the LFSR is read, because scan shifting leaves chain data in the
  // ring node of the netlist.
  realtime fill_start_ns = 0.0;
  realtime fill_end_ns = 0.0;

  task automatic shift_fill(int steps);
    logic [7:0] low;
    logic [7:0] high;

    monitor_on = 1'b0;
    ring_monitor_on = 1'b0;
    tap_density = 0;
    step(1);

    // ring read on the lane clock
    test_mode = 1'b1;
    step(100);
    ring_read_on_clk(LFSR_LO, low);
    ring_read_on_clk(LFSR_HI, high);
    if ({high, low} !== LFSR_SEED) fail($sformatf("LFSR reads 0x%04h through the ring in test mode", {high, low}));

    // fill
    scan_en = 1'b1;
    shift_clock = 1'b1;
    repeat (4) begin
      step(1);
      scan_in = random_word();
    end
    scan_fill = 1'b1;
    fill_start_ns = $realtime;
    repeat (steps) begin
      step(1);
      scan_in = random_word();
    end
    scan_fill = 1'b0;
    fill_end_ns = $realtime;
    repeat (4) begin
      step(1);
      scan_in = random_word();
    end

    // test mode holds the synchronized core reset inactive
    rst_n = 1'b0;
    step(RESET_CYCLES + 4);
    rst_n = 1'b1;
    step(4);

    // Leave shift through capture, so the reset synchronizers refill with ones before test
    // mode stops holding their outputs; a chain may have left zeros in them.
    scan_en = 1'b0;
    scan_in = '0;
    step(4);
    shift_clock = 1'b0;
    step(8);
    test_mode = 1'b0;
    step(4);
    @(negedge ring_clk);
    ring_reset(RING_RESET_CYCLES);
    wait_ns(CROSSING_NS);
    expect_lfsr(lfsr_after(steps), $sformatf("LFSR after %0d shift pulses with scan_fill", steps));
  endtask

  // BACKGROUND WORK
  // Work beside the main thread runs in processes of its own, because Verilator's coverage
  // build loses the join of a fork in a long process.
  localparam int RING_WRITE     = 0;
  localparam int RING_RAW_WRITE = 1;
  localparam int RING_SETTINGS  = 2;

  event       ring_reset_request;
  int         ring_reset_length = 0;
  bit         ring_reset_busy = 1'b0;
  event       ring_agent_request;
  int         ring_agent_work = 0;
  logic [7:0] ring_agent_address = '0;
  logic [7:0] ring_agent_data = '0;
  bit         ring_agent_busy = 1'b0;
  event       finish_request;
  int         finish_delay = 0;
  bit         finish_busy = 1'b0;

  initial forever begin
    @(ring_reset_request);
    ring_reset(ring_reset_length);
    ring_reset_busy = 1'b0;
  end

  task automatic start_ring_reset(int cycles);
    ring_reset_length = cycles;
    ring_reset_busy = 1'b1;
    -> ring_reset_request;
  endtask

  initial forever begin
    @(ring_agent_request);
    case (ring_agent_work)
      RING_WRITE:     ring_write(ring_agent_address, ring_agent_data);
      RING_RAW_WRITE: ring_raw_write(ring_agent_address, ring_agent_data);
      default:        expect_settings("ring read across the core reset");
    endcase
    ring_agent_busy = 1'b0;
  end

  task automatic ring_in_background(int work, logic [7:0] address, logic [7:0] data);
    ring_agent_work = work;
    ring_agent_address = address;
    ring_agent_data = data;
    ring_agent_busy = 1'b1;
    -> ring_agent_request;
  endtask

  initial forever begin
    @(finish_request);
    finish_acquisition(finish_delay);
    finish_busy = 1'b0;
  end

  task automatic finish_in_background(int delay);
    finish_delay = delay;
    finish_busy = 1'b1;
    -> finish_request;
  endtask

  task automatic wait_finished();
    while (finish_busy) step(1);
  endtask

  // TESTS
  bit scenario_checked [SCENARIOS_MAX] = '{default: 1'b0};

  task automatic prepare(int s);
    if (!scenario_checked[s]) check_scenario(s);
    scenario_checked[s] = 1'b1;
    write_settings(1'b1, scenario_stagger(s));
  endtask

  // The next stagger is written during each acquisition and must act only on the next one.
  task automatic test_workload();
    int order [3];
    order = '{scenario("hyp_3"), scenario("full_scale"), scenario("tie_hypothesis")};
    prepare(order[0]);
    tap_density = 100;
    wait_ns(CROSSING_NS);
    for (int n = 0; n < 3; n++) begin
      tap_scenario = order[n];
      begin_acquisition(order[n]);
      finish_in_background(0);
      step(random_between(100, 4000));
      expect_status(STATE_ACCUMULATE, 1'b0, 1'b0, 1'b0, 1'b1, "during accumulation");
      if (n < 2) prepare(order[n + 1]);
      wait_phase(PHASE_SEARCH, 2 * ACCUMULATE_TAPS, "workload");
      step(random_between(100, 8000));
      expect_status(STATE_SEARCH, 1'b0, 1'b0, 1'b0, 1'b1, "during the search");
      wait_finished();
      if (n < 2) check_winner(order[n]);
    end
    $display("FIGURE accumulate_cycles %0d", accumulate_figure);
    $display("FIGURE search_cycles %0d", search_figure);
    $display("FIGURE accumulate_latency %0d", accumulate_figure - ACCUMULATE_TAPS);
    $display("FIGURE search_latency %0d", search_figure - SEARCH_CYCLES);
  endtask

  task automatic test_hypotheses();
    int s;
    tap_density = 100;
    for (int h = 0; h < HYPOTHESES; h++) begin
      s = scenario($sformatf("hyp_%0d", h));
      prepare(s);
      tap_scenario = s;
      wait_ns(CROSSING_NS);
      acquire(s);
      check_winner(s);
    end
  endtask

  // TAP GAPS
  bit gaps_on = 1'b0;
  bit gaps_paused = 1'b0;             // taps in every cycle while set

  initial begin
    int densities [6] = '{100, 80, 50, 20, 3, 0};
    forever begin
      wait (gaps_on);
      while (gaps_on) begin
        tap_density = gaps_paused ? 100 : densities[random_below(6)];
        step(random_between(20, 600));
      end
      tap_density = 100;
    end
  end

  task automatic test_gaps();
    int first = scenario("offset_511");
    int second = scenario("offset_0");
    prepare(first);
    tap_scenario = first;
    gaps_on = 1'b1;
    wait_ns(CROSSING_NS);
    pulse_search_start();
    step(ROWS + 2 * SEARCH_LATENCY);
    expect_status(STATE_IDLE, 1'b1, 1'b0, 1'b0, 1'b1, "seq_search_start while idle");

    begin_acquisition(first);
    finish_in_background(400);
    wait_phase(PHASE_ACCUMULATE, 40 * ROWS, "gaps");
    step(random_between(10, 2000));
    pulse_accum_start(1'b0);
    pulse_search_start();
    expect_status(STATE_ACCUMULATE, 1'b0, 1'b0, 1'b0, 1'b1, "during accumulation with gaps");
    wait_phase(PHASE_ACCUMULATED, 4 * ACCUMULATE_TAPS, "gaps");

    // taps after the 8192nd must not be folded
    gaps_paused = 1'b1;
    tap_density = 100;
    step(20);
    pulse_accum_start(1'b0);
    wait_ns(CROSSING_NS);
    expect_status(STATE_ACCUMULATED, 1'b0, 1'b0, 1'b0, 1'b1, "waiting for seq_search_start");
    wait_phase(PHASE_SEARCH, 1000, "gaps");
    gaps_paused = 1'b0;
    step(random_between(200, 8000));
    pulse_search_start();
    wait_finished();
    check_winner(first);

    prepare(second);
    tap_scenario = second;
    wait_ns(CROSSING_NS);
    wait_ready(200, "before the BIST request");
    expected_scenario = second;
    start_against_bist(3);
    wait_ns(CROSSING_NS);
    expect_status(STATE_ACCUMULATE, 1'b0, 1'b1, 1'b0, 1'b1, "start three cycles after the BIST request dropped seq_ready");
    finish_acquisition(0);
    check_winner(second);
    step(8);
    if (seq_ready) fail("seq_ready high after the acquisition while the BIST waits");
    wait_bist_done(50000, "BIST after an acquisition");
    expect_read(BIST_FAIL, 8'h00, 8'h3F, "BIST after an acquisition");
    gaps_on = 1'b0;
    wait_ready(200, "after the BIST");
  endtask

  // CORE RESET RUN
  task automatic test_core_reset();
    int stop;
    int fall;
    int rise;
    int cut = scenario("hyp_1");
    int after = scenario("hyp_6");
    int searched = scenario("hyp_0");
    prepare(cut);
    tap_scenario = cut;
    tap_density = 70;
    wait_ns(CROSSING_NS);

    begin_acquisition(cut);
    stop = 37 * ROWS + random_below(ROWS);
    while (taps_counted < stop || phase != PHASE_ACCUMULATE) step(1);
    tap_density = 0;
    tap_scenario = after;
    step(random_between(2, 20));
    ring_in_background(RING_SETTINGS, 8'h00, 8'h00);
    core_reset(RESET_CYCLES, 1'b0);
    while (ring_agent_busy) step(1);
    if (phase != PHASE_IDLE) fail("the bench lost the core reset");
    tap_density = 100;
    expect_settings("after the core reset");
    wait_ns(CROSSING_NS);
    expect_status(STATE_IDLE, 1'b1, 1'b0, 1'b0, 1'b1, "after a core reset in accumulation");
    prepare(after);
    wait_ns(CROSSING_NS);
    acquire(after);
    check_winner(after);

    prepare(searched);
    tap_scenario = searched;
    wait_ns(CROSSING_NS);
    begin_acquisition(searched);
    wait_phase(PHASE_ACCUMULATED, 4 * ACCUMULATE_TAPS, "core reset in search");
    pulse_search_start();
    stop = random_between(20, 100);
    while (batch < stop) step(1);
    step(random_between(1, 120));
    #(period_ns * random_below(1000) / 1000.0);
    core_reset(RESET_CYCLES, 1'b1);
    step(4 * ROWS);
    expect_status(STATE_IDLE, 1'b1, 1'b0, 1'b0, 1'b1, "after a core reset in the search");
    acquire(searched);
    check_winner(searched);

    tap_density = 0;
    for (int delay = 0; delay < 64; delay++) begin
      ring_in_background(RING_WRITE, CTRL, {7'd0, delay[0]});
      @(ring_last_byte);
      step(delay);
      core_reset(RESET_CYCLES, 1'b1);
      while (ring_agent_busy) step(1);
      wait_ns(2 * CROSSING_NS);
      if (seq_ready !== delay[0]) fail($sformatf("seq_ready %b after a core reset %0d cycles into a CTRL write of %0d", seq_ready, delay, delay[0]));
      expect_status(STATE_IDLE, delay[0], 1'b0, 1'b0, delay[0], $sformatf("core reset %0d cycles into a CTRL write", delay));
    end

    // core reset in a running BIST, then a whole BIST
    wait_ready(400, "before the BIST");
    request_bist_watch(fall);
    step(random_between(250, 600));
    core_reset(RESET_CYCLES, 1'b1);
    wait_ns(CROSSING_NS);
    expect_status(STATE_IDLE, 1'b1, 1'b0, 1'b0, 1'b1, "core reset in a running BIST");
    expect_read(BIST_FAIL, 8'h00, 8'h3F, "core reset in a running BIST");
    request_bist_watch(fall);
    wait_ready_edge(1'b1, 100000, "at the end of the BIST after the core reset", rise);
    if (rise - fall < 7 * ROWS) fail($sformatf("BIST after a core reset took only %0d cycles", rise - fall));
    wait_bist_done(2000, "BIST after a core reset");
    expect_read(BIST_FAIL, 8'h00, 8'h3F, "BIST after a core reset");
  endtask

  // RING RESET RUN
  task automatic ring_reset_in_packet();
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_data = STATUS;
    #(RING_PERIOD_NS * random_below(48) / 100.0);
    ring_tail = 2;
    ring_reset(RING_RESET_CYCLES);
    ring_busy = 1'b0;
  endtask

  task automatic test_ring_reset();
    logic [7:0] status;
    int first = scenario("hyp_2");
    int second = scenario("hyp_7");
    prepare(first);
    tap_scenario = first;
    tap_density = 100;
    wait_ns(CROSSING_NS);

    begin_acquisition(first);
    finish_in_background(300);
    while (taps_counted < random_between(500, 6000)) step(1);
    expect_status(STATE_ACCUMULATE, 1'b0, 1'b0, 1'b0, 1'b1, "before the ring reset");
    ring_reset_in_packet();
    expect_read(ID, LANE_ID, 8'hFF, "first ring cycle after the ring reset");
    expect_settings("after the ring reset");
    wait_ns(CROSSING_NS);
    expect_status(STATE_ACCUMULATE, 1'b0, 1'b0, 1'b0, 1'b1, "after the ring reset in accumulation");

    // A snapshot taken before the ring reset must not show after it.
    while (taps_counted < ACCUMULATE_TAPS - 40) step(1);
    ring_reset(RING_RESET_CYCLES);
    ring_read(STATUS, status);
    if ((status & 8'h3F) != 8'h00 && (status & 8'h3F) != 8'h22) begin
      fail($sformatf("STATUS reads 0x%02h in the first cycle after a ring reset across the end of accumulation", status));
    end
    wait_phase(PHASE_SEARCH, 2 * ACCUMULATE_TAPS, "ring reset");
    step(random_between(10, 10000));
    ring_reset_in_packet();
    expect_read(CTRL, 8'h00, 8'h01, "first ring cycle after a ring reset in the search");
    wait_finished();
    check_winner(first);

    for (int waited = 0; waited < 300; waited++) begin
      if (seq_ready) fail("seq_ready high after the ring reset cleared the enable");
      step(1);
    end
    expect_status(STATE_IDLE, 1'b0, 1'b0, 1'b0, 1'b0, "idle after the ring reset");
    pulse_accum_start(1'b0);
    step(2 * ROWS);
    expect_status(STATE_IDLE, 1'b0, 1'b0, 1'b0, 1'b0, "start while disabled");

    tap_density = 0;
    for (int delay = 0; delay < 48; delay++) begin
      ring_in_background(RING_RAW_WRITE, CTRL, 8'h01);
      @(ring_last_byte);
      step(delay);
      ring_reset(RING_RESET_CYCLES);
      while (ring_agent_busy) step(1);
      wait_ns(2 * CROSSING_NS);
      if (seq_ready !== 1'b0) fail($sformatf("seq_ready high after a ring reset %0d cycles into a CTRL write", delay));
      expect_status(STATE_IDLE, 1'b0, 1'b0, 1'b0, 1'b0, $sformatf("ring reset %0d cycles into a CTRL write", delay));
      expect_settings($sformatf("ring reset %0d cycles into a CTRL write", delay));
    end

    // ring reset across a BIST request, then a request in the first cycle after it
    for (int delay = 0; delay < 120; delay += 4) begin
      realtime asked;
      ring_in_background(RING_RAW_WRITE, BIST_CMD, 8'h01);
      @(ring_last_byte);
      step(delay);
      ring_reset(RING_RESET_CYCLES);
      ring_write(BIST_CMD, 8'h01);
      asked = $realtime;
      while (ring_agent_busy) step(1);
      wait_ns(CROSSING_NS);
      wait_bist_done(4000, $sformatf("BIST requested after a ring reset %0d cycles into a request", delay));
      if ($realtime - asked < 7 * ROWS * period_ns) begin
        fail($sformatf("a BIST request after a ring reset %0d cycles into another was lost", delay));
      end
      expect_read(BIST_FAIL, 8'h00, 8'h3F, "BIST after a ring reset");
    end

    tap_density = 100;
    tap_scenario = second;
    prepare(second);
    wait_ns(CROSSING_NS);
    acquire(second);
    check_winner(second);
  endtask

  // A write whose outputs are not judged, because a reset may cut it.
  task automatic ring_raw_write(logic [7:0] address, logic [7:0] data);
    logic [7:0] header_out;
    logic [7:0] address_out;
    logic [7:0] data_out;
    ring_packet(8'h80, address, data, header_out, address_out, data_out);
  endtask

  // RANDOM STATE
  // BIST requests stop well before the resets, because a request still crossing may act after them.
  bit activity_on = 1'b0;
  bit bist_allowed = 1'b0;
  int activity_threads = 0;

  initial forever begin
    wait (activity_on);
    core_activity();
  end

  initial forever begin
    wait (activity_on);
    ring_activity();
  end

  task automatic core_activity();
    expect_accept = 1'b0;
    while (activity_on) begin
      tap_density = random_below(4) == 0 ? 0 : 100;
      seq_accum_start = random_below(200) == 0;
      seq_search_start = random_below(300) == 0;
      step(1);
    end
    seq_accum_start = 1'b0;
    seq_search_start = 1'b0;
    activity_threads++;
  endtask

  task automatic ring_activity();
    logic [7:0] header_out;
    logic [7:0] address_out;
    logic [7:0] data_out;
    ring_monitor_on = 1'b0;
    while (activity_on) begin
      case (random_below(6))
        0: ring_packet(8'h80, bist_allowed ? BIST_CMD : STATUS, 8'h01, header_out, address_out, data_out);
        1: ring_packet(8'h80, CTRL, 8'h01, header_out, address_out, data_out);
        2: ring_packet(8'h80, STAGGER_LO, random_word(), header_out, address_out, data_out);
        3: ring_packet(8'h80, STAGGER_HI, random_word(), header_out, address_out, data_out);
        default: ring_packet(8'h00, random_below(9), 8'h00, header_out, address_out, data_out);
      endcase
    end
    activity_threads++;
  endtask

  task automatic random_state_and_resets();
    monitor_on = 1'b0;
    activity_on = 1'b1;
    bist_allowed = 1'b1;
    activity_threads = 0;
    step(random_between(2000, 12000));
    bist_allowed = 1'b0;
    step(400);
    activity_on = 1'b0;
    reset_both();
    while (activity_threads < 2) step(1);
    tap_density = 0;
    wait_ns(CROSSING_NS);
    expect_reset_values("both resets from a random state");
  endtask

  task automatic test_resets();
    int last = scenario("hyp_4");
    tap_scenario = last;
    repeat (3) random_state_and_resets();

    for (int delay = 0; delay < 48; delay++) begin
      write_settings(1'b1, 9'h1FF);
      wait_ns(CROSSING_NS);
      ring_in_background(RING_RAW_WRITE, STAGGER_LO, 8'h5A);
      @(ring_last_byte);
      step(delay);
      reset_both();
      while (ring_agent_busy) step(1);
      wait_ns(CROSSING_NS);
      expect_reset_values($sformatf("both resets %0d cycles into a ring write", delay));
    end

    prepare(last);
    tap_density = 100;
    wait_ns(CROSSING_NS);
    acquire(last);
    check_winner(last);
  endtask

  // RING ACCESS
  task automatic expect_packet(logic [7:0] header, logic [7:0] address, logic [7:0] data,
                               logic [7:0] header_expected, logic [7:0] data_expected, string what);
    logic [7:0] header_out;
    logic [7:0] address_out;
    logic [7:0] data_out;
    ring_packet(header, address, data, header_out, address_out, data_out);
    if (header_out !== header_expected || address_out !== address || data_out !== data_expected) begin
      fail($sformatf("%s: packet 0x%02h 0x%02h 0x%02h left as 0x%02h 0x%02h 0x%02h, expected 0x%02h 0x%02h 0x%02h",
                     what, header, address, data, header_out, address_out, data_out, header_expected, address, data_expected));
    end
  endtask

  task automatic test_ring();
    logic [7:0] value;
    logic [7:0] other;
    logic [7:0] data;
    logic [7:0] header;

    // every register
    repeat (6) begin
      ring_write(CTRL, random_word());
      ring_write(STAGGER_LO, random_word());
      ring_write(STAGGER_HI, random_word());
      expect_settings("read back");
    end
    write_settings(1'b0, 0);
    ring_write(BIST_CMD, 8'hFE);
    expect_read(BIST_CMD, 8'h00, 8'hFF, "BIST_CMD");
    foreach (value[bit_index]) ring_write(STATUS + random_below(5), random_word());
    wait_ns(CROSSING_NS);
    expect_reset_values("after writes to read-only registers and BIST_CMD bit 0 low");

    // hop counts
    ring_write(CTRL, 8'h01);
    for (int hop = 1; hop < 16; hop++) begin
      data = random_word();
      expect_packet(8'h00 | hop, CTRL, data, 8'h00 | (hop - 1), data, $sformatf("read with hop count %0d", hop));
      expect_packet(8'h80 | hop, CTRL, 8'h00, 8'h80 | (hop - 1), 8'h00, $sformatf("write with hop count %0d", hop));
      expect_packet(8'h80 | hop, STAGGER_LO, data, 8'h80 | (hop - 1), data, $sformatf("write with hop count %0d", hop));
    end
    expect_settings("after packets for other nodes");

    // served packets pass unchanged
    for (int hop = 0; hop < 16; hop += 5) begin
      data = random_word();
      expect_packet(8'h40 | hop, ID, data, 8'h40 | hop, data, "served read");
      expect_packet(8'hC0 | hop, CTRL, 8'h00, 8'hC0 | hop, 8'h00, "served write");
      expect_packet(8'hC0 | hop, STAGGER_HI, 8'h01, 8'hC0 | hop, 8'h01, "served write");
    end
    expect_settings("after served packets");

    // broadcast
    for (int hop = 0; hop < 16; hop += 3) begin
      header = 8'h20 | hop;
      expect_packet(header, ID, random_word(), header, LANE_ID, "broadcast read");
      data = random_word();
      expect_packet(8'h80 | header, STAGGER_LO, data, 8'h80 | header, data, "broadcast write");
      ring_stagger[7:0] = data;
      expect_packet(8'h80 | header, STAGGER_HI, data, 8'h80 | header, data, "broadcast write");
      ring_stagger[8] = data[0];
      expect_read(STAGGER_LO, ring_stagger[7:0], 8'hFF, "after a broadcast write");
      ring_read(STAGGER_HI, value);
      expect_packet(header, STAGGER_HI, random_word(), header, value, "broadcast read");
      if (value[0] !== ring_stagger[8]) fail("broadcast write of STAGGER_HI");
    end

    // unmapped addresses
    for (int address = ID + 1; address < 256; address++) begin
      if (address % 16 == 9) ring_write(address, random_word());
      expect_read(address, 8'h00, 8'hFF, "unmapped address");
    end
    expect_settings("after writes to unmapped addresses");
    expect_read(ID, LANE_ID, 8'hFF, "after writes to unmapped addresses");

    // shift fill and the LFSR
    wait_ns(CROSSING_NS);
    expect_lfsr(LFSR_SEED, "before the shift fill");
    shift_fill(random_between(300, 1200));
    ring_read(LFSR_LO, value);
    ring_read(LFSR_HI, other);
    wait_ns(2 * CROSSING_NS);
    expect_lfsr({other, value}, "LFSR must hold while scan_fill is low");

    // the core state after shifting is chain data in the netlist, so it is judged from the reset on
    // Shifting leaves chain data in the result registers, so the port
    // monitor starts once the core reset has acted.
    core_reset(RESET_CYCLES, 1'b1);
    monitor_on = 1'b1;
    wait_ns(CROSSING_NS);
    expect_lfsr(LFSR_SEED, "LFSR after the core reset");
  endtask

  // BIST
  // The request is written in the background, so the fall of seq_ready is seen in its cycle.
  task automatic request_bist_watch(output int fall);
    ring_in_background(RING_WRITE, BIST_CMD, 8'h01);
    wait_ready_edge(1'b0, 400, "after a BIST request", fall);
    while (ring_agent_busy) step(1);
  endtask

  // A seq_accum_start that reaches the lane the given number of cycles after seq_ready fell.
  task automatic start_against_bist(int delay);
    int edge_at;
    ring_in_background(RING_WRITE, BIST_CMD, 8'h01);
    wait_ready_edge(1'b0, 400, "after a BIST request", edge_at);
    step(delay - 1);
    pulse_accum_start(1'b1);
    while (ring_agent_busy) step(1);
  endtask

  task automatic wait_ready_edge(bit level, int limit, string what, output int edge_at);
    for (int waited = 0; seq_ready != level; waited++) begin
      if (waited == limit) fail({"seq_ready does not change ", what});
      step(1);
    end
    edge_at = edge_count;
  endtask

  task automatic test_bist();
    int fall;
    int rise;
    int single;
    int twice;
    int flat = scenario("flat");
    int full = scenario("full_scale");

    prepare(flat);
    tap_scenario = flat;
    tap_density = 100;
    wait_ns(CROSSING_NS);
    wait_ready(200, "before the BIST");

    // one BIST
    request_bist_watch(fall);
    wait_ready_edge(1'b1, 100000, "at the end of the BIST", rise);
    single = rise - fall;
    if (single < 7 * ROWS) fail($sformatf("BIST of %0d cycles cannot visit 128 rows in each of its seven elements", single));
    wait_bist_done(2000, "single BIST");
    expect_read(BIST_FAIL, 8'h00, 8'h3F, "single BIST");
    expect_status(STATE_IDLE, 1'b1, 1'b0, 1'b1, 1'b1, "after the BIST");

    // a second request while one runs
    request_bist_watch(fall);
    step(single / 3);
    request_bist();
    wait_ready_edge(1'b1, 100000, "at the end of two BISTs", rise);
    twice = rise - fall;
    if (twice < 2 * single - 16) fail($sformatf("a request during a BIST of %0d cycles kept seq_ready low for only %0d", single, twice));
    wait_bist_done(2000, "second BIST");
    expect_read(BIST_FAIL, 8'h00, 8'h3F, "second BIST");

    // a start in flight when seq_ready falls
    expected_scenario = flat;
    start_against_bist(1);
    wait_ns(CROSSING_NS);
    expect_status(STATE_ACCUMULATE, 1'b0, 1'b1, 1'b1, 1'b1, "start one cycle after the BIST request dropped seq_ready");
    finish_acquisition(0);
    step(8);
    if (seq_ready) fail("seq_ready high after the acquisition while the BIST waits");
    wait_bist_done(50000, "BIST after an acquisition");
    expect_read(BIST_FAIL, 8'h00, 8'h3F, "BIST after an acquisition");

    // two requests during an acquisition merge
    prepare(full);
    tap_scenario = full;
    wait_ns(CROSSING_NS);
    begin_acquisition(full);
    wait_phase(PHASE_ACCUMULATE, 2 * ROWS, "BIST during acquisition");
    step(random_between(10, 4000));
    request_bist();
    wait_ns(CROSSING_NS);
    expect_status(STATE_ACCUMULATE, 1'b0, 1'b1, 1'b1, 1'b1, "BIST requested in accumulation");
    step(random_between(10, 2000));
    request_bist();
    finish_acquisition(0);
    check_winner(full);
    wait_ready_edge(1'b1, 100000, "after the BIST that followed the acquisition", rise);
    if (rise - result_edge > single + single / 2) fail("two requests made during an acquisition gave more than one BIST");
    wait_bist_done(50000, "BIST requested in accumulation");
    expect_read(BIST_FAIL, 8'h00, 8'h3F, "BIST requested in accumulation");

    // a start four edges after seq_ready fell is ignored
    wait_ready(200, "after the BIST");
    request_bist_watch(fall);
    step(3);
    pulse_accum_start(1'b0);
    wait_bist_done(50000, "BIST with a start sent while it runs");
    wait_ns(CROSSING_NS);
    expect_status(STATE_IDLE, 1'b1, 1'b0, 1'b1, 1'b1, "start four edges after seq_ready fell");
    $display("FIGURE bist_cycles %0d", single);
  endtask

  // The SRAM model holds one bit of row 5 at one in the copy named by its plusargs.
  task automatic test_bist_fault();
    int faulty;
    if (!$value$plusargs("fault_sram=%d", faulty)) fail("+fault_sram=N is missing");
    write_settings(1'b1, 0);
    wait_ns(CROSSING_NS);
    request_bist();
    wait_ns(CROSSING_NS);
    wait_bist_done(50000, "BIST with a stuck bit");
    expect_read(BIST_FAIL, 8'h01 << faulty, 8'h3F, $sformatf("BIST with a stuck bit in SRAM %0d", faulty));
    core_reset(RESET_CYCLES, 1'b1);
    wait_ns(CROSSING_NS);
    expect_status(STATE_IDLE, 1'b1, 1'b0, 1'b0, 1'b1, "core reset after a failed BIST");
    expect_read(BIST_FAIL, 8'h00, 8'h3F, "core reset after a failed BIST");
    request_bist();
    wait_ns(CROSSING_NS);
    wait_bist_done(50000, "second BIST with a stuck bit");
    expect_read(BIST_FAIL, 8'h01 << faulty, 8'h3F, $sformatf("second BIST with a stuck bit in SRAM %0d", faulty));
  endtask

  // SHIFT WORKLOAD
  // Full-rate shift with the LFSR filling every chain, then an acquisition from a core reset,
  // which must find its frame as if no shift had happened.
  localparam int SHIFT_FILL_CYCLES = 2000;

  task automatic test_shift_fill();
    int s = scenario("hyp_5");
    shift_fill(SHIFT_FILL_CYCLES);
    $display("FIGURE shift_start_ns %0d", longint'(fill_start_ns));
    $display("FIGURE shift_end_ns %0d", longint'(fill_end_ns));
    $display("FIGURE shift_fill_cycles %0d", SHIFT_FILL_CYCLES);

    // Shifting leaves chain data in the result registers, so the port
    // monitor starts once the core reset has acted.
    core_reset(RESET_CYCLES, 1'b1);
    monitor_on = 1'b1;
    wait_ns(CROSSING_NS);
    expect_lfsr(LFSR_SEED, "LFSR after the core reset");
    prepare(s);
    tap_scenario = s;
    tap_density = 100;
    wait_ns(CROSSING_NS);
    acquire(s);
    check_winner(s);
  endtask

  // START WINDOW
  // seq_ready falls at edge D when a disable, a BIST request, both, or a ring
  // reset reaches an idle lane. A start sampled at edges D to D + 3 must be
  // taken and its acquisition must run as enabled, and a later one ignored.
  // A ring write reaches the core four clk edges after the ring edge at which
  // the node's handshake copies it, and those copies come every third ring
  // edge, so the bench learns that phase once and then places each start on
  // its edge before seq_ready falls.
  localparam int CAUSE_DISABLE    = 0;
  localparam int CAUSE_BIST       = 1;
  localparam int CAUSE_BOTH       = 2;
  localparam int CAUSE_RING_RESET = 3;
  localparam int COPY_EDGES       = 4;               // clk edges from a handshake copy to seq_ready
  localparam int HELD_EDGES       = 4;               // clk edges from ring_rst_n falling to seq_ready
  localparam int COPY_PERIOD      = 3;               // ring edges between handshake copies
  localparam real EDGE_MARGIN_NS  = 0.002;           // a ring edge closer to a clk edge may share its time step

  int  ring_edges = 0;
  int  ring_edge_clk [$];                            // clk edges before each ring edge
  real ring_edge_gap [$];                            // ns from that ring edge to the nearest clk edge
  real clk_edge_ns = 0.0;
  int  copy_phase = -1;
  int  ready_fall_edge = -1;
  int  ready_rise_edge = -1;
  bit  ready_seen = 1'b0;
  bit  window_bist_done = 1'b0;

  always @(posedge clk) clk_edge_ns = $realtime;

  always @(posedge ring_clk) begin
    real since_clk;
    real until_clk;
    since_clk = $realtime - clk_edge_ns;
    until_clk = clk_edge_ns + period_ns - $realtime;
    ring_edges++;
    ring_edge_clk.push_back(edge_count);
    ring_edge_gap.push_back(since_clk < until_clk ? since_clk : until_clk);
  end

  always @(negedge clk) begin
    if (ready_seen && !seq_ready) ready_fall_edge = edge_count;
    if (!ready_seen && seq_ready) ready_rise_edge = edge_count;
    ready_seen = seq_ready;
  end

  function automatic string cause_name(int cause);
    case (cause)
      CAUSE_DISABLE: return "disable";
      CAUSE_BIST:    return "BIST request";
      CAUSE_BOTH:    return "BIST request and ring reset";
      default:       return "ring reset";
    endcase
  endfunction

  // The ring edge whose copy made seq_ready change at the given edge.
  function automatic int copying_edge(int changed);
    for (int r = ring_edges; r >= 1 && ring_edge_clk[r - 1] >= changed - COPY_EDGES - 1; r--) begin
      if (ring_edge_clk[r - 1] == changed - COPY_EDGES) return r;
    end
    return -1;
  endfunction

  // A disable and an enable written again show the phase. A change next to a
  // clk edge may have been taken one edge early or late, so it is tried again.
  task automatic learn_copy_phase();
    int fall_copy;
    int rise_copy;
    copy_phase = -1;
    for (int attempt = 0; attempt < 4 && copy_phase < 0; attempt++) begin
      wait_ready(400, "before the handshake phase is learned");
      ready_fall_edge = -1;
      ring_write(CTRL, 8'h00);
      wait_ready_edge(1'b0, 400, "after a disable", fall_copy);
      fall_copy = copying_edge(ready_fall_edge);
      ready_rise_edge = -1;
      ring_write(CTRL, 8'h01);
      wait_ready(400, "after the enable was written again");
      rise_copy = copying_edge(ready_rise_edge);
      if (fall_copy > 0 && rise_copy > 0 && (rise_copy - fall_copy) % COPY_PERIOD == 0 &&
          ring_edge_gap[fall_copy - 1] >= EDGE_MARGIN_NS && ring_edge_gap[rise_copy - 1] >= EDGE_MARGIN_NS) begin
        copy_phase = fall_copy % COPY_PERIOD;
      end
    end
    if (copy_phase < 0) begin
      fail($sformatf("bench: seq_ready changed at edges %0d and %0d, not %0d clk edges after ring edges a whole number of handshake rounds apart",
                     ready_fall_edge, ready_rise_edge, COPY_EDGES));
    end
  endtask

  // Sends a disable whose handshake copy is safe to predict, and returns the
  // clk edge at which seq_ready will fall. A copy next to a clk edge is undone
  // and the write sent again.
  task automatic disable_with_prediction(output int fall);
    int copy;
    fall = -1;
    for (int attempt = 0; attempt < 8 && fall < 0; attempt++) begin
      ring_in_background(RING_WRITE, CTRL, 8'h00);
      @(ring_last_byte);
      copy = ring_edges + 3;
      while (copy % COPY_PERIOD != copy_phase) copy++;
      wait (ring_edges >= copy);
      if (ring_edge_gap[copy - 1] >= EDGE_MARGIN_NS) begin
        fall = ring_edge_clk[copy - 1] + COPY_EDGES;
      end else begin
        while (ring_agent_busy) step(1);
        ring_write(CTRL, 8'h01);
        wait_ready(400, "after an attempt given up");
      end
    end
    if (fall < 0) fail("bench: every handshake copy fell next to a clk edge");
  endtask

  // A BIST request placed in the same way. With ring_reset_after, a ring reset
  // then clears the enable one edge after the request made seq_ready fall,
  // which the ring cannot do with two writes, since a packet takes four ring
  // edges and the handshake copies every third.
  task automatic bist_with_prediction(bit ring_reset_after, output int fall);
    int copy;
    fall = -1;
    for (int attempt = 0; attempt < 8 && fall < 0; attempt++) begin
      ring_in_background(RING_WRITE, BIST_CMD, 8'h01);
      @(ring_last_byte);
      copy = ring_edges + 3;
      while (copy % COPY_PERIOD != copy_phase) copy++;
      wait (ring_edges >= copy);
      if (ring_edge_gap[copy - 1] >= EDGE_MARGIN_NS) begin
        fall = ring_edge_clk[copy - 1] + COPY_EDGES;
        if (ring_reset_after) begin
          while (edge_count < fall - HELD_EDGES + 1) step(1);
          start_ring_reset(RING_RESET_CYCLES);
        end
      end else begin
        while (ring_agent_busy) step(1);
        wait_ns(CROSSING_NS);
        wait_bist_done(50000, "BIST of an attempt given up");
        wait_ready(400, "after an attempt given up");
      end
    end
    if (fall < 0) fail("bench: every handshake copy fell next to a clk edge");
  endtask

  task automatic start_window_trial(int cause, int offset, int s);
    string what = $sformatf("start sampled %0d edges after a %s dropped seq_ready", offset, cause_name(cause));
    bit    taken = offset <= 3;
    bit    bist = cause == CAUSE_BIST || cause == CAUSE_BOTH;
    bit    enabled_after = cause == CAUSE_BIST;
    int    fall;
    logic [7:0] status;

    wait_ready(400, {"before a ", what});
    ready_fall_edge = -1;
    case (cause)
      CAUSE_DISABLE: disable_with_prediction(fall);
      CAUSE_BIST:    bist_with_prediction(1'b0, fall);
      CAUSE_BOTH:    bist_with_prediction(1'b1, fall);
      default: begin
        step(1);
        fall = edge_count + HELD_EDGES;
        start_ring_reset(RING_RESET_CYCLES);
      end
    endcase

    // the start, sampled at edge fall + offset
    expected_scenario = s;
    while (edge_count < fall + offset - 1) step(1);
    pulse_accum_start(taken);
    if (ready_fall_edge != fall) fail($sformatf("bench: %s: seq_ready fell at edge %0d, predicted %0d", what, ready_fall_edge, fall));
    while (ring_agent_busy || ring_reset_busy) step(1);

    // taken: the acquisition runs enabled, then the disable and the BIST act
    if (taken) begin
      wait_ns(CROSSING_NS);
      ring_read(STATUS, status);
      if (status[1:0] != STATE_ACCUMULATE || status[5] != 1'b1 || status[3] != bist) begin
        fail($sformatf("%s: STATUS 0x%02h, expected the acquisition running enabled, BIST pending %0b", what, status, bist));
      end
      finish_acquisition(0);
      check_winner(s);
      step(8);
      if (seq_ready !== enabled_after && !bist) fail($sformatf("%s: seq_ready %b once idle", what, seq_ready));
      if (bist) begin
        if (seq_ready) fail($sformatf("%s: seq_ready high after the acquisition while the BIST waits", what));
        wait_bist_done(50000, what);
        expect_read(BIST_FAIL, 8'h00, 8'h3F, what);
      end
      wait_ns(CROSSING_NS);
      window_bist_done |= bist;
      expect_status(STATE_IDLE, enabled_after, 1'b0, window_bist_done, enabled_after, {what, ", once idle after its acquisition"});
    end else begin
      step(ROWS);
      wait_ns(CROSSING_NS);
      if (bist) begin
        ring_read(STATUS, status);
        if (status[1:0] != STATE_IDLE || status[2] || !status[3]) fail($sformatf("%s: STATUS 0x%02h, expected the BIST to run from idle", what, status));
        wait_bist_done(50000, what);
      end
      window_bist_done |= bist;
      expect_status(STATE_IDLE, enabled_after, 1'b0, window_bist_done, enabled_after, {what, ", ignored"});
    end

    if (!enabled_after) ring_write(CTRL, 8'h01);
    if (cause == CAUSE_RING_RESET || cause == CAUSE_BOTH) learn_copy_phase();
  endtask

  task automatic test_start_window();
    int s = scenario("offset_0");
    prepare(s);
    tap_scenario = s;
    tap_density = 100;
    wait_ns(CROSSING_NS);
    wait_ready(200, "before the start window");
    learn_copy_phase();
    for (int cause = CAUSE_DISABLE; cause <= CAUSE_RING_RESET; cause++) begin
      for (int offset = 0; offset <= 5; offset++) start_window_trial(cause, offset, s);
    end
  endtask

  // WATCHDOG
  int budget_us = 0;

  initial begin
    wait (budget_us > 0);
    // Budgets are set at the 889 ps period and scale with the period given.
    #(budget_us * 1000.0 * period_ns / 0.889);
    fail($sformatf("watchdog: the run did not end within %0d us", budget_us));
  end

  // MAIN

  initial begin
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    build_schedule();
    load_scenarios();
    step(1);
    monitor_on = 1'b1;
    start_ring_reset(RING_RESET_CYCLES);
    core_reset(RESET_CYCLES, 1'b1);
    while (ring_reset_busy) step(1);
    wait_ns(CROSSING_NS);
    expect_reset_values("after the first resets");

    case (test_name)
      "workload":   budget_us = 120;
      "hypotheses": budget_us = 260;
      "gaps":       budget_us = 150;
      "core_reset": budget_us = 150;
      "ring_reset": budget_us = 200;
      "resets":     budget_us = 120;
      "ring":       budget_us = 60;
      "bist":       budget_us = 150;
      "bist_fault": budget_us = 40;
      "shift_fill": budget_us = 80;
      "start_window": budget_us = 700;
      default:      fail({"unknown test ", test_name});
    endcase

    case (test_name)
      "workload":   test_workload();
      "hypotheses": test_hypotheses();
      "gaps":       test_gaps();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "resets":     test_resets();
      "ring":       test_ring();
      "bist":       test_bist();
      "bist_fault": test_bist_fault();
      "shift_fill": test_shift_fill();
      "start_window": test_start_window();
      default: ;
    endcase

    step(ROWS);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end
endmodule
