// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 8;
  localparam real SHIFT_PERIOD = 10.0;

  reg clk;
  reg pclk;
  reg tck;
  reg rst_n;
  reg preset_n;
  reg trst_n;

  wire         s_edge_tready;
  wire         m_node_tvalid;
  wire [255:0] m_node_tdata;
  wire [31:0]  m_node_tkeep;
  wire         m_node_tlast;
  wire         m_csr_tvalid;
  wire [127:0] m_csr_tdata;
  wire [15:0]  m_csr_tkeep;
  wire [1:0]   m_csr_tuser;
  wire         m_csr_tlast;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         tdo;
  reg          scan_en;
  reg          scan_mode;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;

  // Functional inputs stay idle during shift
  sru dut (
    .clk(clk), .rst_n(rst_n),
    .s_edge_tvalid(1'b0), .s_edge_tready(s_edge_tready), .s_edge_tdata(256'd0),
    .s_edge_tkeep(32'd0), .s_edge_tlast(1'b0),
    .m_node_tvalid(m_node_tvalid), .m_node_tready(1'b1), .m_node_tdata(m_node_tdata),
    .m_node_tkeep(m_node_tkeep), .m_node_tlast(m_node_tlast),
    .m_csr_tvalid(m_csr_tvalid), .m_csr_tready(1'b1), .m_csr_tdata(m_csr_tdata),
    .m_csr_tkeep(m_csr_tkeep), .m_csr_tuser(m_csr_tuser), .m_csr_tlast(m_csr_tlast),
    .pclk(pclk), .preset_n(preset_n),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0),
    .apb_pwdata(32'd0), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .tck(tck), .trst_n(trst_n), .tms(1'b1), .tdi(1'b0), .tdo(tdo),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer pclk_chain;
  integer seed;
  integer chain;
  string  key;

  // Read the traced chain lengths and polarities
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("pclk_chain=%d", pclk_chain))
      pclk_chain = CHAINS - 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      key = $sformatf("length_%0d=%%d", chain);
      if (!$value$plusargs(key, length[chain]))
        length[chain] = -1;
      key = $sformatf("invert_%0d=%%d", chain);
      if (!$value$plusargs(key, invert[chain]))
        invert[chain] = 0;
      compared[chain]   = 0;
      mismatches[chain] = 0;
    end
  end

  // Shift the chains of one clock and compare each output bit
  // Bit n enters before edge n and leaves the chain of length L before
  // edge n + L, inverted where the chain inverts.
  task automatic shift(input bit on_pclk);
    integer longest;
    integer cycle;
    integer index;
    bit pattern [0:CHAINS-1][$];
    bit expected;
    longest = 0;
    for (index = 0; index < CHAINS; index = index + 1)
      if (((index == pclk_chain) == on_pclk) && length[index] > longest)
        longest = length[index];
    $display("scan_shift_tb: shifting the %s chains, %0d cycles", on_pclk ? "pclk" : "clk", 2 * longest + 64);
    for (cycle = 0; cycle < 2 * longest + 64; cycle = cycle + 1) begin
      for (index = 0; index < CHAINS; index = index + 1) begin
        if ((index == pclk_chain) != on_pclk)
          continue;
        pattern[index].push_back($urandom & 1);
        scan_in[index] = pattern[index][cycle];
        if (cycle >= length[index]) begin
          expected = pattern[index][cycle - length[index]] ^ invert[index][0];
          compared[index] = compared[index] + 1;
          if (scan_out[index] !== expected) begin
            if (mismatches[index] < 3)
              $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b",
                       index, cycle, scan_out[index], expected);
            mismatches[index] = mismatches[index] + 1;
          end
        end
      end
      #(SHIFT_PERIOD / 2);
      if (on_pclk)
        pclk = 1'b1;
      else
        clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      pclk = 1'b0;
      clk  = 1'b0;
    end
  endtask

  // Hold scan mode with resets inactive and the TAP in reset
  integer failed;
  integer total;

  initial begin
    clk       = 1'b0;
    pclk      = 1'b0;
    tck       = 1'b0;
    rst_n     = 1'b1;
    preset_n  = 1'b1;
    trst_n    = 1'b0;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = 8'd0;
    #(SHIFT_PERIOD);
    void'($urandom(seed));
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] <= 0) begin
        $display("RESULT FAIL scan_chains_passed 0: no length for chain %0d", chain);
        $error("chain lengths missing");
        $finish;
      end
    end
    shift(1'b0);
    shift(1'b1);

    failed = 0;
    total  = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan_shift_tb: chain %0d on %s: %0d flops, %0d bits compared, %0d mismatches",
               chain, chain == pclk_chain ? "pclk" : "clk", length[chain], compared[chain], mismatches[chain]);
      total = total + length[chain];
      if (mismatches[chain] != 0 || compared[chain] < length[chain])
        failed = failed + 1;
    end
    if (failed != 0) begin
      $display("RESULT FAIL scan_chains_passed %0d of %0d", CHAINS - failed, CHAINS);
      $error("scan shift mismatch");
    end else begin
      $display("RESULT PASS scan_chains_passed %0d of %0d, %0d flops", CHAINS, CHAINS, total);
    end
    $finish;
  end

endmodule
