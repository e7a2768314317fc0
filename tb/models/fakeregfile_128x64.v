// Simulation model of fakeregfile_128x64

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // Bit held at 0 on reads, for runs that need a failing macro
  reg [63:0] stuck_mask;

  // Match this instance against a comma-separated list of name fragments
  function automatic bit named_here(input string names, input string path);
    string part;
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        part = names.substr(start, i - 1);
        start = i + 1;
        for (int j = 0; part.len() > 0 && j + part.len() <= path.len(); j++)
          if (path.substr(j, j + part.len() - 1) == part)
            return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Arm the stuck bit from +stuck_macro, +stuck_bit and +stuck_from_ns
  initial begin : stuck_setup
    string names;
    int bit_index;
    int from_ns;
    stuck_mask = 64'd0;
    if ($value$plusargs("stuck_macro=%s", names) && named_here(names, $sformatf("%m"))) begin
      if (!$value$plusargs("stuck_bit=%d", bit_index) || bit_index < 0 || bit_index > 63) begin
        $error("%m: +stuck_bit must name a data bit from 0 to 63");
      end else begin
        if ($value$plusargs("stuck_from_ns=%d", from_ns) && from_ns > 0)
          #(from_ns * 1ns);
        stuck_mask = 64'd1 << bit_index;
        $display("[%0.1f ns] %m: data bit %0d stuck at 0", $realtime, bit_index);
      end
    end
  end

  // Read the row; a write of the same row at the same edge is not seen
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in] & ~stuck_mask;
  end

  // Write the bits selected by the mask
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
