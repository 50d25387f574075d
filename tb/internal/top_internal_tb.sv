module top_internal_tb;
  import top_bench_pkg::*;

  localparam int PAUSE_CYCLES = 8;
  localparam int RESULT_BITS  = willow_pkg::SCORE_W * willow_pkg::OFFSET_LANES;
  localparam int HYP_BITS     = willow_pkg::HYP_W * willow_pkg::OFFSET_LANES;
  localparam int LEVELS       = $clog2(willow_pkg::OFFSET_LANES) + 1;   // select input stage and compare tree levels

  // The whole top bench runs unchanged inside this harness, which reads the
  // design's internal nets. Sign-off's bench may not reach inside the design,
  // so these checks live here and not in the bench.
  willow_top_tb bench ();

  logic clk;
  logic test_mode;
  logic core_reset;

  assign clk        = bench.clk;
  assign test_mode  = bench.test_mode;
  assign core_reset = bench.dut.core_reset;

  // SUMMARY
  // cycles: edges at which a check was armed; events: edges at which it had
  // something to judge.
  int sum_gate_cycles = 0;
  int sum_gate_events = 0;
  int pause_cycles [2];
  int pause_events [2];
  int fill_mode_cycles = 0;
  int fill_mode_events = 0;
  int lane_cycles = 0;
  int lane_events = 0;
  int choice_cycles = 0;
  int choice_events = 0;

  final begin
    $display("CHECK sum_gate cycles %0d events %0d", sum_gate_cycles, sum_gate_events);
    $display("CHECK scan_en_pause cycles %0d events %0d", pause_cycles[0], pause_events[0]);
    $display("CHECK scan_fill_pause cycles %0d events %0d", pause_cycles[1], pause_events[1]);
    $display("CHECK scan_fill_mode cycles %0d events %0d", fill_mode_cycles, fill_mode_events);
    $display("CHECK lane_results cycles %0d events %0d", lane_cycles, lane_events);
    $display("CHECK select_choice cycles %0d events %0d", choice_cycles, choice_events);
  end

  // EDGES AND MODES
  // A check starts once the core reset has acted at an edge. The function
  // checks stop in test mode, after which the chains may leave any state,
  // and start again after the next core reset.
  int edge_count = 0;
  int reset_samples = 0;
  bit started = 1'b0;
  bit function_mode = 1'b0;

  always @(negedge clk) begin
    edge_count++;
    reset_samples = core_reset === 1'b1 ? reset_samples + 1 : 0;
    if (reset_samples >= 2) started = 1'b1;
    if (test_mode !== 1'b0) function_mode = 1'b0;
    else if (reset_samples >= 2) function_mode = 1'b1;
  end

  // SUM GATE
  // Every edge that the sum pipeline uses must pass its gate: a batch
  // entering, a valid stage of the lane sum or of the compare tree, and the
  // decision, which clears itself at the next edge.
  logic              sum_gate_enable;
  logic              batch_valid;
  logic [3:0]        sum_stages;
  logic [LEVELS-1:0] select_levels;
  logic              decision_valid;

  assign sum_gate_enable = bench.dut.u_sum_gate.enable;
  assign batch_valid     = bench.dut.batch_valid;
  assign sum_stages      = bench.dut.u_lane_sum.stage_valid;
  assign select_levels   = bench.dut.u_best_select.level_valid;
  assign decision_valid  = bench.dut.decision_valid;

  always @(posedge clk) begin
    bit used;
    if (function_mode && !failed) begin
      used = batch_valid === 1'b1 || sum_stages !== '0 || select_levels !== '0 || decision_valid === 1'b1;
      sum_gate_cycles++;
      if (used) sum_gate_events++;
      if (used && sum_gate_enable !== 1'b1) begin
        fail($sformatf("internal: sum gate ENA is %b after edge %0d with batch_valid %b, lane_sum stages %b, best_select levels %b, decision_valid %b",
                       sum_gate_enable, edge_count, batch_valid, sum_stages, select_levels, decision_valid));
      end
    end
  end

  // CLOCK CONTROL
  // A change of the registered scan_en or scan_fill must be followed by 8
  // cycles with all nine gate enables low. The constraints give the paths
  // from both registers to the lanes 8 core cycles on that ground.
  logic           scan_en_q;
  logic           scan_fill_q;
  logic [LANES:0] gate_open;
  logic           control_reset;

  assign scan_en_q     = bench.dut.u_clock_control.scan_en_q;
  assign scan_fill_q   = bench.dut.u_clock_control.scan_fill_q;
  assign gate_open     = bench.dut.u_clock_control.gate_open;
  assign control_reset = bench.dut.u_clock_control.reset;

  // Values seen at the edge before, with the reset and test_mode that acted
  // at that edge.
  logic seen_registers [2];
  bit   seen_reset = 1'b1;
  bit   seen_test_mode = 1'b0;
  int   closed_left [2] = '{0, 0};
  int   closed_since [2];

  always @(posedge clk) begin
    logic  now_registers [2];
    string names [2];
    names[0] = "scan_en";
    names[1] = "scan_fill";
    now_registers[0] = scan_en_q;
    now_registers[1] = scan_fill_q;

    // the registered scan_fill follows the port only in test mode
    if (started && !seen_reset) begin
      fill_mode_cycles++;
      if (!seen_test_mode) begin
        fill_mode_events++;
        if (now_registers[1] !== seen_registers[1]) begin
          fail($sformatf("internal: the registered scan_fill changed to %b at edge %0d with test_mode low",
                         now_registers[1], edge_count));
        end
      end
    end

    for (int register = 0; register < 2; register++) begin
      if (!started || seen_reset) begin
        closed_left[register] = 0;
      end else begin
        pause_cycles[register]++;
        if (now_registers[register] !== seen_registers[register]) begin
          closed_left[register] = PAUSE_CYCLES;
          closed_since[register] = edge_count;
          pause_events[register]++;
        end
        if (closed_left[register] > 0) begin
          if (gate_open !== '0) begin
            fail($sformatf("internal: gate enables %b %0d cycles after the registered %s changed at edge %0d",
                           gate_open, PAUSE_CYCLES - closed_left[register], names[register], closed_since[register]));
          end
          closed_left[register]--;
        end
      end
    end

    seen_registers = now_registers;
    seen_reset     = control_reset !== 1'b0;
    seen_test_mode = test_mode === 1'b1;
  end

  // LANE RESULTS
  // At each lane's result port res_valid is a one-cycle pulse that all lanes
  // give in the same cycle, and res_score and res_hyp hold from one pulse to
  // the next. The top reads lane 0's res_valid alone and the scores only in
  // the pulse cycle, so none of this reaches the top's ports.
  logic [LANES-1:0]             lane_valid;
  logic [RESULT_BITS-1:0]       lane_score [LANES];
  logic [HYP_BITS-1:0]          lane_hyp   [LANES];

  assign lane_valid = {bench.dut.u_lane7.res_valid, bench.dut.u_lane6.res_valid, bench.dut.u_lane5.res_valid, bench.dut.u_lane4.res_valid,
                       bench.dut.u_lane3.res_valid, bench.dut.u_lane2.res_valid, bench.dut.u_lane1.res_valid, bench.dut.u_lane0.res_valid};
  assign lane_score[0] = bench.dut.u_lane0.res_score;
  assign lane_score[1] = bench.dut.u_lane1.res_score;
  assign lane_score[2] = bench.dut.u_lane2.res_score;
  assign lane_score[3] = bench.dut.u_lane3.res_score;
  assign lane_score[4] = bench.dut.u_lane4.res_score;
  assign lane_score[5] = bench.dut.u_lane5.res_score;
  assign lane_score[6] = bench.dut.u_lane6.res_score;
  assign lane_score[7] = bench.dut.u_lane7.res_score;
  assign lane_hyp[0]   = bench.dut.u_lane0.res_hyp;
  assign lane_hyp[1]   = bench.dut.u_lane1.res_hyp;
  assign lane_hyp[2]   = bench.dut.u_lane2.res_hyp;
  assign lane_hyp[3]   = bench.dut.u_lane3.res_hyp;
  assign lane_hyp[4]   = bench.dut.u_lane4.res_hyp;
  assign lane_hyp[5]   = bench.dut.u_lane5.res_hyp;
  assign lane_hyp[6]   = bench.dut.u_lane6.res_hyp;
  assign lane_hyp[7]   = bench.dut.u_lane7.res_hyp;

  // Holding starts at a pulse seen in function mode and ends with a core
  // reset or test mode.
  bit                     holding [LANES];
  logic [RESULT_BITS-1:0] held_score [LANES];
  logic [HYP_BITS-1:0]    held_hyp   [LANES];
  bit                     valid_before = 1'b0;

  initial for (int lane = 0; lane < LANES; lane++) holding[lane] = 1'b0;

  always @(posedge clk) begin
    if (!function_mode || core_reset !== 1'b0 || failed) begin
      for (int lane = 0; lane < LANES; lane++) holding[lane] = 1'b0;
      valid_before = 1'b0;
    end else begin
      lane_cycles++;
      if (lane_valid !== '0 && lane_valid !== '1) begin
        fail($sformatf("internal: lanes disagree on res_valid after edge %0d: %b", edge_count, lane_valid));
      end
      if (lane_valid === '1 && valid_before) begin
        fail($sformatf("internal: res_valid high after edge %0d and the edge before", edge_count));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] === 1'b1) begin
          holding[lane]    = 1'b1;
          held_score[lane] = lane_score[lane];
          held_hyp[lane]   = lane_hyp[lane];
        end else if (holding[lane] && (lane_score[lane] !== held_score[lane] || lane_hyp[lane] !== held_hyp[lane])) begin
          fail($sformatf("internal: lane %0d res_score or res_hyp changed between res_valid pulses, after edge %0d",
                         lane, edge_count));
        end
      end
      if (lane_valid === '1) lane_events++;
      valid_before = lane_valid === '1;
    end
  end

  // SELECT CHOICE
  // An inner node of the compare tree chooses its child one level early.
  // After every edge its held choice must equal the strict compare of the
  // children's scores written at that edge, which the node takes at the next.
  localparam int INNER_NODES = willow_pkg::OFFSET_LANES / 2;

  always @(negedge clk) begin
    logic [31:0] left_score;    // wider than any total
    logic [31:0] right_score;
    logic        choice;
    if (function_mode && core_reset === 1'b0 && !failed) begin
      choice_cycles++;
      if (bench.dut.u_best_select.level_valid[1] === 1'b1) begin
        choice_events++;
        for (int node = 1; node < INNER_NODES; node++) begin
          left_score  = bench.dut.u_best_select.node_score[2 * node];
          right_score = bench.dut.u_best_select.node_score[2 * node + 1];
          choice      = bench.dut.u_best_select.right_first[node];
          if (choice !== (right_score > left_score)) begin
            fail($sformatf("internal: compare node %0d holds choice %b after edge %0d with scores %0d (left) and %0d (right)",
                           node, choice, edge_count, left_score, right_score));
          end
        end
      end
    end
  end

endmodule
