// Top-level testbench of the reindex unit

`timescale 1ns/1ps

module sru_tb;

  import sru_tb_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_NODE_LIMIT = 12'h008;
  localparam logic [11:0] ADDR_EDGE_LIMIT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ERROR = 12'h014;
  localparam logic [11:0] ADDR_CHUNKS = 12'h018;
  localparam logic [11:0] ADDR_LAST_CHUNK = 12'h01C;
  localparam logic [11:0] ADDR_PERF_CYCLES = 12'h020;
  localparam logic [11:0] ADDR_PERF_IDS = 12'h024;
  localparam logic [11:0] ADDR_PERF_BANK_BUSY = 12'h028;
  localparam logic [11:0] ADDR_PERF_REPLAY_ARB = 12'h02C;
  localparam logic [11:0] ADDR_PERF_REPLAY_COLL = 12'h030;
  localparam logic [11:0] ADDR_PERF_REPLAY_CREDIT = 12'h034;
  localparam logic [11:0] ADDR_PERF_STALL = 12'h038;
  localparam logic [11:0] ADDR_PERF_CTRL = 12'h03C;

  localparam logic [31:0] ID_VALUE = 32'h53520001;
  localparam logic [31:0] IDCODE_VALUE = 32'h15352001;

  localparam logic [7:0] IR_IDCODE = 8'h01;
  localparam logic [7:0] IR_MBIST_CTRL = 8'h02;
  localparam logic [7:0] IR_MBIST_STATUS = 8'h03;
  localparam logic [7:0] IR_BYPASS = 8'hFF;

  // Chain neighbours before and after this block
  localparam int CHAIN_BEFORE = 7;
  localparam int CHAIN_MODELS = 15;

  // Ready bound after rst_n: synchronizer, 256-cycle sweep and a margin for the hand-over
  localparam int READY_MIN_CYCLES = 256;
  localparam int READY_MAX_CYCLES = 280;

  // Reads of each fresh ID in the power-virus window; twelve make the window about 3.5 us
  localparam int VIRUS_PROBES = 12;

  // Power-virus beats of fresh IDs, and those left out of the window at each end
  localparam int VIRUS_BEATS = (MAX_EDGES - MAX_NODES / 2) / 4;
  localparam int VIRUS_MARGIN_BEATS = 24;

  // Clocks and resets
  logic clk;
  logic pclk;
  logic tck;
  logic rst_n;
  logic preset_n;
  logic trst_n;
  real period_ns;
  real pclk_phase_ns;
  real tck_phase_ns;

  // Ports of the design
  logic s_edge_tvalid;
  wire s_edge_tready;
  logic [255:0] s_edge_tdata;
  logic [31:0] s_edge_tkeep;
  logic s_edge_tlast;
  wire m_node_tvalid;
  logic m_node_tready;
  wire [255:0] m_node_tdata;
  wire [31:0] m_node_tkeep;
  wire m_node_tlast;
  wire m_csr_tvalid;
  wire m_csr_tready;
  wire [127:0] m_csr_tdata;
  wire [15:0] m_csr_tkeep;
  wire [1:0] m_csr_tuser;
  wire m_csr_tlast;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic tms;
  logic tdi_drive;
  wire dut_tdi;
  wire dut_tdo;
  wire tdo_bench;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  logic csr_ready_q;
  logic csr_stall_q;
  bit csr_stall_columns;
  bit chain_on;

  sru dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_edge_tvalid(s_edge_tvalid),
    .s_edge_tready(s_edge_tready),
    .s_edge_tdata(s_edge_tdata),
    .s_edge_tkeep(s_edge_tkeep),
    .s_edge_tlast(s_edge_tlast),
    .m_node_tvalid(m_node_tvalid),
    .m_node_tready(m_node_tready),
    .m_node_tdata(m_node_tdata),
    .m_node_tkeep(m_node_tkeep),
    .m_node_tlast(m_node_tlast),
    .m_csr_tvalid(m_csr_tvalid),
    .m_csr_tready(m_csr_tready),
    .m_csr_tdata(m_csr_tdata),
    .m_csr_tkeep(m_csr_tkeep),
    .m_csr_tuser(m_csr_tuser),
    .m_csr_tlast(m_csr_tlast),
    .pclk(pclk),
    .preset_n(preset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(dut_tdi),
    .tdo(dut_tdo),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Daisy chain of neighbour TAPs
  wire [CHAIN_MODELS-1:0] chain_tdo;

  genvar chain_index;
  generate
    for (chain_index = 0; chain_index < CHAIN_MODELS; chain_index++) begin : chain
      wire model_tdi;
      if (chain_index == 0) begin : from_tdi
        assign model_tdi = tdi_drive;
      end else if (chain_index == CHAIN_BEFORE) begin : after_dut
        assign model_tdi = dut_tdo;
      end else begin : from_previous
        assign model_tdi = chain_tdo[chain_index-1];
      end
      sru_tap_model u_tap (
        .tck(tck),
        .trst_n(trst_n),
        .tms(tms),
        .tdi(model_tdi),
        .tdo(chain_tdo[chain_index])
      );
    end
  endgenerate

  assign dut_tdi = chain_on ? chain_tdo[CHAIN_BEFORE-1] : tdi_drive;
  assign tdo_bench = chain_on ? chain_tdo[CHAIN_MODELS-1] : dut_tdo;

  // Hold column beats while the stall is on
  // The stall flag is registered so that it never changes in the same step as the clock edge.
  assign m_csr_tready = csr_ready_q & !(csr_stall_q && m_csr_tvalid === 1'b1 &&
                                        m_csr_tuser === 2'd1);

  // ------------------------------------------------------------------
  // Bench state

  string test_name;
  int unsigned seed;
  int errors;
  longint cycle;

  bit judge_core;
  bit judge_apb;
  bit judge_tap;

  sru_chunk drive_queue [$];
  sru_chunk drive_chunk;
  int drive_beat;
  int drive_ordinal;
  bit drive_abort;
  bit drive_pause;
  int edge_gap_percent;
  int node_ready_percent;
  int csr_ready_percent;
  bit node_hold;
  bit csr_hold;

  sru_chunk pending_chunks [$];
  sru_node_record node_done [$];
  sru_csr_record csr_done [$];
  sru_node_record node_current;
  sru_csr_record csr_current;
  sru_chunk last_checked;
  int accepted_chunks;
  int node_chunks_completed;
  int chunks_checked;
  int chunks_lost;
  longint ids_accepted;

  int milestone_low;
  int milestone_high;
  longint milestone_low_cycle;
  longint milestone_high_cycle;
  longint milestone_low_ids;
  longint milestone_high_ids;

  bit node_stalled;
  logic [255:0] node_stall_data;
  logic [31:0] node_stall_keep;
  logic node_stall_last;
  bit csr_stalled;
  logic [127:0] csr_stall_data;
  logic [15:0] csr_stall_keep;
  logic [1:0] csr_stall_user;
  logic csr_stall_last;

  int reset_edges;
  bit beat_since_reset;
  bit ready_tracking;
  bit ready_bound_expected;
  int ready_wait_cycles;
  int last_ready_delay;
  longint first_beat_after_reset_cycle;

  int cfg_node_limit;
  int cfg_edge_limit;
  bit apb_lock;
  longint perf_ids_expected;
  longint last_node_status_cycle;

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    errors++;
    $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $error("bench stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  task automatic finish_test();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Edge input driver

  function automatic bit beat_may_go(sru_chunk chunk, int beat);
    int wait_pairs;
    if (drive_pause)
      return 1'b0;
    if (beat >= chunk.beat_data.size())
      return 1'b0;
    wait_pairs = chunk.beat_wait_pairs[beat];
    if (wait_pairs > 0) begin
      if (node_chunks_completed > drive_ordinal)
        return 1'b1;
      if (node_chunks_completed < drive_ordinal)
        return 1'b0;
      if (node_current.global_id.size() < wait_pairs)
        return 1'b0;
    end
    return !chance(edge_gap_percent);
  endfunction

  always @(posedge clk) begin : edge_driver
    bit advance;
    cycle++;
    advance = 1'b0;
    if (drive_abort) begin
      drive_abort = 1'b0;
      drive_chunk = null;
      s_edge_tvalid <= 1'b0;
    end else begin
      if (s_edge_tvalid === 1'b1 && s_edge_tready === 1'b1) begin
        if (rst_n !== 1'b1)
          fail("edge beat accepted while rst_n is low");
        if (drive_beat == 0) begin
          drive_chunk.first_beat_cycle = cycle;
          pending_chunks.push_back(drive_chunk);
          accepted_chunks++;
          if (!beat_since_reset)
            first_beat_after_reset_cycle = cycle;
        end
        beat_since_reset = 1'b1;
        ids_accepted += 2 * drive_chunk.present_edges(drive_beat);
        if (drive_chunk.beat_last[drive_beat]) begin
          drive_chunk.last_beat_cycle = cycle;
          drive_chunk = null;
        end else begin
          drive_beat++;
        end
        advance = 1'b1;
      end
      if (s_edge_tvalid !== 1'b1 || advance) begin
        if (drive_chunk == null && drive_queue.size() > 0) begin
          drive_chunk = drive_queue.pop_front();
          drive_beat = 0;
          drive_ordinal = accepted_chunks;
        end
        if (drive_chunk != null && beat_may_go(drive_chunk, drive_beat)) begin
          s_edge_tvalid <= 1'b1;
          s_edge_tdata <= drive_chunk.beat_data[drive_beat];
          s_edge_tkeep <= drive_chunk.beat_keep[drive_beat];
          s_edge_tlast <= drive_chunk.beat_last[drive_beat];
        end else begin
          s_edge_tvalid <= 1'b0;
        end
      end
    end
  end

  // Output ready drivers
  always @(posedge clk) begin
    if (node_hold)
      m_node_tready <= 1'b0;
    else if (node_ready_percent >= 100)
      m_node_tready <= 1'b1;
    else
      m_node_tready <= chance(node_ready_percent);
    if (csr_hold)
      csr_ready_q <= 1'b0;
    else if (csr_ready_percent >= 100)
      csr_ready_q <= 1'b1;
    else
      csr_ready_q <= chance(csr_ready_percent);
    csr_stall_q <= csr_stall_columns;
  end

  // ------------------------------------------------------------------
  // Matching of the two output streams with the input chunks

  function automatic void match_chunks();
    sru_chunk chunk;
    sru_node_record node_map;
    sru_csr_record csr;
    string message;
    string flags;
    while (node_done.size() > 0 && csr_done.size() > 0) begin
      if (pending_chunks.size() == 0) begin
        fail("output streams ended a chunk that never entered");
        node_done.delete();
        csr_done.delete();
        return;
      end
      chunk = pending_chunks.pop_front();
      node_map = node_done.pop_front();
      csr = csr_done.pop_front();
      message = chunk.check(node_map, csr);
      chunks_checked++;
      last_checked = chunk;
      perf_ids_expected += 2 * chunk.expected_edges;
      if (message != "") begin
        fail($sformatf("chunk %s: %s", chunk.name, message));
      end else begin
        flags = "";
        if (chunk.expected_node_over)
          flags = {flags, ", node over"};
        if (chunk.expected_edge_over)
          flags = {flags, ", edge over"};
        note($sformatf("chunk %s correct: %0d nodes, %0d edges, %0d kept, lookup %0d cycles%s",
                       chunk.name, chunk.expected_nodes, chunk.expected_edges, csr.kept,
                       node_map.status_cycle - chunk.first_beat_cycle, flags));
      end
      last_node_status_cycle = node_map.status_cycle;
    end
  endfunction

  // Drop every chunk in flight at a core reset
  function automatic void flush_core();
    chunks_lost += pending_chunks.size();
    drive_queue.delete();
    drive_abort = 1'b1;
    pending_chunks.delete();
    node_done.delete();
    csr_done.delete();
    node_current = new();
    csr_current = new();
    accepted_chunks = 0;
    node_chunks_completed = 0;
    drive_ordinal = 0;
    beat_since_reset = 1'b0;
    first_beat_after_reset_cycle = 0;
    node_stalled = 1'b0;
    csr_stalled = 1'b0;
  endfunction

  function automatic int keep_fields(logic [31:0] keep, int width, int fields);
    for (int count = 0; count <= fields; count++)
      if (keep == 32'((64'h1 << (width * count)) - 1))
        return count;
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // Output monitors

  always @(posedge clk) begin : output_monitor
    int fields;
    logic [31:0] high_word;
    if (rst_n !== 1'b1) begin
      reset_edges++;
      if (judge_core && reset_edges >= 4) begin
        if (m_node_tvalid !== 1'b0)
          fail("m_node_tvalid not low during rst_n");
        if (m_csr_tvalid !== 1'b0)
          fail("m_csr_tvalid not low during rst_n");
      end
      if (judge_core && s_edge_tready !== 1'b0)
        fail("s_edge_tready not low during rst_n");
      node_stalled = 1'b0;
      csr_stalled = 1'b0;
    end else if (judge_core) begin
      reset_edges = 0;
      if ($isunknown(s_edge_tready) || $isunknown(m_node_tvalid) || $isunknown(m_csr_tvalid))
        fail($sformatf("unknown handshake: s_edge_tready %b m_node_tvalid %b m_csr_tvalid %b",
                       s_edge_tready, m_node_tvalid, m_csr_tvalid));
      if (!beat_since_reset && (m_node_tvalid === 1'b1 || m_csr_tvalid === 1'b1))
        fail("output valid with no chunk since reset");

      // Ready delay after rst_n
      if (ready_tracking) begin
        ready_wait_cycles++;
        if (s_edge_tready === 1'b1) begin
          ready_tracking = 1'b0;
          last_ready_delay = ready_wait_cycles;
          if (ready_wait_cycles < READY_MIN_CYCLES)
            fail($sformatf("s_edge_tready rose %0d cycles after rst_n, before the sweep could end",
                           ready_wait_cycles));
          if (ready_bound_expected && ready_wait_cycles > READY_MAX_CYCLES)
            fail($sformatf("s_edge_tready rose %0d cycles after rst_n, bound %0d",
                           ready_wait_cycles, READY_MAX_CYCLES));
        end else if (ready_bound_expected && ready_wait_cycles == READY_MAX_CYCLES + 1) begin
          fail($sformatf("s_edge_tready still low %0d cycles after rst_n", READY_MAX_CYCLES));
        end
      end

      // Node map stream
      if (node_stalled) begin
        if (m_node_tvalid !== 1'b1 || m_node_tdata !== node_stall_data ||
            m_node_tkeep !== node_stall_keep || m_node_tlast !== node_stall_last)
          fail("m_node changed while tvalid and not tready");
      end
      node_stalled = m_node_tvalid === 1'b1 && m_node_tready !== 1'b1;
      node_stall_data = m_node_tdata;
      node_stall_keep = m_node_tkeep;
      node_stall_last = m_node_tlast;
      if (m_node_tvalid === 1'b1 && m_node_tready === 1'b1) begin
        if ($isunknown(m_node_tlast) || $isunknown(m_node_tkeep))
          fail("m_node beat with unknown tlast or tkeep");
        if (m_node_tlast === 1'b1) begin
          if (m_node_tkeep !== 32'h000000FF)
            fail($sformatf("node map status beat with tkeep %h", m_node_tkeep));
          if (m_node_tdata[63:32] !== 32'hFFFFFFFF || m_node_tdata[255:64] !== '0)
            fail($sformatf("node map status beat data %h", m_node_tdata));
          node_current.status = m_node_tdata[31:0];
          node_current.status_cycle = cycle;
          node_done.push_back(node_current);
          node_current = new();
          node_chunks_completed++;
          if (node_chunks_completed > accepted_chunks)
            fail("node map status beat for a chunk that never entered");
          match_chunks();
        end else begin
          fields = keep_fields(m_node_tkeep, 8, 4);
          if (fields < 1)
            fail($sformatf("node map pair beat with tkeep %h", m_node_tkeep));
          for (int f = 0; f < fields; f++) begin
            high_word = m_node_tdata[64*f+32 +: 32];
            if ($isunknown(m_node_tdata[64*f +: 64]))
              fail($sformatf("node map pair %0d has unknown bits", f));
            if (high_word[31:11] !== 21'h0)
              fail($sformatf("node map pair high word %h", high_word));
            node_current.global_id.push_back(m_node_tdata[64*f +: 32]);
            node_current.local_id.push_back(int'(high_word[10:0]));
            if (node_current.global_id.size() == milestone_low) begin
              milestone_low_cycle = cycle;
              milestone_low_ids = ids_accepted;
            end
            if (node_current.global_id.size() == milestone_high) begin
              milestone_high_cycle = cycle;
              milestone_high_ids = ids_accepted;
            end
          end
        end
      end

      // CSR stream
      if (csr_stalled) begin
        if (m_csr_tvalid !== 1'b1 || m_csr_tdata !== csr_stall_data ||
            m_csr_tkeep !== csr_stall_keep || m_csr_tuser !== csr_stall_user ||
            m_csr_tlast !== csr_stall_last)
          fail("m_csr changed while tvalid and not tready");
      end
      csr_stalled = m_csr_tvalid === 1'b1 && m_csr_tready !== 1'b1;
      csr_stall_data = m_csr_tdata;
      csr_stall_keep = m_csr_tkeep;
      csr_stall_user = m_csr_tuser;
      csr_stall_last = m_csr_tlast;
      if (m_csr_tvalid === 1'b1 && m_csr_tready === 1'b1) begin
        if ($isunknown(m_csr_tlast) || $isunknown(m_csr_tkeep) || $isunknown(m_csr_tuser))
          fail("m_csr beat with unknown tlast, tkeep or tuser");
        if (m_csr_tuser === 2'd2) begin
          if (m_csr_tlast !== 1'b1)
            fail("CSR status beat without tlast");
          if (m_csr_tkeep !== 16'h003F)
            fail($sformatf("CSR status beat with tkeep %h", m_csr_tkeep));
          if (m_csr_tdata[127:48] !== '0)
            fail($sformatf("CSR status beat data %h", m_csr_tdata));
          if (csr_current.offset_beats == 0)
            fail("CSR status beat without row offsets");
          csr_current.status = m_csr_tdata[31:0];
          csr_current.kept = int'(m_csr_tdata[47:32]);
          csr_current.status_cycle = cycle;
          csr_done.push_back(csr_current);
          csr_current = new();
          match_chunks();
        end else begin
          if (m_csr_tlast !== 1'b0)
            fail("tlast on a CSR data beat");
          if (m_csr_tuser === 2'd3)
            fail("CSR beat with tuser 3");
          fields = keep_fields({16'h0, m_csr_tkeep}, 2, 8);
          if (fields < 1)
            fail($sformatf("CSR data beat with tkeep %h", m_csr_tkeep));
          if (m_csr_tuser === 2'd1 && csr_current.section == 0) begin
            if (csr_current.offset_beats == 0)
              fail("CSR columns before row offsets");
            csr_current.section = 1;
            csr_current.partial_seen = 1'b0;
          end
          if (m_csr_tuser === 2'd0 && csr_current.section != 0)
            fail("CSR row offsets after columns");
          if (csr_current.partial_seen)
            fail("CSR beat after a partial beat of the same section");
          if (fields < 8)
            csr_current.partial_seen = 1'b1;
          if (m_csr_tuser === 2'd0)
            csr_current.offset_beats++;
          for (int f = 0; f < fields; f++) begin
            if (m_csr_tuser === 2'd0)
              csr_current.offsets.push_back(int'(m_csr_tdata[16*f +: 16]));
            else
              csr_current.columns.push_back(int'(m_csr_tdata[16*f +: 16]));
          end
        end
      end
    end
  end

  // Reset edges of the core
  always @(negedge rst_n) begin
    if (judge_core) begin
      flush_core();
      ready_tracking = 1'b0;
      #0.001;
      if (s_edge_tready !== 1'b0)
        fail("s_edge_tready did not fall with rst_n");
    end
  end

  always @(posedge rst_n) begin
    ready_tracking = 1'b1;
    ready_wait_cycles = 0;
  end

  // APB reset and ready
  always @(posedge pclk) begin
    if (judge_apb && preset_n !== 1'b1 && apb_pready !== 1'b0)
      fail("apb_pready not low during preset_n");
  end

  always @(negedge preset_n) begin
    if (judge_apb) begin
      #0.001;
      if (apb_pready !== 1'b0)
        fail("apb_pready did not fall with preset_n");
    end
  end

  // TDO moves only on the falling edge of tck
  always @(dut_tdo) begin
    if (judge_tap && trst_n === 1'b1 && tck === 1'b1)
      fail("tdo changed while tck is high");
  end

  // ------------------------------------------------------------------
  // Waits

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_pairs(input int pairs, input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while (node_current.global_id.size() < pairs) begin
      @(posedge clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: only %0d of %0d pairs after %0d cycles", what,
                       node_current.global_id.size(), pairs, timeout_cycles));
        return;
      end
    end
  endtask

  task automatic wait_checked(input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while (drive_queue.size() > 0 || drive_chunk != null || pending_chunks.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: chunks not complete after %0d cycles (%0d queued, %0d in flight, %0d node maps and %0d CSR streams waiting, %0d checked)",
                       what, timeout_cycles, drive_queue.size(), pending_chunks.size(),
                       node_done.size(), csr_done.size(), chunks_checked));
        return;
      end
    end
  endtask

  task automatic wait_core_ready(input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while (s_edge_tready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: s_edge_tready low for %0d cycles", what, timeout_cycles));
        return;
      end
    end
  endtask

  task automatic send_chunk(input sru_chunk chunk);
    drive_queue.push_back(chunk);
  endtask

  task automatic run_chunk(input sru_chunk chunk, input int timeout_cycles);
    int checked_before;
    checked_before = chunks_checked;
    send_chunk(chunk);
    wait_checked(timeout_cycles, chunk.name);
    if (chunks_checked == checked_before)
      fail($sformatf("chunk %s was never checked", chunk.name));
  endtask

  // ------------------------------------------------------------------
  // APB master

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic slave_error,
                            output int waits, output bit aborted);
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1'b1;
    waits = 0;
    aborted = 1'b0;
    read_data = 32'h0;
    slave_error = 1'b0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (preset_n !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        slave_error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB access to %h: no pready after 64 cycles", address));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_lock = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input bit expect_error);
    logic [31:0] read_data;
    logic slave_error;
    int waits;
    bit aborted;
    apb_access(1'b1, address, data, read_data, slave_error, waits, aborted);
    if (aborted)
      fail($sformatf("APB write %h: cut by preset_n", address));
    else if (waits != 0)
      fail($sformatf("APB write %h: %0d wait states", address, waits));
    else if (slave_error !== expect_error)
      fail($sformatf("APB write %h = %h: pslverr %b, expected %b", address, data, slave_error,
                     expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic slave_error;
    int waits;
    bit aborted;
    apb_access(1'b0, address, 32'h0, data, slave_error, waits, aborted);
    if (aborted)
      fail($sformatf("APB read %h: cut by preset_n", address));
    else if (waits != 0)
      fail($sformatf("APB read %h: %0d wait states", address, waits));
    else if (slave_error !== 1'b0)
      fail($sformatf("APB read %h: pslverr", address));
    if ($isunknown(data))
      fail($sformatf("APB read %h: unknown data %h", address, data));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data,
                     expected, mask));
  endtask

  // Program the limits and give the update time to reach the core
  task automatic set_limits(input int node_limit, input int edge_limit);
    apb_write(ADDR_NODE_LIMIT, 32'(node_limit), 1'b0);
    apb_write(ADDR_EDGE_LIMIT, 32'(edge_limit), 1'b0);
    cfg_node_limit = node_limit & 12'hFFF;
    cfg_edge_limit = edge_limit & 12'hFFF;
    wait_pclk(40);
  endtask

  function automatic void config_defaults();
    cfg_node_limit = MAX_NODES;
    cfg_edge_limit = MAX_EDGES;
  endfunction

  task automatic clear_perf();
    apb_write(ADDR_PERF_CTRL, 32'h1, 1'b0);
    wait_pclk(40);
  endtask

  // Read PERF_BANK_BUSY together with the PERF_CYCLES of the same status snapshot. A read
  // takes 3 pclk cycles and the snapshot is renewed every 6, so PERF_BANK_BUSY read straight
  // after PERF_CYCLES has changed comes from the snapshot that changed it.
  task automatic read_busy_snapshot(output logic [31:0] busy, output logic [31:0] cycles);
    logic [31:0] cycles_before;
    apb_read(ADDR_PERF_CYCLES, cycles_before);
    for (int attempt = 0; attempt < 8; attempt++) begin
      apb_read(ADDR_PERF_CYCLES, cycles);
      if (cycles != cycles_before) begin
        apb_read(ADDR_PERF_BANK_BUSY, busy);
        return;
      end
    end
    fail("PERF_CYCLES did not advance in 8 reads");
  endtask

  // ------------------------------------------------------------------
  // TAP driver

  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi_drive <= tdi_value;
    @(posedge tck);
    tdo_value = tdo_bench;
  endtask

  task automatic tap_move(input logic tms_value);
    logic ignored;
    tap_clock(tms_value, 1'b0, ignored);
  endtask

  // Reset by TMS and park in Run-Test/Idle
  task automatic tap_reset();
    repeat (5)
      tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_shift(input logic [639:0] data, input int length,
                           output logic [639:0] captured);
    logic bit_out;
    captured = '0;
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data[i], bit_out);
      captured[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_scan_ir(input logic [639:0] data, input int length,
                             output logic [639:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(data, length, captured);
  endtask

  task automatic tap_scan_dr(input logic [639:0] data, input int length,
                             output logic [639:0] captured);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(data, length, captured);
  endtask

  // Instruction of this block, neighbours in BYPASS
  task automatic tap_instruction(input logic [7:0] code);
    logic [639:0] data;
    logic [639:0] captured;
    if (!chain_on) begin
      tap_scan_ir({632'h0, code}, 8, captured);
    end else begin
      data = '0;
      for (int p = 0; p < CHAIN_MODELS + 1; p++)
        data[8*p +: 8] = (p == CHAIN_MODELS - CHAIN_BEFORE) ? code : IR_BYPASS;
      tap_scan_ir(data, 8 * (CHAIN_MODELS + 1), captured);
    end
    for (int p = 0; p < (chain_on ? CHAIN_MODELS + 1 : 1); p++)
      if (captured[8*p +: 8] !== 8'h01)
        fail($sformatf("IR capture of chain position %0d is %h", p, captured[8*p +: 8]));
  endtask

  // Data register of this block, neighbours in BYPASS
  task automatic tap_data(input logic [63:0] data, input int length, output logic [63:0] captured);
    logic [639:0] shifted;
    logic [639:0] vector;
    int lead_bits;
    lead_bits = chain_on ? CHAIN_MODELS - CHAIN_BEFORE : 0;
    vector = '0;
    vector[lead_bits +: 64] = data;
    tap_scan_dr(vector, length + (chain_on ? CHAIN_MODELS : 0), shifted);
    captured = shifted[lead_bits +: 64];
    if (length < 64)
      captured = captured & ((64'h1 << length) - 1);
    if (chain_on && shifted[CHAIN_MODELS-CHAIN_BEFORE-1:0] !== '0)
      fail($sformatf("bypass bits after this block are %b",
                     shifted[CHAIN_MODELS-CHAIN_BEFORE-1:0]));
  endtask

  task automatic mbist_request(input bit value);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_CTRL);
    tap_data({63'h0, value}, 1, captured);
  endtask

  task automatic mbist_status(output logic [17:0] status);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(64'h0, 18, captured);
    status = captured[17:0];
  endtask

  task automatic read_idcode(input string what);
    logic [63:0] captured;
    tap_data(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE %h", what, captured[31:0]));
  endtask

  // ------------------------------------------------------------------
  // Chunk builders

  function automatic sru_chunk new_chunk(string name);
    sru_chunk chunk;
    chunk = new(name, cfg_node_limit, cfg_edge_limit);
    return chunk;
  endfunction

  function automatic void fresh_ids(int count, ref logic [31:0] ids [$]);
    bit taken [logic [31:0]];
    logic [31:0] id;
    foreach (ids[i])
      taken[ids[i]] = 1'b1;
    while (count > 0) begin
      id = rand32();
      if (!taken.exists(id)) begin
        taken[id] = 1'b1;
        ids.push_back(id);
        count--;
      end
    end
  endfunction

  function automatic void shuffle(ref logic [31:0] items [$]);
    logic [31:0] swap;
    int other;
    for (int i = items.size() - 1; i > 0; i--) begin
      other = rand_below(i + 1);
      swap = items[i];
      items[i] = items[other];
      items[other] = swap;
    end
  endfunction

  // Every ID at least once, the rest drawn from the same set, in random order
  function automatic sru_chunk build_chunk(string name, int edges, logic [31:0] ids [$]);
    sru_chunk chunk;
    logic [31:0] uses [$];
    uses = ids;
    while (uses.size() < 2 * edges)
      uses.push_back(ids[rand_below(ids.size())]);
    while (uses.size() > 2 * edges)
      void'(uses.pop_back());
    shuffle(uses);
    chunk = new_chunk(name);
    for (int e = 0; e < edges; e++)
      chunk.add_edge(uses[2*e], uses[2*e+1]);
    chunk.close(1'b0);
    return chunk;
  endfunction

  function automatic sru_chunk random_chunk(string name, int edges, int nodes);
    logic [31:0] ids [$];
    if (nodes > 2 * edges)
      nodes = 2 * edges;
    fresh_ids(nodes, ids);
    return build_chunk(name, edges, ids);
  endfunction

  // Fresh ID whose home bank is given, and whose predicted probe count is at least min_probes
  function automatic logic [31:0] id_for_bank(int bank, int min_probes, sru_table_model table_model,
                                               ref bit taken [logic [31:0]]);
    logic [31:0] id;
    logic [31:0] best;
    int best_probes;
    int probes;
    best = 32'h0;
    best_probes = -1;
    for (int attempt = 0; attempt < 1200; attempt++) begin
      id = rand32();
      if (taken.exists(id) || home_bank(id) != bank)
        continue;
      probes = table_model.probes_to_free(id);
      if (probes > best_probes) begin
        best = id;
        best_probes = probes;
      end
      if (probes >= min_probes)
        break;
    end
    taken[best] = 1'b1;
    return best;
  endfunction

  // ------------------------------------------------------------------
  // Throughput

  task automatic test_throughput();
    sru_chunk chunk;
    real whole;
    real window;
    logic [31:0] perf_cycles;
    logic [31:0] perf_ids;
    logic [31:0] perf_stall;
    logic [31:0] perf_arb;
    logic [31:0] perf_collision;
    logic [31:0] perf_credit;
    logic [31:0] perf_busy;
    note("throughput: 2048 edges, 1536 random nodes, loader always ready");
    clear_perf();
    chunk = random_chunk("throughput", MAX_EDGES, MAX_NODES);
    milestone_low = 1434;
    milestone_high = 1536;
    run_chunk(chunk, 40000);
    if (last_checked != chunk)
      return;
    whole = real'(2 * MAX_EDGES) / real'(last_node_status_cycle - chunk.first_beat_cycle);
    $display("FIGURE lookup_ids_per_cycle %0.3f", whole);
    if (milestone_high_cycle > milestone_low_cycle) begin
      window = real'(milestone_high_ids - milestone_low_ids) /
               real'(milestone_high_cycle - milestone_low_cycle);
      $display("FIGURE lookup_ids_per_cycle_last_nodes %0.3f", window);
    end else begin
      fail("throughput: node milestones 1434 and 1536 not seen in order");
    end
    if (whole < 1.5)
      fail($sformatf("throughput %0.3f IDs per cycle, below 1.5", whole));

    // Report the counters by cause
    wait_pclk(40);
    apb_read(ADDR_PERF_CYCLES, perf_cycles);
    apb_read(ADDR_PERF_IDS, perf_ids);
    apb_read(ADDR_PERF_STALL, perf_stall);
    apb_read(ADDR_PERF_REPLAY_ARB, perf_arb);
    apb_read(ADDR_PERF_REPLAY_COLL, perf_collision);
    apb_read(ADDR_PERF_REPLAY_CREDIT, perf_credit);
    apb_read(ADDR_PERF_BANK_BUSY, perf_busy);
    note($sformatf("counters: lookup cycles %0d, IDs %0d, stall %0d, lost arbitration %0d, collision %0d, no credit %0d, bank busy %0d",
                   perf_cycles, perf_ids, perf_stall, perf_arb, perf_collision, perf_credit,
                   perf_busy));
    if (perf_ids != 2 * MAX_EDGES)
      fail($sformatf("PERF_IDS %0d, expected %0d", perf_ids, 2 * MAX_EDGES));
  endtask

  // ------------------------------------------------------------------
  // Power virus

  task automatic test_power_virus();
    sru_chunk chunk;
    sru_table_model table_model;
    bit taken [logic [31:0]];
    int free_rows [8][$];
    logic [31:0] src [4];
    logic [31:0] dst [4];
    logic [31:0] ids [8];
    logic [10:0] home;
    logic [10:0] step;
    logic [10:0] slot;
    logic [31:0] key;
    logic [31:0] busy_start;
    logic [31:0] cycles_start;
    logic [31:0] busy_end;
    logic [31:0] cycles_end;
    logic [31:0] busy_total;
    logic [31:0] cycles_total;
    logic [31:0] arbitration;
    logic [31:0] collisions;
    logic [31:0] credits;
    real start_ns;
    real end_ns;
    int bank;
    int pick;
    int row;
    int waited;
    int last_bank;
    logic [10:0] last_slot;
    bit found;
    note($sformatf("power virus: 1536 inserts on their home slots, then fresh IDs of %0d reads each",
                   VIRUS_PROBES));
    table_model = new();
    table_model.clear();
    for (int b = 0; b < 8; b++)
      for (int r = 0; r < 256; r++)
        free_rows[b].push_back(r);
    chunk = new_chunk("power_virus");

    // Fill three quarters of the table, each key on its own home slot
    for (int beat = 0; beat < MAX_NODES / 8; beat++) begin
      for (int lane = 0; lane < 8; lane++) begin
        bank = (lane + beat) % 8;
        pick = rand_below(free_rows[bank].size());
        row = free_rows[bank][pick];
        free_rows[bank].delete(pick);
        home = 11'(row * 8 + bank);
        do
          key = key_with(home, 11'(2 * rand_below(1024) + 1));
        while (taken.exists(key));
        taken[key] = 1'b1;
        table_model.occupied[home] = 1'b1;
        ids[lane] = key;
      end
      for (int e = 0; e < 4; e++) begin
        src[e] = ids[2*e];
        dst[e] = ids[2*e+1];
      end
      chunk.add_beat(4'hF, src, dst, 1'b0, 0);
    end

    // Fresh IDs past the node limit. Lane k starts in bank k with a step of 1 mod 8, so the
    // lanes stay in step and read eight different banks in every cycle. When two IDs of one
    // lane end on the same free slot a few cycles apart, the later one finds the slot taken
    // and probes on, which puts its lane out of step. Each lane therefore ends its IDs on the
    // free slots of one bank in turn.
    for (int beat = 0; beat < VIRUS_BEATS; beat++) begin
      for (int lane = 0; lane < 8; lane++) begin
        last_bank = (lane + VIRUS_PROBES - 1) % 8;
        last_slot = 11'(free_rows[last_bank][beat % free_rows[last_bank].size()] * 8 + last_bank);
        found = 1'b0;
        for (int attempt = 0; attempt < 20000 && !found; attempt++) begin
          step = 11'(rand_below(256) * 8 + 1);
          home = last_slot - 11'(VIRUS_PROBES - 1) * step;
          found = 1'b1;
          slot = home;
          for (int probe = 0; probe < VIRUS_PROBES - 1; probe++) begin
            if (!table_model.occupied[slot])
              found = 1'b0;
            slot = slot + step;
          end
        end
        if (!found)
          fail("power virus: no probe sequence of the planned length found");
        do
          key = key_with(home, step);
        while (taken.exists(key));
        if (hash_home(key) !== home || hash_step(key) !== step)
          fail($sformatf("power virus: key %h hashes to %h step %h, planned %h step %h", key,
                         hash_home(key), hash_step(key), home, step));
        taken[key] = 1'b1;
        ids[lane] = key;
      end
      for (int e = 0; e < 4; e++) begin
        src[e] = ids[2*e];
        dst[e] = ids[2*e+1];
      end
      chunk.add_beat(4'hF, src, dst, beat == VIRUS_BEATS - 1,
                     beat == 0 ? MAX_NODES : 0);
    end
    clear_perf();
    send_chunk(chunk);

    // Open the window once the fresh IDs have kept every lane full for a while. The status
    // snapshot can be 16 pclk cycles old, which the margin covers.
    waited = 0;
    while (!(drive_chunk == chunk && drive_beat >= MAX_NODES / 8 + VIRUS_MARGIN_BEATS) &&
           waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    start_ns = $realtime;
    read_busy_snapshot(busy_start, cycles_start);

    // Close it while the last beats still wait at the input
    waited = 0;
    while (!(drive_chunk == chunk &&
             drive_beat >= MAX_NODES / 8 + VIRUS_BEATS - VIRUS_MARGIN_BEATS) && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    end_ns = $realtime;
    read_busy_snapshot(busy_end, cycles_end);
    if (node_chunks_completed != 0)
      fail("power virus: lookup ended inside the window");
    $display("FIGURE virus_start_ns %0.1f", start_ns);
    $display("FIGURE virus_end_ns %0.1f", end_ns);
    if (cycles_end > cycles_start)
      $display("FIGURE virus_bank_busy_share %0.3f",
               real'(busy_end - busy_start) / (8.0 * real'(cycles_end - cycles_start)));
    else
      fail("power virus: PERF_CYCLES did not advance in the window");
    if (end_ns - start_ns < 2000.0)
      fail($sformatf("power virus window %0.1f ns, shorter than 2 us", end_ns - start_ns));
    wait_checked(40000, "power virus");
    wait_pclk(40);
    apb_read(ADDR_PERF_BANK_BUSY, busy_total);
    apb_read(ADDR_PERF_CYCLES, cycles_total);
    apb_read(ADDR_PERF_REPLAY_ARB, arbitration);
    apb_read(ADDR_PERF_REPLAY_COLL, collisions);
    apb_read(ADDR_PERF_REPLAY_CREDIT, credits);
    note($sformatf("power virus: bank busy %0d, sweep included, over %0d lookup cycles (share %0.3f), lost arbitration %0d, collisions %0d, no credit %0d",
                   busy_total, cycles_total, real'(busy_total) / (8.0 * real'(cycles_total)),
                   arbitration, collisions, credits));
  endtask

  // ------------------------------------------------------------------
  // Memory BIST

  task automatic run_bist_to_end(input int timeout_us, output logic [17:0] status,
                                 output longint last_busy_cycle);
    realtime started;
    longint poll_cycle;
    bit apb_busy_seen;
    logic [31:0] data;
    started = $realtime;
    last_busy_cycle = cycle;
    apb_busy_seen = 1'b0;
    forever begin
      poll_cycle = cycle;
      mbist_status(status);
      if (status[0] === 1'b1) begin
        last_busy_cycle = poll_cycle;
        if (!apb_busy_seen) begin
          apb_read(ADDR_STATUS, data);
          apb_busy_seen = 1'b1;
          if (data[3] !== 1'b1)
            fail($sformatf("STATUS.BIST_BUSY low while the TAP reports busy (STATUS %h)", data));
        end
      end
      if (status[1] === 1'b1 && status[0] === 1'b0)
        break;
      if ($realtime - started > timeout_us * 1000.0) begin
        fail($sformatf("BIST not done after %0d us (status %b)", timeout_us, status));
        break;
      end
      #(2000);
    end
  endtask

  task automatic check_bist_pass(input logic [17:0] status, input string what);
    if (status[1] !== 1'b1 || status[2] !== 1'b1 || status[3] !== 1'b0 || status[17:4] !== 14'h0)
      fail($sformatf("%s: BIST status busy %b done %b pass %b aborted %b fail %b", what, status[0],
                     status[1], status[2], status[3], status[17:4]));
    else
      note($sformatf("%s: BIST passed on all 14 macros", what));
  endtask

  task automatic test_mbist();
    logic [17:0] status;
    logic [63:0] captured;
    longint last_busy;
    sru_chunk chunk;
    note("mbist: March C- on all macros through the TAP");
    mbist_status(status);
    if (status !== 18'h0)
      fail($sformatf("BIST status before any run %h", status));
    mbist_request(1'b1);
    tap_instruction(IR_MBIST_CTRL);
    tap_data(64'h1, 1, captured);
    if (captured[0] !== 1'b1)
      fail("MBIST_CTRL does not capture the run request");
    run_bist_to_end(400, status, last_busy);
    check_bist_pass(status, "mbist");

    // Function returns while the request is still high
    chunk = random_chunk("after_bist", 300, 400);
    run_chunk(chunk, 20000);

    // Status holds after the request falls
    mbist_request(1'b0);
    mbist_status(status);
    check_bist_pass(status, "mbist after the request fell");
    chunk = random_chunk("after_bist_request_low", 200, 250);
    run_chunk(chunk, 20000);
  endtask

  // ------------------------------------------------------------------
  // TAP

  task automatic test_tap();
    logic [639:0] captured;
    logic [639:0] data;
    logic [63:0] dr;
    logic [7:0] codes [5];
    logic bit_out;
    logic [17:0] status;
    sru_chunk chunk;
    note("tap: IDCODE, BYPASS, IR capture, chain of sixteen");
    chain_on = 1'b0;

    // IDCODE after reset by TMS and by trst_n
    tap_reset();
    read_idcode("IDCODE after Test-Logic-Reset");
    @(negedge tck);
    trst_n = 1'b0;
    #(1.0);
    trst_n = 1'b1;
    tap_move(1'b0);
    read_idcode("IDCODE after trst_n");

    // IR capture value
    tap_scan_ir({632'h0, 8'hFF}, 8, captured);
    if (captured[7:0] !== 8'h01)
      fail($sformatf("IR capture %h", captured[7:0]));

    // BYPASS codes
    codes = '{8'h00, 8'hFF, 8'h5A, 8'h04, 8'h80};
    foreach (codes[i]) begin
      tap_instruction(codes[i]);
      tap_data(64'h0000_0000_0000_B5C3, 17, dr);
      if (dr[16:0] !== {16'hB5C3, 1'b0})
        fail($sformatf("BYPASS with IR %h shifts %h", codes[i], dr[16:0]));
    end
    tap_instruction(IR_IDCODE);
    read_idcode("IDCODE by instruction");

    // TDO low outside the shift states
    for (int i = 0; i < 6; i++) begin
      tap_clock(1'b0, 1'b1, bit_out);
      if (bit_out !== 1'b0)
        fail("tdo not low in Run-Test/Idle");
    end
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_clock(1'b0, 1'b1, bit_out);
    tap_clock(1'b0, 1'b1, bit_out);
    if (bit_out !== 1'b0)
      fail("tdo not low in Pause-DR");
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);

    // MBIST registers without a run
    tap_instruction(IR_MBIST_CTRL);
    tap_data(64'h0, 1, dr);
    if (dr[0] !== 1'b0)
      fail("MBIST_CTRL captures a request that was never set");
    tap_instruction(IR_MBIST_STATUS);
    tap_data(64'h3FFFF, 18, dr);
    if (dr[17:0] !== 18'h0)
      fail($sformatf("MBIST_STATUS before any run %h", dr[17:0]));
    tap_data(64'h0, 18, dr);
    if (dr[17:0] !== 18'h0)
      fail($sformatf("MBIST_STATUS took shifted-in bits: %h", dr[17:0]));

    // Chain of sixteen
    @(negedge tck);
    chain_on = 1'b1;
    tap_reset();
    tap_scan_dr(640'h0, 32 * (CHAIN_MODELS + 1), captured);
    for (int p = 0; p < CHAIN_MODELS + 1; p++)
      if (captured[32*p +: 32] !== IDCODE_VALUE)
        fail($sformatf("chain IDCODE at position %0d is %h", p, captured[32*p +: 32]));
    data = '0;
    for (int p = 0; p < CHAIN_MODELS + 1; p++)
      data[8*p +: 8] = IR_BYPASS;
    tap_scan_ir(data, 8 * (CHAIN_MODELS + 1), captured);
    for (int p = 0; p < CHAIN_MODELS + 1; p++)
      if (captured[8*p +: 8] !== 8'h01)
        fail($sformatf("chain IR capture at position %0d is %h", p, captured[8*p +: 8]));
    tap_scan_dr({608'h0, 32'hC0DE_5A11}, 32 + CHAIN_MODELS + 1, captured);
    if (captured[CHAIN_MODELS+1 +: 32] !== 32'hC0DE_5A11 || captured[CHAIN_MODELS:0] !== '0)
      fail($sformatf("chain in BYPASS shifts %h", captured[63:0]));
    tap_instruction(IR_IDCODE);
    read_idcode("IDCODE in the chain");
    tap_instruction(8'h00);
    tap_scan_dr({608'h0, 32'h1234_ABCD}, 32 + CHAIN_MODELS + 1, captured);
    if (captured[CHAIN_MODELS+1 +: 32] !== 32'h1234_ABCD || captured[CHAIN_MODELS:0] !== '0)
      fail($sformatf("chain with this block in BYPASS by 0x00 shifts %h", captured[63:0]));
    tap_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    if (status !== 18'h0)
      fail($sformatf("MBIST_STATUS in the chain %h", status));
    @(negedge tck);
    chain_on = 1'b0;
    tap_reset();

    // Function is untouched
    chunk = random_chunk("after_tap", 100, 150);
    run_chunk(chunk, 20000);
  endtask

  // ------------------------------------------------------------------
  // APB registers

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] chunks;
    logic [31:0] perf;
    logic [31:0] stall;
    logic [11:0] unmapped [6];
    logic [11:0] read_only [11];
    sru_chunk chunk;
    sru_chunk second;
    int accepted_before;
    note("apb: reset values");
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    apb_expect(ADDR_CTRL, 32'h1, 32'hFFFFFFFF, "CTRL reset");
    apb_expect(ADDR_NODE_LIMIT, 32'd1536, 32'hFFFFFFFF, "NODE_LIMIT reset");
    apb_expect(ADDR_EDGE_LIMIT, 32'd2048, 32'hFFFFFFFF, "EDGE_LIMIT reset");
    apb_expect(ADDR_STATUS, 32'h11, 32'hFFFFFFFF, "STATUS when idle");
    apb_expect(ADDR_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR reset");
    apb_expect(ADDR_CHUNKS, 32'h0, 32'hFFFFFFFF, "CHUNKS reset");
    apb_expect(ADDR_LAST_CHUNK, 32'h0, 32'hFFFFFFFF, "LAST_CHUNK reset");
    apb_expect(ADDR_PERF_CYCLES, 32'h0, 32'hFFFFFFFF, "PERF_CYCLES reset");
    apb_expect(ADDR_PERF_IDS, 32'h0, 32'hFFFFFFFF, "PERF_IDS reset");
    apb_read(ADDR_PERF_BANK_BUSY, data);
    if (data != 0 && data != 8 * 256)
      fail($sformatf("PERF_BANK_BUSY after reset %0d, expected 0 or the sweep (2048)", data));
    note($sformatf("PERF_BANK_BUSY after the reset sweep reads %0d", data));
    apb_expect(ADDR_PERF_REPLAY_ARB, 32'h0, 32'hFFFFFFFF, "PERF_REPLAY_ARB reset");
    apb_expect(ADDR_PERF_REPLAY_COLL, 32'h0, 32'hFFFFFFFF, "PERF_REPLAY_COLL reset");
    apb_expect(ADDR_PERF_REPLAY_CREDIT, 32'h0, 32'hFFFFFFFF, "PERF_REPLAY_CREDIT reset");
    apb_expect(ADDR_PERF_STALL, 32'h0, 32'hFFFFFFFF, "PERF_STALL reset");
    apb_expect(ADDR_PERF_CTRL, 32'h0, 32'hFFFFFFFF, "PERF_CTRL reads");

    note("apb: read and write");
    apb_write(ADDR_CTRL, 32'hFFFFFFFF, 1'b0);
    apb_expect(ADDR_CTRL, 32'h1, 32'hFFFFFFFF, "CTRL reserved bits");
    apb_write(ADDR_NODE_LIMIT, 32'hFFFFFFFF, 1'b0);
    apb_expect(ADDR_NODE_LIMIT, 32'hFFF, 32'hFFFFFFFF, "NODE_LIMIT width");
    apb_write(ADDR_NODE_LIMIT, 32'h0000_0123, 1'b0);
    apb_expect(ADDR_NODE_LIMIT, 32'h123, 32'hFFFFFFFF, "NODE_LIMIT value");
    apb_write(ADDR_EDGE_LIMIT, 32'hFFFFFFFF, 1'b0);
    apb_expect(ADDR_EDGE_LIMIT, 32'hFFF, 32'hFFFFFFFF, "EDGE_LIMIT width");
    apb_write(ADDR_EDGE_LIMIT, 32'h0000_0456, 1'b0);
    apb_expect(ADDR_EDGE_LIMIT, 32'h456, 32'hFFFFFFFF, "EDGE_LIMIT value");
    apb_expect(12'h003, ID_VALUE, 32'hFFFFFFFF, "ID at a byte offset");
    apb_write(12'h00A, 32'd1536, 1'b0);
    apb_expect(ADDR_NODE_LIMIT, 32'd1536, 32'hFFFFFFFF, "NODE_LIMIT written at a byte offset");
    set_limits(MAX_NODES, MAX_EDGES);

    note("apb: unmapped addresses and read-only registers");
    unmapped = '{12'h040, 12'h044, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      logic slave_error;
      int waits;
      bit aborted;
      apb_access(1'b0, unmapped[i], 32'h0, data, slave_error, waits, aborted);
      if (slave_error !== 1'b1 || data !== 32'h0)
        fail($sformatf("read of unmapped %h: pslverr %b data %h", unmapped[i], slave_error, data));
      apb_write(unmapped[i], 32'h0000_0000, 1'b1);
    end
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_CHUNKS, ADDR_LAST_CHUNK, ADDR_PERF_CYCLES,
                  ADDR_PERF_IDS, ADDR_PERF_BANK_BUSY, ADDR_PERF_REPLAY_ARB,
                  ADDR_PERF_REPLAY_COLL, ADDR_PERF_REPLAY_CREDIT, ADDR_PERF_STALL};
    foreach (read_only[i])
      apb_write(read_only[i], 32'h0000_0010, 1'b1);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    apb_expect(ADDR_CTRL, 32'h1, 32'hFFFFFFFF, "CTRL after refused writes");
    apb_expect(ADDR_NODE_LIMIT, 32'd1536, 32'hFFFFFFFF, "NODE_LIMIT after refused writes");
    apb_expect(ADDR_EDGE_LIMIT, 32'd2048, 32'hFFFFFFFF, "EDGE_LIMIT after refused writes");
    apb_expect(ADDR_CHUNKS, 32'h0, 32'hFFFFFFFF, "CHUNKS after a refused write");

    note("apb: CTRL.ENABLE holds chunks back");
    apb_write(ADDR_CTRL, 32'h0, 1'b0);
    wait_pclk(40);
    chunk = random_chunk("enable_low", 64, 80);
    accepted_before = accepted_chunks;
    send_chunk(chunk);
    wait_clk(1500);
    if (accepted_chunks != accepted_before)
      fail("a chunk started with CTRL.ENABLE low");
    apb_expect(ADDR_STATUS, 32'h11, 32'h1F, "STATUS with ENABLE low");
    apb_write(ADDR_CTRL, 32'h1, 1'b0);
    wait_checked(20000, "enable_low");

    note("apb: configuration takes effect at the next chunk");
    clear_perf();
    perf_ids_expected = 0;
    chunk = random_chunk("config_old", 600, 500);
    send_chunk(chunk);
    wait_pairs(100, 20000, "config_old");
    drive_pause = 1'b1;
    wait_clk(50);
    apb_expect(ADDR_STATUS, 32'h2, 32'h3, "STATUS in lookup");
    apb_write(ADDR_NODE_LIMIT, 32'd200, 1'b0);
    apb_write(ADDR_EDGE_LIMIT, 32'd300, 1'b0);
    cfg_node_limit = 200;
    cfg_edge_limit = 300;
    wait_pclk(40);
    apb_read(ADDR_PERF_STALL, stall);
    drive_pause = 1'b0;
    wait_checked(30000, "config_old");
    second = random_chunk("config_new", 600, 500);
    run_chunk(second, 30000);
    if (last_checked == second && (!second.expected_node_over || !second.expected_edge_over))
      fail("config_new did not exceed the lowered limits");

    note("apb: ERROR, CHUNKS, LAST_CHUNK and PERF");
    wait_pclk(40);
    apb_expect(ADDR_ERROR, 32'h3, 32'hFFFFFFFF, "ERROR after an over-limit chunk");
    apb_write(ADDR_ERROR, 32'h0, 1'b0);
    wait_pclk(4);
    apb_expect(ADDR_ERROR, 32'h3, 32'hFFFFFFFF, "ERROR after writing 0");
    apb_write(ADDR_ERROR, 32'h1, 1'b0);
    wait_pclk(4);
    apb_expect(ADDR_ERROR, 32'h2, 32'hFFFFFFFF, "ERROR after clearing NODE_OVER");
    apb_write(ADDR_ERROR, 32'h2, 1'b0);
    wait_pclk(4);
    apb_expect(ADDR_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR after clearing EDGE_OVER");
    apb_read(ADDR_CHUNKS, chunks);
    if (chunks != chunks_checked)
      fail($sformatf("CHUNKS %0d, %0d chunks completed", chunks, chunks_checked));
    apb_expect(ADDR_LAST_CHUNK, second.expected_status(), 32'hFFFFFFFF, "LAST_CHUNK");
    apb_read(ADDR_PERF_IDS, perf);
    if (perf != perf_ids_expected)
      fail($sformatf("PERF_IDS %0d, expected %0d", perf, perf_ids_expected));
    apb_read(ADDR_PERF_CYCLES, perf);
    if (perf < perf_ids_expected / 2 || perf > 100000)
      fail($sformatf("PERF_CYCLES %0d for %0d IDs", perf, perf_ids_expected));
    apb_read(ADDR_PERF_STALL, data);
    if (data > perf || data < stall)
      fail($sformatf("PERF_STALL %0d (earlier %0d) against %0d lookup cycles", data, stall, perf));
    apb_read(ADDR_PERF_BANK_BUSY, data);
    if (data < perf_ids_expected)
      fail($sformatf("PERF_BANK_BUSY %0d below the %0d IDs looked up", data, perf_ids_expected));
    apb_write(ADDR_PERF_CTRL, 32'h0, 1'b0);
    wait_pclk(40);
    apb_read(ADDR_PERF_IDS, data);
    if (data != perf_ids_expected)
      fail("PERF_CTRL written with 0 cleared the counters");
    clear_perf();
    apb_expect(ADDR_PERF_IDS, 32'h0, 32'hFFFFFFFF, "PERF_IDS after clear");
    apb_expect(ADDR_PERF_CYCLES, 32'h0, 32'hFFFFFFFF, "PERF_CYCLES after clear");
    apb_expect(ADDR_PERF_STALL, 32'h0, 32'hFFFFFFFF, "PERF_STALL after clear");
    apb_expect(ADDR_PERF_REPLAY_ARB, 32'h0, 32'hFFFFFFFF, "PERF_REPLAY_ARB after clear");
    apb_expect(ADDR_PERF_REPLAY_COLL, 32'h0, 32'hFFFFFFFF, "PERF_REPLAY_COLL after clear");
    apb_expect(ADDR_PERF_REPLAY_CREDIT, 32'h0, 32'hFFFFFFFF, "PERF_REPLAY_CREDIT after clear");
    apb_expect(ADDR_PERF_CTRL, 32'h0, 32'hFFFFFFFF, "PERF_CTRL reads");
    set_limits(MAX_NODES, MAX_EDGES);
    chunk = random_chunk("config_restored", 300, 350);
    run_chunk(chunk, 20000);
    wait_clk(600);
    apb_expect(ADDR_STATUS, 32'h11, 32'h1F, "STATUS idle after chunks");
  endtask

  // ------------------------------------------------------------------
  // Resets

  // Start a chunk and wait until it is well inside lookup
  task automatic start_traffic(input string name, input int edges, input int nodes,
                               input int pairs, output sru_chunk chunk);
    chunk = random_chunk(name, edges, nodes);
    send_chunk(chunk);
    wait_pairs(pairs, 20000, name);
  endtask

  task automatic pulse_core_reset(input real offset_fraction);
    @(posedge clk);
    #(offset_fraction * period_ns);
    rst_n = 1'b0;
    #(4.0 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real offset_fraction);
    @(posedge pclk);
    #(offset_fraction * 10.0);
    preset_n = 1'b0;
    #(40.0);
    preset_n = 1'b1;
  endtask

  // Check chunk whose outcome depends on the node limit
  task automatic check_node_limit(input string name, input int limit);
    sru_chunk chunk;
    chunk = random_chunk(name, 40, 70);
    run_chunk(chunk, 20000);
    if (last_checked == chunk && chunk.expected_node_over != (limit < chunk.distinct_ids))
      fail($sformatf("%s: node-over flag does not follow the limit %0d", name, limit));
  endtask

  // A reset early, mid or late in a clock cycle, during a beat and during an APB write
  task automatic reset_during_beat_and_write(input int which, input real fraction);
    sru_chunk chunk;
    logic [31:0] read_data;
    logic slave_error;
    int waits;
    bit aborted;
    bit in_beat;
    bit reset_done;
    int new_limit;
    string name;
    string reset_name;
    realtime access_start;
    if (which == 0)
      reset_name = "rst_n";
    else if (which == 1)
      reset_name = "preset_n";
    else
      reset_name = "trst_n";
    name = $sformatf("%s_at_%0.1f", reset_name, fraction);
    new_limit = 30 + which * 3 + int'(fraction * 10);
    start_traffic(name, 1200, 150, 60, chunk);
    in_beat = 1'b0;
    reset_done = 1'b0;
    for (int attempt = 0; attempt < 40 && !reset_done; attempt++) begin
      fork
        apb_access(1'b1, ADDR_NODE_LIMIT, 32'(new_limit), read_data, slave_error, waits, aborted);
        begin
          @(posedge apb_penable);
          access_start = $realtime;
          while (!in_beat && $realtime + (1.0 + fraction) * period_ns < access_start + 9.5) begin
            @(posedge clk);
            #(fraction * period_ns);
            in_beat = s_edge_tvalid === 1'b1 && s_edge_tready === 1'b1;
          end
          if (in_beat || attempt == 39) begin
            reset_done = 1'b1;
            if (which == 0) begin
              rst_n = 1'b0;
              #(4.0 * period_ns);
              rst_n = 1'b1;
            end else if (which == 1) begin
              preset_n = 1'b0;
              #(40.0);
              preset_n = 1'b1;
            end else begin
              trst_n = 1'b0;
              #(1.0);
              trst_n = 1'b1;
            end
          end
        end
      join
    end
    if (!in_beat)
      note($sformatf("%s: no beat was in progress when the reset asserted", name));
    if (which == 1) begin
      if (!aborted && slave_error === 1'b0 && waits == 0)
        fail($sformatf("%s: APB write completed although preset_n asserted in it", name));
      config_defaults();
      wait_pclk(40);
      apb_expect(ADDR_NODE_LIMIT, 32'd1536, 32'hFFFFFFFF, {name, ": NODE_LIMIT"});
      wait_checked(30000, name);
    end else begin
      if (aborted || slave_error !== 1'b0 || waits != 0)
        fail($sformatf("%s: APB write disturbed (aborted %0d pslverr %b waits %0d)", name, aborted,
                       slave_error, waits));
      cfg_node_limit = new_limit;
      if (which == 0) begin
        wait_core_ready(READY_MAX_CYCLES + 100, name);
      end else begin
        wait_checked(30000, name);
        tap_reset();
      end
      wait_pclk(40);
    end
    check_node_limit({name, "_check"}, cfg_node_limit);
    set_limits(MAX_NODES, MAX_EDGES);
  endtask

  task automatic test_resets();
    sru_chunk chunk;
    sru_chunk reuse;
    logic [31:0] ids [$];
    logic [31:0] reused [$];
    logic [31:0] data;
    logic slave_error;
    int waits;
    bit aborted;
    real fractions [3];

    // rst_n alone with every field programmed, beat in the first possible cycle
    note("resets: rst_n alone in mid-lookup after 700 inserts, every field programmed");
    apb_write(ADDR_CTRL, 32'h1, 1'b0);
    set_limits(900, 1000);
    fresh_ids(1100, ids);
    chunk = build_chunk("before_rst_n", 1000, ids);
    send_chunk(chunk);
    wait_pairs(700, 20000, "before_rst_n");
    for (int i = 0; i < 100; i++)
      reused.push_back(ids[i * 7]);
    fresh_ids(850, reused);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    #(0.5 * period_ns);
    reuse = build_chunk("after_rst_n", 1050, reused);
    send_chunk(reuse);
    #(3.5 * period_ns);
    ready_bound_expected = 1'b1;
    rst_n = 1'b1;
    wait_checked(30000, "after_rst_n");
    ready_bound_expected = 1'b0;
    if (first_beat_after_reset_cycle == 0)
      fail("no beat accepted after rst_n");
    note($sformatf("first beat accepted %0d cycles after rst_n", last_ready_delay));
    if (last_checked == reuse && (!reuse.expected_node_over || !reuse.expected_edge_over))
      fail("after_rst_n did not use the programmed limits");
    apb_expect(ADDR_NODE_LIMIT, 32'd900, 32'hFFFFFFFF, "NODE_LIMIT after rst_n");
    apb_expect(ADDR_EDGE_LIMIT, 32'd1000, 32'hFFFFFFFF, "EDGE_LIMIT after rst_n");

    // preset_n alone, APB access in the first cycle after
    note("resets: preset_n alone in mid-lookup, access in the first cycle after");
    start_traffic("during_preset_n", 500, 600, 100, chunk);
    @(posedge pclk);
    #(3.0);
    preset_n = 1'b0;
    #(40.0);
    preset_n = 1'b1;
    apb_access(1'b0, ADDR_NODE_LIMIT, 32'h0, data, slave_error, waits, aborted);
    if (aborted || slave_error !== 1'b0 || data !== 32'd1536 || waits > 4)
      fail($sformatf("first APB read after preset_n: data %h pslverr %b waits %0d", data,
                     slave_error, waits));
    config_defaults();
    wait_checked(30000, "during_preset_n");
    wait_pclk(40);
    chunk = random_chunk("after_preset_n", 500, 950);
    run_chunk(chunk, 30000);

    // trst_n alone in a shift, TAP access in the first cycle after
    note("resets: trst_n alone in mid-lookup and mid-shift, access in the first cycle after");
    start_traffic("during_trst_n", 500, 600, 100, chunk);
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b0);
    @(negedge tck);
    tms <= 1'b0;
    #(5.0);
    trst_n = 1'b0;
    #(1.0);
    trst_n = 1'b1;
    @(posedge tck);
    read_idcode("IDCODE in the first cycle after trst_n");
    wait_checked(30000, "during_trst_n");

    // Early, mid and late in a cycle, during a beat and an APB write
    fractions = '{0.1, 0.5, 0.9};
    for (int which = 0; which < 3; which++)
      foreach (fractions[f]) begin
        note($sformatf("resets: reset %0d at %0.1f of a cycle during a beat and an APB write",
                       which, fractions[f]));
        reset_during_beat_and_write(which, fractions[f]);
      end

    // preset_n after one and after two updates
    note("resets: preset_n after one and after two updates");
    apb_write(ADDR_NODE_LIMIT, 32'd25, 1'b0);
    wait_pclk(40);
    pulse_apb_reset(0.4);
    config_defaults();
    wait_pclk(40);
    check_node_limit("preset_after_one_update", MAX_NODES);
    apb_write(ADDR_NODE_LIMIT, 32'd25, 1'b0);
    apb_write(ADDR_EDGE_LIMIT, 32'd30, 1'b0);
    wait_pclk(40);
    pulse_apb_reset(0.7);
    config_defaults();
    wait_pclk(40);
    check_node_limit("preset_after_two_updates", MAX_NODES);

    // Each phase of the configuration transfer
    note("resets: rst_n and preset_n at each step of a configuration transfer");
    for (int step = 0; step < 12; step++) begin
      apb_write(ADDR_NODE_LIMIT, 32'(40 + step), 1'b0);
      #(step * 3.7 + 0.137);
      if (step % 2 == 0) begin
        rst_n = 1'b0;
        #(4.0 * period_ns);
        rst_n = 1'b1;
        cfg_node_limit = 40 + step;
        wait_core_ready(READY_MAX_CYCLES + 100, "transfer step");
      end else begin
        preset_n = 1'b0;
        #(40.0);
        preset_n = 1'b1;
        config_defaults();
      end
      wait_pclk(40);
      check_node_limit($sformatf("transfer_step_%0d", step), cfg_node_limit);
    end
    for (int step = 0; step < 12; step++) begin
      apb_write(ADDR_NODE_LIMIT, 32'(40 + step), 1'b0);
      #(step * 3.7 + 1.337);
      if (step % 2 == 1) begin
        rst_n = 1'b0;
        #(4.0 * period_ns);
        rst_n = 1'b1;
        cfg_node_limit = 40 + step;
        wait_core_ready(READY_MAX_CYCLES + 100, "transfer step");
      end else begin
        preset_n = 1'b0;
        #(40.0);
        preset_n = 1'b1;
        config_defaults();
      end
      wait_pclk(40);
      check_node_limit($sformatf("transfer_step_%0d_b", step), cfg_node_limit);
    end
    set_limits(MAX_NODES, MAX_EDGES);

    // All resets together
    note("resets: all three together in mid-lookup");
    set_limits(300, 1000);
    start_traffic("during_all_resets", 500, 600, 100, chunk);
    #(0.35 * period_ns);
    rst_n = 1'b0;
    preset_n = 1'b0;
    trst_n = 1'b0;
    #(40.0);
    ready_bound_expected = 1'b1;
    rst_n = 1'b1;
    preset_n = 1'b1;
    trst_n = 1'b1;
    config_defaults();
    apb_access(1'b0, ADDR_ID, 32'h0, data, slave_error, waits, aborted);
    if (aborted || slave_error !== 1'b0 || data !== ID_VALUE || waits > 4)
      fail($sformatf("first APB read after all resets: data %h pslverr %b waits %0d", data,
                     slave_error, waits));
    tap_move(1'b0);
    read_idcode("IDCODE after all resets");
    wait_core_ready(READY_MAX_CYCLES + 100, "all resets");
    ready_bound_expected = 1'b0;
    wait_pclk(40);
    chunk = random_chunk("after_all_resets", 500, 950);
    run_chunk(chunk, 30000);

    // rst_n in scan mode, where it bypasses the synchronizer: the core must reset while the
    // pin is low, and run again while scan_mode stays high once it is released
    note("resets: rst_n alone in mid-lookup with scan_mode high");
    start_traffic("during_scan_mode_reset", 500, 600, 100, chunk);
    @(posedge clk);
    #(0.25 * period_ns);
    scan_mode = 1'b1;
    pulse_core_reset(0.4);
    wait_core_ready(READY_MAX_CYCLES + 100, "rst_n in scan mode");
    scan_mode = 1'b0;
    wait_pclk(40);
    chunk = random_chunk("after_scan_mode_reset", 500, 950);
    run_chunk(chunk, 30000);
  endtask

  // ------------------------------------------------------------------
  // Limits

  task automatic legal_chunk(input string name);
    sru_chunk chunk;
    chunk = random_chunk(name, 256, 300);
    run_chunk(chunk, 20000);
  endtask

  task automatic test_limits();
    sru_chunk chunk;
    sru_chunk repeat_chunk;
    sru_table_model table_model;
    bit taken [logic [31:0]];
    logic [31:0] ids [$];
    logic [31:0] src [4];
    logic [31:0] dst [4];
    logic [31:0] fresh [8];

    note("limits: exactly 1536 nodes and 2048 edges");
    chunk = random_chunk("full_chunk", MAX_EDGES, MAX_NODES);
    run_chunk(chunk, 40000);
    if (chunk.expected_node_over || chunk.expected_edge_over)
      fail("full_chunk was built over a limit");

    note("limits: 1537 nodes");
    chunk = random_chunk("nodes_1537", MAX_EDGES, MAX_NODES + 1);
    run_chunk(chunk, 40000);
    legal_chunk("legal_after_1537");

    note("limits: counter at 1532 when eight inserts meet");
    table_model = new();
    table_model.clear();
    fresh_ids(1532, ids);
    foreach (ids[i]) begin
      taken[ids[i]] = 1'b1;
      table_model.insert(ids[i]);
    end
    chunk = new_chunk("eight_at_1532");
    for (int e = 0; e < 766; e++)
      chunk.add_edge(ids[2*e], ids[2*e+1]);
    chunk.wait_for_pairs(1532);
    for (int lane = 0; lane < 8; lane++)
      fresh[lane] = id_for_bank(lane, 1, table_model, taken);
    for (int e = 0; e < 4; e++) begin
      src[e] = fresh[2*e];
      dst[e] = fresh[2*e+1];
      chunk.add_edge(src[e], dst[e]);
    end
    chunk.close(1'b0);
    run_chunk(chunk, 40000);
    legal_chunk("legal_after_1532");

    note("limits: 4096 distinct IDs");
    chunk = random_chunk("ids_4096", MAX_EDGES, 2 * MAX_EDGES);
    run_chunk(chunk, 40000);
    legal_chunk("legal_after_4096");

    note("limits: 2049 edges, and limits above the maximum");
    set_limits(4095, 4095);
    chunk = random_chunk("edges_2049", MAX_EDGES + 1, 1200);
    run_chunk(chunk, 40000);
    if (!chunk.expected_edge_over)
      fail("edges_2049 was built under the edge limit");
    legal_chunk("legal_after_2049");
    set_limits(MAX_NODES, MAX_EDGES);

    note("limits: empty chunks");
    chunk = new_chunk("empty");
    chunk.close(1'b1);
    run_chunk(chunk, 20000);
    chunk = random_chunk("tail_empty_beat", 8, 12);
    chunk.beat_last[chunk.beat_last.size() - 1] = 1'b0;
    chunk.close(1'b1);
    run_chunk(chunk, 20000);
    legal_chunk("legal_after_empty");

    note("limits: one-edge chunk, then one repeating its IDs");
    ids.delete();
    fresh_ids(2, ids);
    chunk = new_chunk("one_edge");
    chunk.add_edge(ids[0], ids[1]);
    chunk.close(1'b0);
    repeat_chunk = new_chunk("one_edge_repeated");
    repeat_chunk.add_edge(ids[1], ids[0]);
    repeat_chunk.add_edge(ids[0], ids[0]);
    repeat_chunk.close(1'b0);
    send_chunk(chunk);
    send_chunk(repeat_chunk);
    wait_checked(20000, "one_edge");
    legal_chunk("legal_after_one_edge");

    note("limits: NODE_LIMIT and EDGE_LIMIT lowered");
    set_limits(100, 120);
    chunk = random_chunk("lowered_limits", 200, 250);
    run_chunk(chunk, 20000);
    set_limits(0, 2048);
    chunk = random_chunk("node_limit_zero", 60, 80);
    run_chunk(chunk, 20000);
    set_limits(1536, 0);
    chunk = random_chunk("edge_limit_zero", 60, 80);
    run_chunk(chunk, 20000);
    set_limits(1, 1);
    chunk = random_chunk("limits_one", 10, 15);
    run_chunk(chunk, 20000);
    set_limits(MAX_NODES, MAX_EDGES);
    legal_chunk("legal_after_lowered");
  endtask

  // ------------------------------------------------------------------
  // Hazards

  function automatic logic [31:0] global_of(int local_id);
    foreach (node_current.local_id[i])
      if (node_current.local_id[i] == local_id)
        return node_current.global_id[i];
    return 32'h0;
  endfunction

  task automatic test_hazards();
    sru_chunk chunk;
    logic [31:0] ids [$];
    logic [31:0] src [4];
    logic [31:0] dst [4];
    logic [31:0] key;
    logic [31:0] other;
    logic [31:0] known [16];
    logic [31:0] bank_ids [$];
    int patterns [4][4];
    logic [10:0] home;

    note("hazards: one new key in every lane of a beat and across beats");
    fresh_ids(40, ids);
    chunk = new_chunk("same_key_lanes");
    key = ids[0];
    for (int e = 0; e < 4; e++) begin
      src[e] = key;
      dst[e] = key;
    end
    chunk.add_beat(4'hF, src, dst, 1'b0, 0);
    for (int beat = 0; beat < 6; beat++) begin
      other = ids[1 + beat];
      for (int e = 0; e < 4; e++) begin
        src[e] = (e == beat % 4) ? other : ids[10 + 4 * beat + e];
        dst[e] = (e == (beat + 1) % 4) ? other : ((e == (beat + 2) % 4) ? ids[1 + (beat + 5) % 6] : key);
      end
      chunk.add_beat(4'hF, src, dst, 1'b0, 0);
      chunk.add_beat(4'hF, dst, src, 1'b0, 0);
    end
    for (int e = 0; e < 4; e++) begin
      src[e] = ids[0];
      dst[e] = 32'h0;
    end
    chunk.add_beat(4'hF, src, dst, 1'b1, 0);
    run_chunk(chunk, 20000);

    note("hazards: destinations repeated across consecutive beats");
    ids.delete();
    fresh_ids(800, ids);
    chunk = new_chunk("repeated_destinations");
    for (int beat = 0; beat < 100; beat++) begin
      for (int e = 0; e < 4; e++) begin
        src[e] = ids[rand_below(800)];
        if (beat % 3 != 0)
          dst[e] = dst[(e + beat) % 4];
        else
          dst[e] = ids[rand_below(800)];
      end
      chunk.add_beat(4'hF, src, dst, beat == 99, 0);
    end
    run_chunk(chunk, 20000);

    note("hazards: destinations 5, 9, 5, 13 in consecutive edges");
    ids.delete();
    fresh_ids(16, ids);
    chunk = new_chunk("shared_counter_words");
    for (int e = 0; e < 8; e++)
      chunk.add_edge(ids[2*e], ids[2*e+1]);
    chunk.wait_for_pairs(16);
    send_chunk(chunk);
    wait_pairs(16, 20000, "shared_counter_words");
    for (int l = 0; l < 16; l++)
      known[l] = global_of(l);
    patterns = '{'{5, 9, 5, 13}, '{0, 4, 8, 12}, '{2, 6, 2, 14}, '{7, 7, 11, 15}};
    for (int round = 0; round < 6; round++)
      foreach (patterns[p]) begin
        for (int e = 0; e < 4; e++)
          chunk.add_edge(known[patterns[p][(e + round) % 4] ^ (round % 2)],
                         known[patterns[p][e]]);
      end
    for (int shift = 1; shift < 4; shift++) begin
      for (int e = 0; e < shift; e++)
        chunk.add_edge(known[1], known[3]);
      for (int e = 0; e < 4; e++)
        chunk.add_edge(known[patterns[0][e]], known[patterns[0][e]]);
    end
    chunk.close(1'b0);
    wait_checked(20000, "shared_counter_words");

    note("hazards: many over-limit misses in every bank, then good chunks");
    set_limits(8, MAX_EDGES);
    chunk = random_chunk("over_limit_misses", 512, 1024);
    run_chunk(chunk, 40000);
    set_limits(0, MAX_EDGES);
    chunk = random_chunk("over_limit_all", 256, 400);
    run_chunk(chunk, 40000);
    set_limits(MAX_NODES, MAX_EDGES);
    chunk = random_chunk("good_after_misses", 1000, 1200);
    run_chunk(chunk, 40000);
    chunk = random_chunk("good_after_misses_2", 400, 500);
    run_chunk(chunk, 20000);

    note("hazards: four IDs of two edges in one home bank");
    for (int bank = 0; bank < 8; bank++) begin
      bank_ids.delete();
      while (bank_ids.size() < 4) begin
        key = rand32();
        if (home_bank(key) == bank)
          bank_ids.push_back(key);
      end
      chunk = new_chunk($sformatf("one_home_bank_%0d", bank));
      chunk.add_edge(bank_ids[0], bank_ids[1]);
      chunk.add_edge(bank_ids[2], bank_ids[3]);
      chunk.close(1'b0);
      send_chunk(chunk);
    end
    bank_ids.delete();
    key = rand32();
    home = hash_home(key);
    bank_ids.push_back(key);
    while (bank_ids.size() < 8) begin
      other = rand32();
      if (hash_home(other) == home)
        bank_ids.push_back(other);
    end
    chunk = new_chunk("one_home_slot");
    for (int e = 0; e < 4; e++)
      chunk.add_edge(bank_ids[2*e], bank_ids[2*e+1]);
    chunk.close(1'b0);
    send_chunk(chunk);
    wait_checked(40000, "one home bank");
  endtask

  // ------------------------------------------------------------------
  // Back-pressure

  task automatic test_backpressure();
    sru_chunk chunk;
    sru_chunk short_chunk;
    int node_maps_before;
    int waited;
    note("backpressure: random ready on both outputs, gaps on the input");
    node_ready_percent = 50;
    csr_ready_percent = 40;
    edge_gap_percent = 25;
    chunk = random_chunk("random_ready", 1200, 1000);
    run_chunk(chunk, 60000);
    edge_gap_percent = 70;
    node_ready_percent = 20;
    csr_ready_percent = 20;
    chunk = random_chunk("sparse_input", 200, 300);
    run_chunk(chunk, 60000);
    node_ready_percent = 100;
    csr_ready_percent = 100;
    edge_gap_percent = 0;

    note("backpressure: m_node_tready held low for 2000 cycles while inserting");
    chunk = random_chunk("node_hold", 800, 1500);
    send_chunk(chunk);
    wait_pairs(300, 20000, "node_hold");
    node_hold = 1'b1;
    wait_clk(2000);
    node_hold = 1'b0;
    wait_checked(40000, "node_hold");

    note("backpressure: m_csr_tready held low for 2000 cycles");
    chunk = random_chunk("csr_hold", 1000, 900);
    send_chunk(chunk);
    waited = 0;
    while (m_csr_tvalid !== 1'b1 && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    csr_hold = 1'b1;
    wait_clk(2000);
    csr_hold = 1'b0;
    wait_checked(40000, "csr_hold");

    note("backpressure: four-edge chunk behind a full chunk whose columns are stalled");
    csr_stall_columns = 1'b1;
    chunk = random_chunk("stalled_columns", MAX_EDGES, 1400);
    short_chunk = random_chunk("four_edges_behind", 4, 6);
    node_maps_before = node_chunks_completed;
    send_chunk(chunk);
    send_chunk(short_chunk);
    waited = 0;
    while (node_chunks_completed < node_maps_before + 2 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    note($sformatf("backpressure: %0d of 2 node maps complete while the columns are stalled",
                   node_chunks_completed - node_maps_before));
    wait_clk(1500);
    csr_stall_columns = 1'b0;
    wait_checked(40000, "stalled_columns");
  endtask

  // ------------------------------------------------------------------
  // BIST against traffic

  task automatic test_bist_abort();
    sru_chunk chunk;
    sru_chunk behind;
    logic [31:0] ids [$];
    logic [17:0] status;
    longint last_busy;
    note("bist_abort: BIST requested while a chunk is in lookup");
    chunk = random_chunk("lookup_at_bist", MAX_EDGES, MAX_NODES);
    behind = random_chunk("behind_bist", 200, 300);
    send_chunk(chunk);
    wait_pairs(500, 20000, "lookup_at_bist");
    mbist_request(1'b1);
    send_chunk(behind);
    run_bist_to_end(400, status, last_busy);
    check_bist_pass(status, "BIST behind a chunk");
    wait_checked(40000, "behind_bist");
    if (behind.first_beat_cycle != 0 && behind.first_beat_cycle < last_busy)
      fail($sformatf("chunk behind_bist started at cycle %0d while BIST was busy (cycle %0d)",
                     behind.first_beat_cycle, last_busy));
    mbist_request(1'b0);

    note("bist_abort: BIST aborted by trst_n, then a chunk reusing the IDs");
    fresh_ids(700, ids);
    chunk = build_chunk("before_abort", 600, ids);
    run_chunk(chunk, 30000);
    mbist_request(1'b1);
    #(4000);
    mbist_status(status);
    if (status[0] !== 1'b1)
      fail($sformatf("BIST not busy 4 us after the request (status %b)", status));
    @(negedge tck);
    #(7.0);
    trst_n = 1'b0;
    #(1.0);
    trst_n = 1'b1;
    tap_move(1'b0);
    #(2000);
    mbist_status(status);
    if (status[1] !== 1'b1 || status[3] !== 1'b1 || status[0] !== 1'b0)
      fail($sformatf("after trst_n: BIST status busy %b done %b aborted %b", status[0], status[1],
                     status[3]));
    chunk = build_chunk("reuse_after_abort", 600, ids);
    run_chunk(chunk, 30000);

    note("bist_abort: BIST aborted by clearing the request");
    mbist_request(1'b1);
    #(3000);
    mbist_request(1'b0);
    #(2000);
    mbist_status(status);
    if (status[1] !== 1'b1 || status[3] !== 1'b1 || status[0] !== 1'b0)
      fail($sformatf("after the request fell: BIST status busy %b done %b aborted %b", status[0],
                     status[1], status[3]));
    chunk = build_chunk("reuse_after_second_abort", 400, ids);
    run_chunk(chunk, 30000);
  endtask

  // ------------------------------------------------------------------
  // Random mixes

  task automatic test_random();
    sru_chunk chunk;
    int edges;
    int nodes;
    int kind;
    int total_edges;
    int reset_at;
    int count;
    logic [31:0] pool [$];
    logic [31:0] ids [$];
    bit picked [logic [31:0]];
    bit [3:0] mask;
    logic [31:0] src [4];
    logic [31:0] dst [4];
    note($sformatf("random: seed %0d", seed));
    total_edges = 0;
    count = 0;
    reset_at = 2 + rand_below(6);
    fresh_ids(3000, pool);
    while (total_edges < 7000 && count < 14) begin
      kind = rand_below(10);
      edges = kind < 4 ? 1 + rand_below(64) : (kind < 8 ? 64 + rand_below(700) : MAX_EDGES);
      nodes = 1 + rand_below(edges < 850 ? 2 * edges : 1700);
      node_ready_percent = chance(50) ? 100 : 30 + rand_below(70);
      csr_ready_percent = chance(50) ? 100 : 30 + rand_below(70);
      edge_gap_percent = chance(50) ? 0 : rand_below(50);
      if (chance(20)) begin
        wait_checked(60000, "random limits");
        set_limits(chance(50) ? MAX_NODES : rand_below(1700), chance(60) ? MAX_EDGES : rand_below(2200));
      end
      ids.delete();
      picked.delete();
      for (int i = 0; i < nodes; i++) begin
        logic [31:0] id;
        id = pool[rand_below(pool.size())];
        if (!picked.exists(id)) begin
          picked[id] = 1'b1;
          ids.push_back(id);
        end
      end
      chunk = build_chunk($sformatf("random_%0d", count), edges, ids);
      chunk.noisy_keep = 1'b1;
      if (chance(30)) begin
        // Sparse beats: present edges in any lane positions
        chunk = new_chunk($sformatf("random_sparse_%0d", count));
        chunk.noisy_keep = 1'b1;
        for (int beat = 0; beat < (edges + 1) / 2; beat++) begin
          mask = 4'(rand_below(16));
          for (int e = 0; e < 4; e++) begin
            src[e] = ids[rand_below(ids.size())];
            dst[e] = ids[rand_below(ids.size())];
          end
          chunk.add_beat(mask, src, dst, beat == (edges + 1) / 2 - 1, 0);
        end
      end
      send_chunk(chunk);
      total_edges += edges;
      if (count == reset_at) begin
        wait_clk(100 + rand_below(1500));
        note("random: rst_n in traffic");
        pulse_core_reset(real'(1 + rand_below(9)) / 10.0);
        wait_core_ready(READY_MAX_CYCLES + 200, "random reset");
      end else if (chance(50)) begin
        wait_checked(80000, chunk.name);
      end
      count++;
    end
    wait_checked(80000, "random");
    node_ready_percent = 100;
    csr_ready_percent = 100;
    edge_gap_percent = 0;
    set_limits(MAX_NODES, MAX_EDGES);
    chunk = random_chunk("random_final", 300, 400);
    run_chunk(chunk, 30000);
  endtask

  // ------------------------------------------------------------------
  // Start-up and test selection

  initial begin : main
    string text;
    real watchdog_us;
    clk = 1'b0;
    pclk = 1'b0;
    tck = 1'b0;
    rst_n = 1'b0;
    preset_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi_drive = 1'b0;
    s_edge_tvalid = 1'b0;
    s_edge_tdata = '0;
    s_edge_tkeep = '0;
    s_edge_tlast = 1'b0;
    m_node_tready = 1'b0;
    csr_ready_q = 1'b0;
    csr_stall_q = 1'b0;
    csr_stall_columns = 1'b0;
    chain_on = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    cycle = 0;
    judge_core = 1'b0;
    judge_apb = 1'b0;
    judge_tap = 1'b0;
    drive_chunk = null;
    drive_beat = 0;
    drive_ordinal = 0;
    drive_abort = 1'b0;
    drive_pause = 1'b0;
    edge_gap_percent = 0;
    node_ready_percent = 100;
    csr_ready_percent = 100;
    node_hold = 1'b0;
    csr_hold = 1'b0;
    node_current = new();
    csr_current = new();
    last_checked = null;
    accepted_chunks = 0;
    node_chunks_completed = 0;
    chunks_checked = 0;
    chunks_lost = 0;
    ids_accepted = 0;
    milestone_low = -1;
    milestone_high = -1;
    milestone_low_cycle = 0;
    milestone_high_cycle = 0;
    milestone_low_ids = 0;
    milestone_high_ids = 0;
    node_stalled = 1'b0;
    csr_stalled = 1'b0;
    reset_edges = 0;
    beat_since_reset = 1'b0;
    ready_tracking = 1'b0;
    ready_bound_expected = 1'b0;
    ready_wait_cycles = 0;
    last_ready_delay = 0;
    first_beat_after_reset_cycle = 0;
    last_node_status_cycle = 0;
    apb_lock = 1'b0;
    perf_ids_expected = 0;
    config_defaults();

    // Read the plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    prng_seed(seed);
    solver_init();
    pclk_phase_ns = real'(rand_below(1000)) / 100.0;
    tck_phase_ns = real'(rand_below(4000)) / 100.0;
    $display("test %s, seed %0d, clk period %0.3f ns, pclk phase %0.2f ns, tck phase %0.2f ns",
             test_name, seed, period_ns, pclk_phase_ns, tck_phase_ns);

    // Start the clocks
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever #(5.0) pclk = ~pclk;
      end
      begin
        #(tck_phase_ns);
        forever #(20.0) tck = ~tck;
      end
    join_none

    // Watchdog
    watchdog_us = 1000.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        $display("BENCH FAIL (watchdog)");
        $error("watchdog");
        $finish;
      end
    join_none

    // Apply every reset from the random start state
    #(10.0);
    trst_n = 1'b1;
    judge_tap = 1'b1;
    repeat (8) @(posedge pclk);
    judge_apb = 1'b1;
    #(3.0);
    preset_n = 1'b1;
    repeat (16) @(posedge clk);
    judge_core = 1'b1;
    flush_core();
    #(0.4 * period_ns);
    ready_bound_expected = 1'b1;
    rst_n = 1'b1;
    tap_reset();
    wait_core_ready(READY_MAX_CYCLES + 100, "start-up");
    ready_bound_expected = 1'b0;
    wait_pclk(40);

    case (test_name)
      "throughput": test_throughput();
      "power_virus": test_power_virus();
      "mbist": test_mbist();
      "tap": test_tap();
      "apb": test_apb();
      "resets": test_resets();
      "limits": test_limits();
      "hazards": test_hazards();
      "backpressure": test_backpressure();
      "bist_abort": test_bist_abort();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_checked(60000, "end of test");
    note($sformatf("%0d chunks checked, %0d lost to resets", chunks_checked, chunks_lost));
    finish_test();
  end

endmodule
