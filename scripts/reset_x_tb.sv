// Unknown state after reset

`timescale 1ns/1ps

module reset_x_tb;

  // Minimum reset lengths of the specification
  localparam real CLK_PERIOD  = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real TCK_PERIOD  = 40.0;
  localparam real RST_LOW     = 4 * CLK_PERIOD;
  localparam real PRESET_LOW  = 4 * PCLK_PERIOD;
  localparam real TRST_LOW    = 1.0;

  reg clk;
  reg pclk;
  reg tck;
  reg rst_n;
  reg preset_n;
  reg trst_n;

  reg          s_edge_tvalid;
  wire         s_edge_tready;
  reg  [255:0] s_edge_tdata;
  reg  [31:0]  s_edge_tkeep;
  reg          s_edge_tlast;
  wire         m_node_tvalid;
  reg          m_node_tready;
  wire [255:0] m_node_tdata;
  wire [31:0]  m_node_tkeep;
  wire         m_node_tlast;
  wire         m_csr_tvalid;
  reg          m_csr_tready;
  wire [127:0] m_csr_tdata;
  wire [15:0]  m_csr_tkeep;
  wire [1:0]   m_csr_tuser;
  wire         m_csr_tlast;
  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [11:0]  apb_paddr;
  reg  [31:0]  apb_pwdata;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  reg          tms;
  reg          tdi;
  wire         tdo;
  reg          scan_en;
  reg          scan_mode;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;

  sru dut (
    .clk(clk), .rst_n(rst_n),
    .s_edge_tvalid(s_edge_tvalid), .s_edge_tready(s_edge_tready), .s_edge_tdata(s_edge_tdata),
    .s_edge_tkeep(s_edge_tkeep), .s_edge_tlast(s_edge_tlast),
    .m_node_tvalid(m_node_tvalid), .m_node_tready(m_node_tready), .m_node_tdata(m_node_tdata),
    .m_node_tkeep(m_node_tkeep), .m_node_tlast(m_node_tlast),
    .m_csr_tvalid(m_csr_tvalid), .m_csr_tready(m_csr_tready), .m_csr_tdata(m_csr_tdata),
    .m_csr_tkeep(m_csr_tkeep), .m_csr_tuser(m_csr_tuser), .m_csr_tlast(m_csr_tlast),
    .pclk(pclk), .preset_n(preset_n),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  integer seed;
  real run_ns;
  real clk_phase;
  real pclk_phase;
  real tck_phase;

  // Pick the clock phases from the seed
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("run_ns=%f", run_ns))
      run_ns = 4000.0;
    clk_phase  = ($urandom(seed) % 1000) * CLK_PERIOD / 1000.0;
    pclk_phase = ($urandom % 1000) * PCLK_PERIOD / 1000.0;
    tck_phase  = ($urandom % 1000) * TCK_PERIOD / 1000.0;
    $display("reset_x_tb: seed %0d, clock phases %.3f %.3f %.3f ns", seed, clk_phase, pclk_phase, tck_phase);
  end

  // Run the clocks from an unknown level
  initial begin
    clk = 1'bx;
    #(clk_phase + 0.001);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  initial begin
    pclk = 1'bx;
    #(pclk_phase + 0.001);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  initial begin
    tck = 1'bx;
    #(tck_phase + 0.001);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2);
      tck = 1'b0;
      #(TCK_PERIOD / 2);
    end
  end

  // Hold the inputs idle with the sinks not ready, so that no register is
  // cleared by a handshake
  initial begin
    s_edge_tvalid = 1'b0;
    s_edge_tdata  = 256'd0;
    s_edge_tkeep  = 32'd0;
    s_edge_tlast  = 1'b0;
    m_node_tready = 1'b0;
    m_csr_tready  = 1'b0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = 12'd0;
    apb_pwdata    = 32'd0;
    tms           = 1'b1;
    tdi           = 1'b0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = 8'd0;
  end

  // Assert the three resets together, release each after its minimum length
  real start_ns;
  reg  core_armed;
  reg  apb_armed;
  reg  tap_armed;

  initial begin
    core_armed = 1'b0;
    apb_armed  = 1'b0;
    tap_armed  = 1'b0;
    rst_n      = 1'bx;
    preset_n   = 1'bx;
    trst_n     = 1'bx;
    start_ns   = 2.0 * TCK_PERIOD + ($urandom % 1000) / 100.0;
    #(start_ns);
    rst_n    = 1'b0;
    preset_n = 1'b0;
    trst_n   = 1'b0;
    fork
      begin
        #(TRST_LOW);
        trst_n    = 1'b1;
        tap_armed = 1'b1;
      end
      begin
        #(RST_LOW);
        rst_n      = 1'b1;
        core_armed = 1'b1;
      end
      begin
        #(PRESET_LOW);
        preset_n  = 1'b1;
        apb_armed = 1'b1;
      end
    join
    $display("reset_x_tb: resets released by %.1f ns", $realtime);
  end

  // Sample the control outputs every 100 ps
  integer samples;
  integer unknown;
  reg [8:0] seen;

  task automatic probe(input integer index, input string name, input logic value, input logic armed);
    if (armed) begin
      samples = samples + 1;
      if ($isunknown(value)) begin
        if (!seen[index])
          $display("reset_x_tb: %s unknown at %.3f ns", name, $realtime);
        seen[index] = 1'b1;
        unknown = unknown + 1;
      end
    end
  endtask

  initial begin
    samples = 0;
    unknown = 0;
    seen    = 9'd0;
    forever begin
      #0.1;
      probe(0, "s_edge_tready", s_edge_tready, core_armed);
      probe(1, "m_node_tvalid", m_node_tvalid, core_armed);
      probe(2, "m_node_tlast", m_node_tlast, core_armed);
      probe(3, "m_csr_tvalid", m_csr_tvalid, core_armed);
      probe(4, "m_csr_tlast", m_csr_tlast, core_armed);
      probe(5, "m_csr_tuser", ^m_csr_tuser, core_armed);
      probe(6, "apb_pready", apb_pready, apb_armed);
      probe(7, "apb_pslverr", apb_pslverr, apb_armed);
      probe(8, "tdo", tdo, tap_armed);
    end
  end

  // Report the outputs that were ever unknown
  integer outputs_unknown;

  initial begin
    #(run_ns);
    outputs_unknown = $countones(seen);
    $display("reset_x_tb: %0d samples after reset, %0d unknown", samples, unknown);
    $display("reset_x_tb: s_edge_tready %b, m_node_tvalid %b, m_csr_tvalid %b, apb_pready %b, tdo %b",
             s_edge_tready, m_node_tvalid, m_csr_tvalid, apb_pready, tdo);
    if (samples == 0 || outputs_unknown != 0) begin
      $display("RESULT FAIL unknown_control_outputs %0d", outputs_unknown);
      $error("control outputs unknown after reset");
    end else begin
      $display("RESULT PASS unknown_control_outputs 0");
    end
    $finish;
  end

endmodule
