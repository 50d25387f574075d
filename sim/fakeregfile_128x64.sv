// Behavioural model of the 128x64 two-port register file with its real pins.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  // FAULT INJECTION
  // +sram_stuck_path=TEXT selects the copies whose hierarchical name contains TEXT;
  // +sram_stuck_bit=N holds bit N of row 5 at one in those copies.
  string stuck_path;
  int    stuck_bit;
  bit    stuck;

  initial begin
    stuck = 1'b0;
    stuck_bit = 0;
    if ($value$plusargs("sram_stuck_path=%s", stuck_path) && $value$plusargs("sram_stuck_bit=%d", stuck_bit)) begin
      stuck = has_text($sformatf("%m"), stuck_path);
    end
  end

  function automatic bit has_text(string name, string text);
    for (int i = 0; i + text.len() <= name.len(); i++) begin
      if (name.substr(i, i + text.len() - 1) == text) return 1'b1;
    end
    return 1'b0;
  endfunction

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // The kit gives no word for a read of the row that the write port takes on the same edge (both
  // ports share one gated clock here). The model returns the stored word inverted then, so that
  // such a read fails any check of its data instead of passing as the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~mem[raddr_in];
      end else begin
        rdata_out <= stuck && raddr_in == 7'd5 ? mem[raddr_in] | (64'd1 << stuck_bit) : mem[raddr_in];
      end
    end
  end

endmodule
