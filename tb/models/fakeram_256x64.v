// Simulation model of fakeram_256x64

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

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

  // Write the word and read the old one; hold the output while idle
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in] & ~stuck_mask;
    end
  end

endmodule
