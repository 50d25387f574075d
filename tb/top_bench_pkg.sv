package top_bench_pkg;

  // SIZES
  localparam int LANES            = 8;
  localparam int ROWS             = 128;     // taps in one frame
  localparam int POSITIONS        = 512;
  localparam int ACCUMULATE_TAPS  = 64 * ROWS;
  localparam int SCENARIOS        = 13;

  // RATES
  localparam int ACQUISITION_PURE = 24576;   // 8,192 accumulate + 16,384 search
  localparam int ACQUISITION_GOAL = 24640;

  // RESETS
  localparam int RESET_CYCLES      = 16;     // rst_n minimum, clk cycles
  localparam int RING_RESET_CYCLES = 8;      // ring_rst_n minimum, ring_clk cycles
  localparam int IGNORED_EDGES     = 2;      // synchronizer edges after rst_n rises
  localparam int RESET_ACT_EDGES   = 4;      // edges sampling a reset low before its outputs must be quiet

  // NODES AND REGISTERS
  localparam int TOP_NODE = 0;

  localparam logic [7:0] CTRL       = 8'h00;
  localparam logic [7:0] STAGGER_LO = 8'h01;
  localparam logic [7:0] STAGGER_HI = 8'h02;
  localparam logic [7:0] BIST_CMD   = 8'h03;
  localparam logic [7:0] STATUS     = 8'h04;
  localparam logic [7:0] BIST_FAIL  = 8'h05;
  localparam logic [7:0] LFSR_LO    = 8'h06;
  localparam logic [7:0] LFSR_HI    = 8'h07;
  localparam logic [7:0] ID         = 8'h08;

  localparam logic [7:0] LANE_ID = 8'h4C;
  localparam logic [7:0] TOP_ID  = 8'h54;

  // lane STATUS
  localparam int LANE_IDLE        = 0;
  localparam int LANE_ACCUMULATE  = 1;       // armed or accumulate
  localparam int LANE_ACCUMULATED = 2;
  localparam int LANE_SEARCH      = 3;

  // top STATUS
  localparam int TOP_IDLE       = 0;
  localparam int TOP_ACCUMULATE = 1;
  localparam int TOP_SEARCH     = 2;
  localparam int TOP_WAITING    = 3;

  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  // FAILURE
  // $finish ends the run only at the end of the time step, so the caller
  // keeps going until then and must not print a pass.
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("[%0t ps] %s", $time, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // SCAN LFSR
  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  function automatic logic [15:0] lfsr_after(int steps);
    logic [15:0] state = LFSR_SEED;
    for (int n = 0; n < steps; n++) state = lfsr_step(state);
    return state;
  endfunction

  // Steps from the seed to a state, or -1 within the limit, to say how far a read is off.
  function automatic int lfsr_distance(logic [15:0] state, int limit);
    logic [15:0] walk = LFSR_SEED;
    for (int n = 0; n <= limit; n++) begin
      if (walk == state) return n;
      walk = lfsr_step(walk);
    end
    return -1;
  endfunction

  // RANDOM
  // Own generator, so that a run repeats whatever seed the simulator is given.
  function automatic int unsigned next_random(ref int unsigned state);
    state = state * 32'd1664525 + 32'd1013904223;
    return state ^ (state >> 16);
  endfunction

endpackage
