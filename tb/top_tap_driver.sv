module top_tap_driver
  import top_bench_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic [LANES-1:0]     tap_valid,
  output logic [LANES*96-1:0]  tap_data,
  input  logic [LANES-1:0]     dec_tap_zero
);

  localparam string TAP_FILE = "tests/cases/top_taps.hex";

  // FRAMES
  // Scenario s, subcarrier i and count c sit at (s * LANES + i) * ROWS + c.
  logic [95:0] frames [SCENARIOS * LANES * ROWS];

  initial begin
    int handle;
    handle = $fopen(TAP_FILE, "r");
    if (handle == 0) fail($sformatf("taps: cannot open %s", TAP_FILE));
    $fclose(handle);
    for (int n = 0; n < SCENARIOS * LANES * ROWS; n++) frames[n] = '1;
    $readmemh(TAP_FILE, frames);
    for (int n = 0; n < SCENARIOS * LANES * ROWS; n++) begin
      if (frames[n] == '1) fail($sformatf("taps: %s has no tap %0d", TAP_FILE, n));
    end
  end

  // PATTERN
  // valid_percent of 100 gives a tap every cycle and 0 none. With a sparse
  // period, only frames whose index (count / ROWS) modulo the period equals
  // the phase carry the scenario, and the others are all-zero symbols, which
  // score 32 under every hypothesis. Because the schedule is balanced, such a
  // frame adds nothing to any correlation, so k scenario frames give exactly
  // k/64 of the model's correlations and the model's decision, ties included.
  int          scenario = 0;
  int          sparse_period = 1;
  int          sparse_phase = 0;
  int          valid_percent [LANES];
  int unsigned random_state [LANES];

  // COUNTS
  int edge_index = 0;
  int high_edges = 0;                        // edges sampling rst_n high, in a row
  int low_edges  = 0;                        // edges sampling rst_n low, in a row
  int counts [LANES];                        // counted taps since the end of reset
  int first_counted_edge [LANES];            // -1 until the first counted tap
  int zero_edges [LANES][$];                 // edges that sampled a count-0 tap
  bit [2:0] zero_history [LANES];            // count-0 taps at the last three edges
  bit checking = 1'b0;
  int zero_pulses = 0;

  initial begin
    tap_valid = '0;
    tap_data  = '0;
    for (int i = 0; i < LANES; i++) begin
      valid_percent[i]      = 0;
      random_state[i]       = 32'h7A90_0000 + 32'(i);
      counts[i]             = 0;
      first_counted_edge[i] = -1;
      zero_history[i]       = '0;
    end
  end

  function automatic void seed(int unsigned value);
    for (int i = 0; i < LANES; i++) random_state[i] = value * 32'd2654435761 + 32'(i) * 32'd40503;
  endfunction

  function automatic void set_rate(int subcarrier, int percent);
    valid_percent[subcarrier] = percent;
  endfunction

  function automatic void set_sparse(int period, int phase);
    sparse_period = period;
    sparse_phase  = phase;
  endfunction

  function automatic void set_all(int percent);
    for (int i = 0; i < LANES; i++) valid_percent[i] = percent;
  endfunction

  // SAMPLING EDGE
  always @(posedge clk) begin
    edge_index++;
    if (!rst_n) begin
      high_edges = 0;
      low_edges++;
      for (int i = 0; i < LANES; i++) begin
        counts[i]             = 0;
        first_counted_edge[i] = -1;
      end
    end else begin
      low_edges = 0;
      if (high_edges <= IGNORED_EDGES) high_edges++;
    end
    for (int i = 0; i < LANES; i++) begin
      bit zero;
      zero = 1'b0;
      if (rst_n && high_edges > IGNORED_EDGES && tap_valid[i]) begin
        zero = counts[i] % ROWS == 0;
        if (zero) zero_edges[i].push_back(edge_index);
        if (first_counted_edge[i] < 0) first_counted_edge[i] = edge_index;
        counts[i]++;
      end
      zero_history[i] = {zero_history[i][1:0], zero};
    end
  end

  // TAP ZERO CHECK AND DRIVE
  // A count-0 tap sampled at edge e shows on dec_tap_zero after edge e + 2.
  // Pulses due in the first edges of a reset may be cut or not.
  always @(negedge clk) begin
    if (checking && !(low_edges > 0 && low_edges < RESET_ACT_EDGES)) begin
      for (int i = 0; i < LANES; i++) begin
        if (dec_tap_zero[i] !== zero_history[i][2]) begin
          fail($sformatf("taps: dec_tap_zero[%0d] is %0b after edge %0d, expected %0b (count %0d)", i, dec_tap_zero[i], edge_index, zero_history[i][2], counts[i]));
        end
        if (dec_tap_zero[i]) zero_pulses++;
      end
    end
    drive();
  end

  // Taps that will not be counted carry noise, so the design must ignore them.
  function automatic void drive();
    for (int i = 0; i < LANES; i++) begin
      int unsigned draw = next_random(random_state[i]);
      bit valid = valid_percent[i] >= 100 || (valid_percent[i] > 0 && draw % 100 < valid_percent[i]);
      tap_valid[i] = valid;
      if (high_edges >= IGNORED_EDGES && (counts[i] / ROWS) % sparse_period != sparse_phase) begin
        tap_data[96*i +: 96] = '0;
      end else if (high_edges >= IGNORED_EDGES) begin
        tap_data[96*i +: 96] = frames[(scenario * LANES + i) * ROWS + counts[i] % ROWS];
      end else begin
        tap_data[96*i +: 96] = {next_random(random_state[i]), next_random(random_state[i]), next_random(random_state[i])};
      end
    end
  endfunction

  // QUERIES
  // Count-0 edges of a subcarrier in a window, the latest first.
  function automatic int zero_edge_near(int subcarrier, int from_edge, int to_edge);
    for (int n = zero_edges[subcarrier].size() - 1; n >= 0; n--) begin
      int at = zero_edges[subcarrier][n];
      if (at >= from_edge && at <= to_edge) return at;
    end
    return -1;
  endfunction

endmodule
