// Expected label window of every row read in a search.
module label_gen
  import willow_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic [8:0]                stagger,
  input  logic                      read_enable,
  input  logic                      batch_end,
  output logic [OFFSET_LANES+2:0]   window,       // label j - k + OFFSET_LANES - 1 for position j, offset lane k
  output logic [9*OFFSET_LANES-1:0] negations     // negated entries per hypothesis in a batch, offset lane k at [9*k +: 9]
);

  localparam int WINDOW = OFFSET_LANES + 3;

  // SCHEDULE
  // 511 outputs of the LFSR x^9 + x^5 + 1 from state 1, then one 0.
  function automatic logic [511:0] schedule();
    logic [8:0]   state;
    logic [511:0] labels;
    state = 9'd1;
    labels = '0;
    for (int n = 0; n < 511; n++) begin
      labels[n] = state[8];
      state = {state[7:0], state[8] ^ state[4]};
    end
    return labels;
  endfunction

  localparam logic [511:0] SCHEDULE = schedule();

  function automatic logic [8:0] ones_at(input int parity);
    logic [8:0] count;
    count = '0;
    for (int n = parity; n < 512; n += 2) begin
      count += 9'(SCHEDULE[n]);
    end
    return count;
  endfunction

  localparam logic [8:0] EVEN_ONES = ones_at(0);
  localparam logic [8:0] ODD_ONES  = ones_at(1);

  // WINDOW START
  // Row a of batch b starts at 4a - b*OFFSET_LANES - (OFFSET_LANES - 1) + stagger. A batch covers
  // 512 positions, so its last row steps by 4 - OFFSET_LANES to the first row of the next batch.
  localparam logic [8:0] ROW_STEP   = 9'd4;
  localparam logic [8:0] BATCH_STEP = 9'(4 - OFFSET_LANES);
  localparam logic [8:0] LEAD       = 9'(OFFSET_LANES - 1);

  logic [8:0] start;

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= '0;
    end else if (read_enable) begin
      start <= start + (batch_end ? BATCH_STEP : ROW_STEP);
    end else begin
      start <= stagger - LEAD;
    end
  end

  // LOOKUP
  logic [WINDOW-1:0] lookup;

  for (genvar i = 0; i < WINDOW; i++) begin : g_label
    logic [8:0] position;

    assign position = start + 9'(i);
    assign lookup[i] = SCHEDULE[position];
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      window <= lookup;
    end
  end

  // NEGATION COUNT
  // Every row negates the entries whose labels are 1 at pair positions 0 and 2. Over a batch these
  // are the labels of one index parity, which is the parity of stagger - k because OFFSET_LANES is even.
  for (genvar k = 0; k < OFFSET_LANES; k++) begin : g_lane
    assign negations[9*k +: 9] = (stagger[0] ^ (k % 2 == 1)) ? ODD_ONES : EVEN_ONES;
  end

endmodule
