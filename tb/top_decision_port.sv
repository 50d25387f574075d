module top_decision_port
  import top_bench_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 dec_valid,
  output logic                 dec_ready,
  input  logic [8:0]           dec_offset,
  input  logic [2*LANES-1:0]   dec_rotation,
  input  logic [LANES-1:0]     dec_swap
);

  typedef struct {
    int                 edge_index;          // edge after which dec_valid rose
    logic [8:0]         offset;
    logic [2*LANES-1:0] rotation;
    logic [LANES-1:0]   swap;
  } decision_t;

  decision_t decisions[$];
  int        take_edges[$];

  // READY PATTERN
  // ready_percent of 100 holds dec_ready high and 0 holds it low.
  int          ready_percent = 100;
  int unsigned random_state = 32'hDEC0_0001;
  int          ready_without_valid = 0;

  // EDGE STATE
  int   edge_index = 0;
  int   low_edges = 0;
  bit   ready_at_edge = 1'b0;
  bit   checking = 1'b0;
  bit   was_valid = 1'b0;
  logic [8:0]         last_offset = '0;
  logic [2*LANES-1:0] last_rotation = '0;
  logic [LANES-1:0]   last_swap = '0;

  initial dec_ready = 1'b0;

  always @(posedge clk) begin
    edge_index++;
    ready_at_edge = dec_ready;
    low_edges = rst_n ? 0 : low_edges + 1;
  end

  // PROTOCOL
  always @(negedge clk) begin
    if (checking) judge();
    remember();
    drive();
  end

  function automatic bit held();
    return dec_offset === last_offset && dec_rotation === last_rotation && dec_swap === last_swap;
  endfunction

  function automatic string shown();
    return $sformatf("dec_valid %0b dec_offset %0d dec_rotation %04h dec_swap %02h", dec_valid, dec_offset, dec_rotation, dec_swap);
  endfunction

  // The reset clears the outputs once it has acted, and they stay clear until
  // the next decision.
  function automatic void judge();
    if (low_edges > 0) begin
      if (low_edges >= RESET_ACT_EDGES && (dec_valid !== 1'b0 || dec_offset !== '0 || dec_rotation !== '0 || dec_swap !== '0)) begin
        fail($sformatf("decision: core reset has not cleared the port after %0d edges: %s", low_edges, shown()));
      end
      return;
    end
    if (was_valid && !ready_at_edge) begin
      if (dec_valid !== 1'b1 || !held()) fail($sformatf("decision: changed while dec_ready was low after edge %0d: %s", edge_index, shown()));
    end else if (was_valid && ready_at_edge) begin
      if (dec_valid !== 1'b0) fail($sformatf("decision: dec_valid still high after it was taken at edge %0d", edge_index));
      if (!held()) fail($sformatf("decision: outputs changed when taken at edge %0d: %s", edge_index, shown()));
      take_edges.push_back(edge_index);
    end else begin
      if (ready_at_edge) ready_without_valid++;
      if (dec_valid === 1'b1) begin
        decisions.push_back('{edge_index, dec_offset, dec_rotation, dec_swap});
        $display("[%0t ps] decision after edge %0d: offset %0d rotation %04h swap %02h", $time, edge_index, dec_offset, dec_rotation, dec_swap);
      end else if (dec_valid !== 1'b0) begin
        fail($sformatf("decision: dec_valid is %b after edge %0d", dec_valid, edge_index));
      end else if (!held()) begin
        fail($sformatf("decision: outputs changed with dec_valid low after edge %0d: %s", edge_index, shown()));
      end
    end
  endfunction

  function automatic void remember();
    was_valid     = dec_valid === 1'b1;
    last_offset   = dec_offset;
    last_rotation = dec_rotation;
    last_swap     = dec_swap;
  endfunction

  function automatic void drive();
    dec_ready = ready_percent >= 100 || (ready_percent > 0 && next_random(random_state) % 100 < ready_percent);
  endfunction

endmodule
