// Acquisition and BIST sequencer of the lane.
module lane_seq (
  input  logic       clk,
  input  logic       reset,

  // PORTS
  input  logic       seq_accum_start,
  input  logic       seq_search_start,
  output logic       seq_accum_done,
  output logic       seq_ready,

  // CONFIGURATION FROM THE RING
  input  logic       config_enable,
  input  logic [8:0] config_stagger,
  input  logic       bist_request,

  // UNITS
  input  logic       tap_counted,
  input  logic       fold_done,
  input  logic       search_done,
  input  logic       bist_finished,
  output logic       armed,
  output logic       collect_next,
  output logic       search_go,
  output logic       bist_start,
  output logic [8:0] stagger,

  // STATUS
  output logic [1:0] state_code,
  output logic       bist_busy,
  output logic       enable
);

  typedef enum logic [2:0] {
    IDLE        = 3'd0,
    ARMED       = 3'd1,
    ACCUMULATE  = 3'd2,
    ACCUMULATED = 3'd3,
    SEARCH      = 3'd4
  } state_t;

  typedef enum logic [1:0] {
    BIST_NONE    = 2'd0,
    BIST_PENDING = 2'd1,
    BIST_RUNNING = 2'd2
  } bist_t;

  state_t     state;
  state_t     state_next;
  bist_t      bist;
  bist_t      bist_next;
  logic       bist_again;                // one more BIST after the running one
  logic [1:0] handoff;                   // idle cycles with a BIST pending
  logic       accum_start;
  logic       search_start;
  logic       enable_next;
  logic [3:0] ready_seen;                // seq_ready at each of the last four edges

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      accum_start <= 1'b0;
      search_start <= 1'b0;
    end else begin
      accum_start <= seq_accum_start;
      search_start <= seq_search_start;
    end
  end

  // START ACCEPTANCE
  // The top sends a start against the seq_ready that it sampled, and the start reaches this
  // register two edges after that sample. So an idle lane takes a start while seq_ready is high
  // or was high at one of the last four edges, whatever made it fall: a disable, a BIST request,
  // both, or a ring reset that cleared the enable. The lane then runs that acquisition enabled,
  // takes the new enable when it is next idle, and a pending BIST waits for the end.
  logic start_accepted;

  assign start_accepted = accum_start & (state == IDLE) & (seq_ready | (|ready_seen));
  assign search_go = search_start & (state == ACCUMULATED);
  assign bist_start = (bist == BIST_PENDING) & (state == IDLE) & ~start_accepted & (handoff == 2'd3);

  // ACQUISITION STATE
  always_comb begin
    state_next = state;
    if (state == IDLE && start_accepted) begin
      state_next = ARMED;
    end
    if (state == ARMED && tap_counted) begin
      state_next = ACCUMULATE;
    end
    if (state == ACCUMULATE && fold_done) begin
      state_next = ACCUMULATED;
    end
    if (state == ACCUMULATED && search_go) begin
      state_next = SEARCH;
    end
    if (state == SEARCH && search_done) begin
      state_next = IDLE;
    end
  end

  // BIST STATE
  always_comb begin
    bist_next = bist;
    if (bist == BIST_NONE && bist_request) begin
      bist_next = BIST_PENDING;
    end
    if (bist == BIST_PENDING && bist_start) begin
      bist_next = BIST_RUNNING;
    end
    if (bist == BIST_RUNNING && bist_finished) begin
      bist_next = BIST_NONE;
    end
    if (bist == BIST_RUNNING && bist_finished && (bist_again || bist_request)) begin
      bist_next = BIST_PENDING;
    end
  end

  // Enable and stagger are taken only while idle, so a ring write acts on the next acquisition.
  // They are taken already on the edge that returns to idle, so seq_ready never rises on a stale enable.
  // A start taken after a disable sets the enable again for that acquisition.
  assign enable_next = (state_next == IDLE) ? config_enable : (enable | start_accepted);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      bist <= BIST_NONE;
      bist_again <= 1'b0;
      handoff <= '0;
      enable <= 1'b0;
      stagger <= '0;
      seq_ready <= 1'b0;
      ready_seen <= '0;
      seq_accum_done <= 1'b0;
    end else begin
      state <= state_next;
      bist <= bist_next;
      bist_again <= (bist == BIST_RUNNING) & ~bist_finished & (bist_again | bist_request);
      handoff <= ((bist == BIST_PENDING) & (state == IDLE) & ~start_accepted) ? handoff + 1'b1 : 2'd0;
      enable <= enable_next;
      if (state_next == IDLE) begin
        stagger <= config_stagger;
      end
      seq_ready <= (state_next == IDLE) & enable_next & (bist_next == BIST_NONE);
      ready_seen <= {ready_seen[2:0], seq_ready};
      seq_accum_done <= (state_next == ACCUMULATED);
    end
  end

  // OUTPUTS
  assign armed = (state == ARMED);
  assign collect_next = (state_next == ARMED) | (state_next == ACCUMULATE);
  assign bist_busy = (bist != BIST_NONE);

  always_comb begin
    case (state)
      IDLE:        state_code = 2'd0;
      ACCUMULATED: state_code = 2'd2;
      SEARCH:      state_code = 2'd3;
      default:     state_code = 2'd1;
    endcase
  end

endmodule
