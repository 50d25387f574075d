module top_ring_master
  import top_bench_pkg::*;
(
  input  logic       ring_clk,
  output logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  localparam int NODES   = LANES + 1;
  localparam int PACKETS = 256;              // packet numbers wrap

  typedef enum int {PENDING, DONE, LOST} outcome_t;

  typedef struct {
    int         packet;
    int         index;                       // 0 header, 1 address, 2 data
    int         due;                         // ring_clk edge after which the byte is on ring_out
    logic [7:0] data;
    logic [7:0] mask;
  } expected_t;

  expected_t  expected[$];
  outcome_t   outcome [PACKETS];
  logic [7:0] returned [PACKETS];
  int         next_packet = 0;
  int         ring_edge = 0;
  int         low_edges = 0;                 // edges sampling ring_rst_n low, in a row
  bit         checking = 1'b0;
  bit         sending = 1'b0;
  int         packets_lost = 0;
  int unsigned random_state = 32'h5EED_0001;

  initial begin
    ring_rst_n    = 1'b0;
    ring_in_data  = 8'h00;
    ring_in_valid = 1'b0;
    for (int p = 0; p < PACKETS; p++) begin
      outcome[p]  = DONE;
      returned[p] = 8'h00;
    end
  end

  // EDGES AND RESET
  always @(posedge ring_clk) begin
    ring_edge++;
    if (!ring_rst_n) begin
      low_edges++;
      if (low_edges == 1) drop_in_flight();
    end else begin
      low_edges = 0;
    end
  end

  function automatic void drop_in_flight();
    while (expected.size() > 0) begin
      expected_t entry = expected.pop_front();
      if (outcome[entry.packet] == PENDING) begin
        outcome[entry.packet] = LOST;
        packets_lost++;
      end
    end
  endfunction

  // OUTPUT CHECK
  // Bytes go in and are judged at negedges, so a byte driven before edge N
  // is due on ring_out after edge N + 8.
  always @(negedge ring_clk) begin
    if (checking) judge_output();
  end

  // The specification gives no time for the ring reset to reach ring_out, and
  // the lanes synchronize it again, so bytes may leave until the last edge of a
  // minimum-length reset.
  function automatic void judge_output();
    bit settling = low_edges > 0 && low_edges < RING_RESET_CYCLES;
    if (settling) return;
    if (expected.size() > 0 && expected[0].due == ring_edge) begin
      expected_t entry = expected.pop_front();
      if (!ring_out_valid) begin
        fail($sformatf("ring: byte %0d of packet %0d missing on ring_out at ring edge %0d", entry.index, entry.packet, ring_edge));
      end else if ((ring_out_data & entry.mask) != (entry.data & entry.mask)) begin
        fail($sformatf("ring: byte %0d of packet %0d is %02h on ring_out, expected %02h (mask %02h)", entry.index, entry.packet, ring_out_data, entry.data, entry.mask));
      end else if (entry.index == 2) begin
        returned[entry.packet] = ring_out_data;
        outcome[entry.packet]  = DONE;
      end
    end else if (ring_out_valid) begin
      fail($sformatf("ring: unexpected byte %02h on ring_out at ring edge %0d", ring_out_data, ring_edge));
    end
  endfunction

  // HEADER RULES
  function automatic logic [7:0] header_out(logic [7:0] header);
    int hop = int'(header[3:0]);
    if (header[5]) return header;
    if (hop < NODES) return {header[7], 1'b1, 2'b00, 4'h0};
    return {header[7], 3'b000, 4'(hop - NODES)};
  endfunction

  // SENDING
  task automatic send(input bit write, input bit broadcast, input int hop, input logic [7:0] address,
                      input logic [7:0] data, output int packet);
    send_from(1'b1, 1'b0, write, broadcast, hop, address, data, packet);
  endtask

  // With at_negedge clear the caller is at a negedge, and the header goes out
  // at once. A packet that enters while the ring is in reset, or one marked
  // lost, must not leave the ring at all.
  task automatic send_from(input bit at_negedge, input bit lost, input bit write, input bit broadcast, input int hop,
                           input logic [7:0] address, input logic [7:0] data, output int packet);
    logic [7:0] header = {write, 1'b0, broadcast, 1'b0, 4'(hop)};
    logic [7:0] bytes [3];
    logic [7:0] masks [3];
    bit         read_back = !write && (broadcast || hop < NODES);

    while (sending) @(negedge ring_clk);
    sending = 1'b1;
    if (at_negedge) @(negedge ring_clk);

    packet = next_packet;
    next_packet = (next_packet + 1) % PACKETS;
    if (outcome[packet] == PENDING) fail("ring: bench has too many packets in flight");
    outcome[packet] = PENDING;

    bytes[0] = header_out(header);
    bytes[1] = address;
    bytes[2] = data;
    masks[0] = 8'hFF;
    masks[1] = 8'hFF;
    masks[2] = read_back ? 8'h00 : 8'hFF;
    lost = lost || !ring_rst_n;

    for (int index = 0; index < 3; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = index == 0 ? header : index == 1 ? address : data;
      if (!lost) expected.push_back('{packet, index, ring_edge + NODES, bytes[index], masks[index]});
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'(next_random(random_state));
    if (lost) begin
      outcome[packet] = LOST;
      packets_lost++;
    end
    sending = 1'b0;
  endtask

  task automatic wait_packet(input int packet, output logic [7:0] value, output bit lost);
    while (outcome[packet] == PENDING) @(negedge ring_clk);
    lost  = outcome[packet] == LOST;
    value = returned[packet];
  endtask

  task automatic drain();
    while (expected.size() > 0 || sending) @(negedge ring_clk);
  endtask

  // ACCESSES
  task automatic access(input bit write, input bit broadcast, input int hop, input logic [7:0] address,
                        input logic [7:0] data, output logic [7:0] value);
    int packet;
    bit lost;
    send(write, broadcast, hop, address, data, packet);
    wait_packet(packet, value, lost);
    if (lost) fail($sformatf("ring: packet %0d to hop %0d address %02h was lost", packet, hop, address));
  endtask

  task automatic read(input int node, input logic [7:0] address, output logic [7:0] value);
    access(1'b0, 1'b0, node, address, 8'(next_random(random_state)), value);
  endtask

  task automatic write(input int node, input logic [7:0] address, input logic [7:0] data);
    logic [7:0] value;
    access(1'b1, 1'b0, node, address, data, value);
  endtask

  // Writes that are not waited for; drain() or a later read orders them.
  task automatic post(input int node, input logic [7:0] address, input logic [7:0] data);
    int packet;
    send(1'b1, 1'b0, node, address, data, packet);
  endtask

  task automatic broadcast(input bit write, input logic [7:0] address, input logic [7:0] data, output logic [7:0] value);
    access(write, 1'b1, 0, address, data, value);
  endtask

  task automatic expect_read(input int node, input logic [7:0] address, input logic [7:0] mask,
                             input logic [7:0] want, input string what);
    logic [7:0] value;
    read(node, address, value);
    if ((value & mask) != (want & mask)) begin
      fail($sformatf("ring: %s (node %0d address %02h) reads %02h, expected %02h under mask %02h", what, node, address, value, want, mask));
    end
  endtask

  // RESET
  // Output checks start once the reset has acted, so a random start state is
  // never judged. The ring serves a packet whose header is sampled at the
  // SERVED_EDGE-th edge that samples ring_rst_n high, or later.
  localparam int SERVED_EDGE = 4;

  task automatic hold_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      @(negedge ring_clk);
      if (low_edges >= RESET_ACT_EDGES) checking = 1'b1;
    end
    ring_rst_n = 1'b1;
  endtask

  // The next send() after this puts its header on the first edge that is served.
  task automatic reset_checked(input int cycles);
    hold_reset(cycles);
    repeat (SERVED_EDGE - 2) @(negedge ring_clk);
  endtask

  // A read whose header is sampled at the given edge after the reset; it is
  // served from SERVED_EDGE on and lost whole before.
  task automatic reset_then_read(input int cycles, input int header_edge, input int hop, input logic [7:0] address,
                                 output int packet);
    hold_reset(cycles);
    repeat (header_edge - 1) @(negedge ring_clk);
    send_from(1'b0, header_edge < SERVED_EDGE, 1'b0, 1'b0, hop, address, 8'(next_random(random_state)), packet);
  endtask

endmodule
