  // CHAIN MODEL
  // One entry per chain flop, in chain order, holding the value that the flop stores (the
  // complement of its QN). The traced netlist gives the order and the inversions between flops.
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  logic        stored  [FLOP_COUNT];
  bit          known   [FLOP_COUNT];    // set once the value has come from a head or a capture
  logic        flop_d  [FLOP_COUNT];
  logic        flop_qn [FLOP_COUNT];
  logic [15:0] lfsr    [LEVELS];
  int          compared [CHAIN_COUNT];
  int          errors = 0;
  int          reported = 0;
  int          states_checked = 0;
  int          captured_changes = 0;
  int          compared_total = 0;
  int unsigned seed = 1;

  function automatic int unsigned random_word();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  // A run stops early once the errors can only repeat themselves.
  localparam int ERROR_LIMIT = 200;

  function automatic void error(string message);
    errors++;
    if (reported < 40) $display("netsim: error %s", message);
    reported++;
    if (errors == ERROR_LIMIT) begin
      report_end("stopped=1");
      $finish;
    end
  endfunction

  function automatic int chain_of(int flop);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (flop >= chain_first[chain] && flop < chain_first[chain] + chain_length[chain]) return chain;
    end
    return -1;
  endfunction

  function automatic logic tail_of(int chain);
    return ~stored[chain_first[chain] + chain_length[chain] - 1] ^ chain_out_parity[chain];
  endfunction

  function automatic bit tail_known(int chain);
    return known[chain_first[chain] + chain_length[chain] - 1];
  endfunction

  task automatic reset_model();
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      stored[flop] = 1'bx;
      known[flop] = 1'b0;
    end
    for (int level = 0; level < LEVELS; level++) lfsr[level] = LFSR_SEED;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) compared[chain] = 0;
  endtask

  // One edge of a level clock. The heads take the LFSR state before it steps.
  task automatic clock_level(int level, bit capture, logic [PORTS-1:0] inputs, logic fill);
    int first;
    int last;
    logic head;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_level[chain] != level) continue;
      first = chain_first[chain];
      last = first + chain_length[chain] - 1;
      if (capture) begin
        for (int flop = first; flop <= last; flop++) begin
          if (flop_d[flop] !== stored[flop]) captured_changes++;
          stored[flop] = flop_d[flop];
          known[flop] = 1'b1;
        end
      end else begin
        head = fill ? lfsr[level][chain_bit[chain]] : inputs[chain_port[chain]] ^ chain_in_parity[chain];
        for (int flop = last; flop > first; flop--) begin
          stored[flop] = ~stored[flop - 1] ^ link_parity[flop];
          known[flop] = known[flop - 1];
        end
        stored[first] = head ^ link_parity[first];
        known[first] = 1'b1;
      end
    end
    if (fill === 1'b1) lfsr[level] = {lfsr[level][14:0], lfsr[level][15] ^ lfsr[level][13] ^ lfsr[level][12] ^ lfsr[level][10]};
  endtask

  // Tails are compared in every cycle, so a chain that moves on a wrong edge fails as well.
  task automatic check_tails(logic [PORTS-1:0] observed, string when);
    logic expected;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      expected = tail_of(chain);
      if (!tail_known(chain)) continue;
      compared[chain]++;
      compared_total++;
      if (observed[chain_port[chain]] !== expected) begin
        error($sformatf("%s: scan_out[%0d] (level %0d chain %0d) is %b, expected %b",
                        when, chain_port[chain], chain_level[chain], chain_bit[chain], observed[chain_port[chain]], expected));
      end
    end
  endtask

  // Every chain flop's QN against the model. Unknown values are allowed only where
  // all_known is 0, and must then be unknown in the netlist as well.
  task automatic check_state(string when, bit all_known);
    int wrong = 0;
    int unknown = 0;
    int chain;
    sample_qn();
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      states_checked++;
      if ($isunknown(stored[flop]) || !known[flop]) unknown++;
      if (flop_qn[flop] !== ~stored[flop] || (all_known && ($isunknown(stored[flop]) || !known[flop]))) begin
        wrong++;
        if (wrong <= 5) begin
          chain = chain_of(flop);
          error($sformatf("%s: level %0d chain %0d position %0d holds QN %b, expected %b",
                          when, chain_level[chain], chain_bit[chain], flop - chain_first[chain], flop_qn[flop], ~stored[flop]));
        end
      end
    end
    $display("netsim: state %s flops=%0d wrong=%0d unknown=%0d", when, FLOP_COUNT, wrong, unknown);
  endtask

  function automatic void report_end(string fields);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("netsim: chain index=%0d level=%0d port=%0d length=%0d compared=%0d",
               chain, chain_level[chain], chain_port[chain], chain_length[chain], compared[chain]);
    end
    $display("netsim: end errors=%0d compared=%0d states=%0d captured_changes=%0d %s",
             errors, compared_total, states_checked, captured_changes, fields);
  endfunction
