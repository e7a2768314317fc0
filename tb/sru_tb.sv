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

  localparam logic [31:0] ID_VALUE = 32'h53520002;
  localparam logic [31:0] IDCODE_VALUE = 32'h15352001;

  // Counter freeze: PERF_CTRL fields, the STATUS bit, and the bounds of the interface document
  localparam logic [31:0] PERF_CLEAR = 32'h1;
  localparam logic [31:0] PERF_FREEZE = 32'h2;
  localparam int PERF_FROZEN_BIT = 5;
  localparam int FREEZE_BOUND_PCLK = 32;
  localparam int FREEZE_TAKE_PCLK = 12;
  localparam int RELOAD_CLK = 300;
  localparam int RELOAD_PCLK = 8;
  localparam int SWEEP_BANK_CYCLES = 2048;
  localparam logic [11:0] PERF_ADDRESS [7] = '{
    ADDR_PERF_CYCLES, ADDR_PERF_IDS, ADDR_PERF_BANK_BUSY, ADDR_PERF_REPLAY_ARB,
    ADDR_PERF_REPLAY_COLL, ADDR_PERF_REPLAY_CREDIT, ADDR_PERF_STALL};
  localparam int PERF_CYCLES_INDEX = 0;
  localparam int PERF_IDS_INDEX = 1;
  localparam int PERF_BUSY_INDEX = 2;
  localparam int PERF_STALL_INDEX = 6;

  localparam logic [7:0] IR_IDCODE = 8'h01;
  localparam logic [7:0] IR_MBIST_CTRL = 8'h02;
  localparam logic [7:0] IR_MBIST_STATUS = 8'h03;
  localparam logic [7:0] IR_BYPASS = 8'hFF;

  // BIST request and status: a chunk can start at the latest on the third clk edge after the
  // falling tck edge of Update-DR, and the results settle for 1,023 clk cycles beside done
  localparam int BIST_CLOSE_EDGES = 3;
  localparam int STATUS_SETTLE_CYCLES = 1023;

  // The input opens on the clk edge after the run sets done. A STATUS read that shows done
  // ends at a pclk edge, so allow that edge and the next clk edge.
  localparam int OPEN_AFTER_DONE_EDGES = 2;

  // A capture of MBIST_STATUS reads the status two tck cycles before Capture-DR, through the
  // two synchronizer stages
  localparam real STATUS_SAMPLE_LAG_NS = 80.0;

  // Throughput estimate: chunks, and the new IDs that open and close the window near three
  // quarters full
  localparam int THROUGHPUT_CHUNKS = 40;
  localparam int WINDOW_FIRST_NEW = 1434;
  localparam int WINDOW_LAST_NEW = 1536;

  // Pair latency of a new ID in a quiet core, and the pacing of the beats that test it
  localparam int PAIR_LATENCY = 8;
  localparam int PACE_GAP = 16;
  localparam int PACE_LONG_BEAT = 33;
  localparam int PACE_LONG_GAP = 600;

  // Input stall count: full beats back to back, and the cycles after a last beat of four edges
  // in which its chunk is surely still in lookup
  localparam int STALL_EDGES = 256;
  localparam int STALL_CHUNKS = 3;
  localparam int LOOKUP_TAIL_CYCLES = 5;

  // Chain neighbours before and after this block
  localparam int CHAIN_BEFORE = 7;
  localparam int CHAIN_MODELS = 15;

  // Ready bound after rst_n: synchronizer, 256-cycle sweep and a margin for the hand-over
  localparam int READY_MIN_CYCLES = 256;
  localparam int READY_MAX_CYCLES = 280;

  // Power-virus chunk: beats on home slots, then fresh IDs of eight reads and an insert each,
  // one beat every nine cycles
  localparam int VIRUS_FILL_BEATS = 80;
  localparam int VIRUS_PROBES = 8;
  localparam int VIRUS_PERIOD = 9;

  // Fresh beats before the power-virus window opens
  localparam int VIRUS_LEAD_BEATS = 10;

  // A lane holds at most eight IDs, so the keys of a beat eight beats back have been written
  localparam int VIRUS_SETTLED_BEATS = 8;

  // Idle bank cycles allowed in the window, summed over the eight banks, in percent of its
  // cycles. In step, all banks idle together in about one cycle of 120 (6.7% summed), where
  // two inserts of one bank fall within the time that an insert holds its collector credit.
  localparam int VIRUS_IDLE_PERCENT = 10;

  // Clocks and resets
  logic clk;
  logic pclk;
  logic tck;
  logic rst_n;
  logic preset_n;
  logic trst_n;
  real period_ns;
  bit pclk_stopped;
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
  sru_node_record last_node_map;
  int accepted_chunks;
  int node_chunks_completed;
  int chunks_checked;
  int chunks_lost;
  longint ids_accepted;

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

  // Macro models with a stuck data bit, by BIST fail flag, and when the bit sticks
  logic [13:0] stuck_flags;
  int stuck_from_ns;

  // Counter freeze as seen at the APB port
  bit freeze_field;
  bit freeze_armed;
  bit freeze_need_fall;
  bit freeze_waiting;
  bit freeze_strict;
  bit freeze_written;
  longint pclk_edges;
  longint ctrl_write_edge;
  int freeze_latency_max;
  int freeze_latency_count;
  logic [31:0] frozen_value [7];
  bit frozen_known [7];
  realtime core_reset_rise_ns;
  realtime freeze_armed_ns;
  logic [31:0] rising_value [7];
  bit rising_known [7];
  realtime rising_from_ns;
  longint preset_fall_cycle;

  // Windows in which the core takes a change of the counting state, and the chunks that
  // the counters saw, for the bounds of PERF_IDS
  longint count_window_start [$];
  longint count_window_end [$];
  bit count_after [$];
  bit count_clear [$];
  longint counted_first [$];
  longint counted_last [$];
  int counted_ids [$];

  // Instruction in this block's TAP, and the time of the last Capture-DR
  bit tap_ir_known;
  logic [7:0] tap_ir_current;
  realtime dr_capture_ns;

  // MBIST_STATUS captures: the last one, its sample time, and the changes of done judged
  // between two captures within the settle window
  bit status_seen;
  logic [17:0] status_seen_word;
  realtime status_sampled_ns;
  int status_done_changes;

  // Sample time of the last capture of a BIST run that read done 0
  realtime bist_undone_ns;

  // Input closed by a BIST request: the falling tck edge of Update-DR, and the first clk edge
  // after the bound at which s_edge_tready was high between chunks
  realtime request_update_ns;
  bit closed_watch;
  realtime closed_from_ns;
  int closed_edges;
  int closed_open_edge;
  realtime closed_open_ns;
  bit closed_open_accept;
  bit edge_in_chunk;

  // Cycle of the first accepted beat and of the first pair of each ID, while watched
  bit watch_on;
  longint watch_clock;
  longint watch_beat [logic [31:0]];
  longint watch_sent [logic [31:0]];

  // Input stall cycles at the port while counted: those inside a chunk, and for each first
  // beat that waited outside one, its wait, the part of it before the node map status beat of
  // the chunk ahead, and whether the wait began right after a last beat
  bit stall_on;
  bit stall_in_chunk;
  bit stall_after_last;
  bit stall_numbering;
  int stall_inside;
  int stall_waited;
  int stall_waited_open;
  int stall_wait [$];
  int stall_wait_open [$];
  bit stall_wait_follows [$];

  // STATUS polled over a BIST run: the first read of BIST_BUSY 0 after a read of 1
  bit bist_poll_on;
  bit bist_poll_done;
  realtime bist_idle_read_ns;

  // Random PERF_CTRL writes in the random run, from a generator of their own so that the
  // chunks of a seed stay the same
  bit random_ctrl_on;
  bit random_ctrl_done;
  longint unsigned random_ctrl_state;

  // ------------------------------------------------------------------
  // Reporting

  // Keep it out of line, or Verilator copies it into every call and every pass of an
  // unrolled loop. It writes only the error count, which no continuous assignment or
  // event control depends on, so the warning that Verilator cannot schedule it does not
  // apply.
  /*verilator lint_off IMPURE*/
  function automatic void fail(string message);
    /*verilator no_inline_task*/
    errors++;
    $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $error("bench stopped after %0d errors", errors);
      $finish;
    end
  endfunction
  /*verilator lint_on IMPURE*/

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
    if (beat > 0 && chunk.beat_gap[beat] > 0 &&
        cycle - chunk.beat_cycle[beat-1] < longint'(chunk.beat_gap[beat]))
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
        drive_chunk.beat_cycle.push_back(cycle);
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
      last_node_map = node_map;
      chunk.node_status_cycle = node_map.status_cycle;
      perf_ids_expected += 2 * chunk.expected_edges;
      counted_first.push_back(chunk.first_beat_cycle);
      counted_last.push_back(node_map.status_cycle + 8);
      counted_ids.push_back(2 * chunk.expected_edges);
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

  // First beat and first pair of every ID while the watch is on
  always @(posedge clk) begin : pair_watch
    logic [31:0] id;
    watch_clock++;
    if (watch_on && rst_n === 1'b1) begin
      if (s_edge_tvalid === 1'b1 && s_edge_tready === 1'b1)
        for (int position = 0; position < 8; position++) begin
          id = s_edge_tdata[32*position +: 32];
          if (s_edge_tkeep[8*(position/2)] === 1'b1 && !watch_beat.exists(id))
            watch_beat[id] = watch_clock;
        end
      if (m_node_tvalid === 1'b1 && m_node_tready === 1'b1 && m_node_tlast === 1'b0)
        for (int f = 0; f < 4; f++) begin
          id = m_node_tdata[64*f +: 32];
          if (m_node_tkeep[8*f] === 1'b1 && !watch_sent.exists(id))
            watch_sent[id] = watch_clock;
        end
    end
  end

  // Count input stall cycles
  always @(posedge clk) begin : stall_monitor
    if (rst_n !== 1'b1) begin
      stall_in_chunk = 1'b0;
      stall_after_last = 1'b0;
      stall_numbering = 1'b0;
      stall_waited = 0;
      stall_waited_open = 0;
    end else begin
      if (m_node_tvalid === 1'b1 && m_node_tready === 1'b1 && m_node_tlast === 1'b1)
        stall_numbering = 1'b0;
      if (stall_on && s_edge_tvalid === 1'b1 && s_edge_tready === 1'b0) begin
        if (stall_in_chunk) begin
          stall_inside++;
        end else begin
          stall_waited++;
          if (stall_numbering)
            stall_waited_open++;
        end
      end
      if (s_edge_tvalid === 1'b1 && s_edge_tready === 1'b1) begin
        if (stall_on && !stall_in_chunk && stall_waited > 0) begin
          stall_wait.push_back(stall_waited);
          stall_wait_open.push_back(stall_waited_open);
          stall_wait_follows.push_back(stall_after_last);
        end
        if (!stall_in_chunk)
          stall_numbering = 1'b1;
        stall_waited = 0;
        stall_waited_open = 0;
        stall_in_chunk = s_edge_tlast !== 1'b1;
        stall_after_last = s_edge_tlast === 1'b1;
      end else if (s_edge_tvalid !== 1'b1) begin
        stall_after_last = 1'b0;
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

  always @(negedge trst_n) begin
    tap_ir_known = 1'b1;
    tap_ir_current = IR_IDCODE;
  end

  // Keep the first clk edge, past the bound after a BIST request, at which a chunk could start
  always @(posedge clk) begin : closed_monitor
    if (closed_watch && $realtime > closed_from_ns + 0.001) begin
      closed_edges++;
      if (closed_edges > BIST_CLOSE_EDGES && closed_open_edge == 0 && s_edge_tready === 1'b1 &&
          !edge_in_chunk) begin
        closed_open_edge = closed_edges;
        closed_open_ns = $realtime;
        closed_open_accept = s_edge_tvalid === 1'b1;
      end
    end
    if (rst_n !== 1'b1)
      edge_in_chunk = 1'b0;
    else if (s_edge_tvalid === 1'b1 && s_edge_tready === 1'b1)
      edge_in_chunk = s_edge_tlast !== 1'b1;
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
  // Counter freeze monitor

  function automatic string perf_name(int index);
    case (index)
      0: return "PERF_CYCLES";
      1: return "PERF_IDS";
      2: return "PERF_BANK_BUSY";
      3: return "PERF_REPLAY_ARB";
      4: return "PERF_REPLAY_COLL";
      5: return "PERF_REPLAY_CREDIT";
      default: return "PERF_STALL";
    endcase
  endfunction

  function automatic longint pclk_in_cycles(int count);
    return longint'(real'(count) * 10.0 / period_ns) + 2;
  endfunction

  function automatic void count_window(longint start, longint stop, bit runs, bit clears);
    count_window_start.push_back(start);
    count_window_end.push_back(stop);
    count_after.push_back(runs);
    count_clear.push_back(clears);
  endfunction

  // Counting state in a core cycle: 1 running, 0 stopped, -1 inside a window
  function automatic int count_state(longint at);
    int state;
    state = 1;
    foreach (count_window_start[i]) begin
      if (at >= count_window_start[i] && at <= count_window_end[i])
        return -1;
      if (at > count_window_end[i])
        state = count_after[i];
    end
    return state;
  endfunction

  // With surely set, true when the counters run in every cycle from first to last; without,
  // true when they may run in one of them. The state changes only where a window opens or
  // ends, so those cycles are enough.
  function automatic bit count_runs(longint first, longint last, bit surely);
    longint points [$];
    int state;
    points.push_back(first);
    foreach (count_window_start[i]) begin
      if (count_window_start[i] > first && count_window_start[i] <= last)
        points.push_back(count_window_start[i]);
      if (count_window_end[i] + 1 > first && count_window_end[i] + 1 <= last)
        points.push_back(count_window_end[i] + 1);
    end
    foreach (points[p]) begin
      state = count_state(points[p]);
      if (surely && state != 1)
        return 1'b0;
      if (!surely && state != 0)
        return 1'b1;
    end
    return surely;
  endfunction

  function automatic void add_counted(longint first, longint last, int ids, int last_clear,
                                      inout longint low, inout longint high);
    longint from;
    from = first;
    if (last_clear >= 0 && from < count_window_start[last_clear])
      from = count_window_start[last_clear];
    if (from <= last && count_runs(from, last, 1'b0))
      high += ids;
    if ((last_clear < 0 || first > count_window_end[last_clear]) && count_runs(first, last, 1'b1))
      low += ids;
  endfunction

  // Bounds of PERF_IDS. The IDs of a chunk are resolved between its first beat and its node
  // map status beat, and the counted ones are those resolved while the counters ran.
  function automatic void perf_ids_bounds(output longint low, output longint high);
    int last_clear;
    longint last;
    last_clear = -1;
    foreach (count_clear[i])
      if (count_clear[i])
        last_clear = i;
    low = 0;
    high = 0;
    foreach (counted_first[c])
      add_counted(counted_first[c], counted_last[c], counted_ids[c], last_clear, low, high);
    foreach (pending_chunks[i]) begin
      if (!pending_chunks[i].derived)
        pending_chunks[i].derive();
      last = i < node_done.size() ? node_done[i].status_cycle + 8 : cycle;
      add_counted(pending_chunks[i].first_beat_cycle, last, 2 * pending_chunks[i].expected_edges,
                  last_clear, low, high);
    end
  endfunction

  function automatic void check_perf_ids(logic [31:0] value, string what);
    longint low;
    longint high;
    perf_ids_bounds(low, high);
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s: PERF_IDS %0d outside %0d to %0d given by the chunks", what, value, low,
                     high));
  endfunction

  // A write to PERF_CTRL ends the freeze in force. The values carry over while FREEZE stays 1
  // without CLEAR, and CLEAR with FREEZE leaves them at zero.
  function automatic void freeze_ctrl_written(logic [31:0] data);
    bit held;
    held = freeze_field && data[1] && !data[0];
    foreach (frozen_known[i]) begin
      if (data[1] && data[0]) begin
        frozen_known[i] = 1'b1;
        frozen_value[i] = 32'h0;
      end else if (!held) begin
        frozen_known[i] = 1'b0;
      end
    end
    freeze_field = data[1];
    freeze_armed = 1'b0;
    freeze_need_fall = 1'b0;
    freeze_waiting = data[1];
    freeze_written = 1'b1;
    ctrl_write_edge = pclk_edges;
    freeze_strict = rst_n === 1'b1 &&
                    $realtime - core_reset_rise_ns > RELOAD_CLK * period_ns + RELOAD_PCLK * 10.0;
    count_window(cycle, cycle + pclk_in_cycles(FREEZE_TAKE_PCLK) + 2, !data[1], data[0]);
    if (data[0])
      rising_restart($realtime + (FREEZE_BOUND_PCLK + 8) * 10.0);
  endfunction

  function automatic void freeze_status_read(bit frozen, int waited);
    if (frozen && !freeze_field)
      fail("STATUS.PERF_FROZEN is 1 while PERF_CTRL.FREEZE is 0");
    if (frozen && freeze_written && waited <= 3)
      fail($sformatf("STATUS.PERF_FROZEN still 1 %0d pclk cycles after a PERF_CTRL write", waited));

    // After rst_n only a 0 read shows that the copies are newer than the reset
    if (freeze_need_fall) begin
      if (!frozen)
        freeze_need_fall = 1'b0;
    end else if (frozen) begin
      if (!freeze_armed && freeze_waiting && freeze_strict) begin
        freeze_latency_count++;
        if (waited > freeze_latency_max)
          freeze_latency_max = waited;
      end
      freeze_armed = 1'b1;
      freeze_armed_ns = $realtime;
      freeze_waiting = 1'b0;
    end else begin
      if (freeze_armed)
        fail("STATUS.PERF_FROZEN fell during a freeze without a PERF_CTRL write or a reset");
      freeze_armed = 1'b0;
      if (freeze_waiting && freeze_strict && waited > FREEZE_BOUND_PCLK) begin
        fail($sformatf("STATUS.PERF_FROZEN still 0 %0d pclk cycles after a FREEZE write, bound %0d",
                       waited, FREEZE_BOUND_PCLK));
        freeze_strict = 1'b0;
      end
    end
  endfunction

  // Between clears and resets a counter never reads lower than before, which also shows a
  // snapshot taken between the wrap of a low half and its carry
  function automatic void rising_restart(realtime from_ns);
    foreach (rising_known[i])
      rising_known[i] = 1'b0;
    rising_from_ns = from_ns;
  endfunction

  function automatic void rising_read(int index, logic [31:0] value);
    if ($realtime < rising_from_ns)
      return;
    if (rising_known[index] && value < rising_value[index])
      fail($sformatf("%s reads %0d after %0d, with no clear or reset between", perf_name(index),
                     value, rising_value[index]));
    rising_known[index] = 1'b1;
    rising_value[index] = value;
  endfunction

  // Every read of one register in a freeze returns one value, and the seven fit one snapshot
  function automatic void frozen_read(int index, logic [31:0] value);
    if (frozen_known[index] && value !== frozen_value[index])
      fail($sformatf("%s reads %0d in a freeze, %0d before in it", perf_name(index), value,
                     frozen_value[index]));
    frozen_known[index] = 1'b1;
    frozen_value[index] = value;
    if (frozen_known[PERF_CYCLES_INDEX] && frozen_known[PERF_STALL_INDEX] &&
        frozen_value[PERF_STALL_INDEX] > frozen_value[PERF_CYCLES_INDEX])
      fail($sformatf("frozen PERF_STALL %0d above PERF_CYCLES %0d", frozen_value[PERF_STALL_INDEX],
                     frozen_value[PERF_CYCLES_INDEX]));
    if (index == PERF_IDS_INDEX)
      check_perf_ids(value, "frozen read");
  endfunction

  always @(posedge pclk)
    pclk_edges++;

  // Judge PERF_CTRL, STATUS.PERF_FROZEN and PERF reads at the port. Each transfer is taken
  // from the falling edge in its access phase, since the bench and the slave both change
  // their signals at the rising edge.
  always @(negedge pclk) begin : freeze_monitor
    int index;
    int waited;
    if (preset_n === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 &&
        apb_pslverr === 1'b0) begin
      waited = int'(pclk_edges - ctrl_write_edge);
      index = int'(apb_paddr[11:2]) - int'(ADDR_PERF_CYCLES[11:2]);
      if (apb_paddr[11:2] == ADDR_PERF_CTRL[11:2]) begin
        if (apb_pwrite === 1'b1)
          freeze_ctrl_written(apb_pwdata);
        else if (apb_prdata !== {30'h0, freeze_field, 1'b0})
          fail($sformatf("PERF_CTRL reads %h, FREEZE last written %0d", apb_prdata, freeze_field));
      end else if (apb_pwrite === 1'b0 && apb_paddr[11:2] == ADDR_STATUS[11:2]) begin
        freeze_status_read(apb_prdata[PERF_FROZEN_BIT], waited);
      end else if (apb_pwrite === 1'b0 && index >= 0 && index < 7) begin
        rising_read(index, apb_prdata);
        if (freeze_armed)
          frozen_read(index, apb_prdata);
      end
    end
  end

  // Freeze state at resets
  always @(negedge rst_n) begin
    freeze_armed = 1'b0;
    freeze_need_fall = 1'b1;
    freeze_strict = 1'b0;
    foreach (frozen_known[i])
      frozen_known[i] = 1'b0;
    count_window(cycle, cycle + 2, 1'b1, 1'b1);
    rising_restart(1.0e15);
  end

  always @(posedge rst_n) begin
    core_reset_rise_ns = $realtime;
    rising_restart($realtime + RELOAD_CLK * period_ns + (RELOAD_PCLK + FREEZE_BOUND_PCLK) * 10.0);
    if (freeze_field)
      count_window(cycle, cycle + RELOAD_CLK + pclk_in_cycles(RELOAD_PCLK) + 4, 1'b0, 1'b0);
  end

  always @(negedge preset_n) begin
    freeze_field = 1'b0;
    freeze_armed = 1'b0;
    freeze_need_fall = 1'b0;
    freeze_waiting = 1'b0;
    foreach (frozen_known[i])
      frozen_known[i] = 1'b0;
    preset_fall_cycle = cycle;
    rising_restart(1.0e15);
  end

  // The update after preset_n carries FREEZE = 0 to the core
  always @(posedge preset_n) begin
    count_window(preset_fall_cycle, cycle + pclk_in_cycles(24), 1'b1, 1'b0);
    rising_restart($realtime);
  end

  // One APB transfer from this edge on, so that the next can follow back to back
  task automatic apb_chained(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit aborted);
    int waits;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    aborted = 1'b0;
    forever begin
      @(posedge pclk);
      if (preset_n !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB access to %h: no pready after 64 cycles", address));
        aborted = 1'b1;
        break;
      end
    end
    read_data = apb_prdata;
  endtask

  // Read STATUS back to back until PERF_FROZEN is 1, and after rst_n until it has been 0
  // first, then the seven PERF registers at once. The monitor judges the time and the values.
  task automatic wait_perf_frozen(input real limit_ns, input string what);
    logic [31:0] data;
    bit aborted;
    realtime start;
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1'b1;
    start = $realtime;
    @(posedge pclk);
    forever begin
      apb_chained(1'b0, ADDR_STATUS, 32'h0, data, aborted);
      if (!aborted && data[PERF_FROZEN_BIT] === 1'b1 && !freeze_need_fall)
        foreach (PERF_ADDRESS[i])
          if (!aborted)
            apb_chained(1'b0, PERF_ADDRESS[i], 32'h0, data, aborted);
      if (aborted || freeze_armed)
        break;
      if ($realtime - start > limit_ns) begin
        if (freeze_need_fall)
          fail($sformatf("%s: STATUS.PERF_FROZEN 1 in every read for %0.0f ns after rst_n, never 0",
                         what, $realtime - start));
        else
          fail($sformatf("%s: STATUS.PERF_FROZEN still 0 after %0.0f ns", what, $realtime - start));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_lock = 1'b0;
  endtask

  // Write PERF_CTRL, and wait for PERF_FROZEN with FREEZE or for the core to take the write
  // without it. The limit also covers a core reset that falls in the wait.
  task automatic perf_ctrl(input logic [31:0] value, input string what);
    apb_write(ADDR_PERF_CTRL, value, 1'b0);
    if (value[1])
      wait_perf_frozen(RELOAD_CLK * period_ns + (RELOAD_PCLK + 2 * FREEZE_BOUND_PCLK) * 10.0, what);
    else
      wait_pclk(FREEZE_TAKE_PCLK + 2);
  endtask

  task automatic read_perf(output logic [31:0] values [7]);
    foreach (values[i])
      apb_read(PERF_ADDRESS[i], values[i]);
  endtask

  function automatic void expect_perf(logic [31:0] values [7], logic [31:0] expected [7],
                                      string what);
    foreach (values[i])
      if (values[i] !== expected[i])
        fail($sformatf("%s: %s reads %0d, expected %0d", what, perf_name(i), values[i],
                       expected[i]));
  endfunction

  function automatic int unsigned random_ctrl_below(int unsigned n);
    random_ctrl_state ^= random_ctrl_state << 13;
    random_ctrl_state ^= random_ctrl_state >> 7;
    random_ctrl_state ^= random_ctrl_state << 17;
    return int'(random_ctrl_state % longint'(n));
  endfunction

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
    tap_ir_known = 1'b1;
    tap_ir_current = IR_IDCODE;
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
    tap_ir_known = 1'b0;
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
    dr_capture_ns = $realtime;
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
    tap_ir_known = 1'b1;
    tap_ir_current = code;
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

  // The instruction is loaded only when the TAP holds another, so that status captures can
  // follow each other closer than the settle window
  task automatic mbist_request(input bit value);
    logic [63:0] captured;
    if (!tap_ir_known || tap_ir_current !== IR_MBIST_CTRL)
      tap_instruction(IR_MBIST_CTRL);
    tap_data({63'h0, value}, 1, captured);
  endtask

  // Write the run request and return at the falling tck edge of Update-DR, where it changes.
  // The TAP then steps to Run-Test/Idle on its own.
  task automatic mbist_request_now(input bit value);
    logic ignored;
    if (!tap_ir_known || tap_ir_current !== IR_MBIST_CTRL)
      tap_instruction(IR_MBIST_CTRL);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_clock(1'b1, value, ignored);
    tap_move(1'b1);
    @(negedge tck);
    tms <= 1'b0;
    tdi_drive <= 1'b0;
    request_update_ns = $realtime;
  endtask

  function automatic string status_text(logic [17:0] status);
    return $sformatf("busy %b done %b pass %b aborted %b fail %b", status[0], status[1], status[2],
                     status[3], status[17:4]);
  endfunction

  // Two captures whose samples lie within the settle window may differ in pass, aborted and
  // the fail flags only while both read done 0
  function automatic void status_order(logic [17:0] status, realtime sampled_ns);
    if (status_seen && sampled_ns - status_sampled_ns < STATUS_SETTLE_CYCLES * period_ns) begin
      if (status[1] !== status_seen_word[1])
        status_done_changes++;
      if (status[17:2] !== status_seen_word[17:2] &&
          (status[1] !== 1'b0 || status_seen_word[1] !== 1'b0))
        fail($sformatf("MBIST_STATUS read %s, then %s %0.0f ns later: the results changed within %0d cycles of done",
                       status_text(status_seen_word), status_text(status),
                       sampled_ns - status_sampled_ns, STATUS_SETTLE_CYCLES));
    end
    status_seen = 1'b1;
    status_seen_word = status;
  endfunction

  task automatic mbist_status(output logic [17:0] status);
    logic [63:0] captured;
    if (!tap_ir_known || tap_ir_current !== IR_MBIST_STATUS)
      tap_instruction(IR_MBIST_STATUS);
    tap_data(64'h0, 18, captured);
    status = captured[17:0];
    status_order(status, dr_capture_ns - STATUS_SAMPLE_LAG_NS);
    status_sampled_ns = dr_capture_ns - STATUS_SAMPLE_LAG_NS;
  endtask

  // Watch the input from the request just written
  function automatic void closed_arm();
    closed_from_ns = request_update_ns;
    closed_edges = 0;
    closed_open_edge = 0;
    closed_watch = 1'b1;
  endfunction

  // No chunk may start from the bound until MBIST_STATUS shows done, so the input must have
  // stayed closed up to the last capture that read done 0
  function automatic void closed_judge(string what);
    string seen;
    closed_watch = 1'b0;
    seen = "s_edge_tready high between chunks";
    if (closed_open_accept)
      seen = "first beat of a chunk accepted";
    if (closed_open_edge != 0 && closed_open_ns <= bist_undone_ns)
      fail($sformatf("%s: %s on clk edge %0d after Update-DR set the BIST request (bound %0d), %0.0f ns before a capture that still read done 0",
                     what, seen, closed_open_edge, BIST_CLOSE_EDGES,
                     bist_undone_ns - closed_open_ns));
  endfunction

  // Poll STATUS from the request on. A copy is never newer than its read, so the first read of
  // BIST_BUSY 0 after a 1 comes after the run has set done.
  task automatic bist_busy_poll();
    logic [31:0] data;
    bit busy_seen;
    busy_seen = 1'b0;
    while (bist_poll_on) begin
      apb_read(ADDR_STATUS, data);
      if (data[3] === 1'b1) begin
        busy_seen = 1'b1;
      end else if (busy_seen) begin
        bist_idle_read_ns = $realtime;
        break;
      end
    end
    bist_poll_done = 1'b1;
  endtask

  task automatic opened_arm();
    bist_poll_on = 1'b1;
    bist_poll_done = 1'b0;
    bist_idle_read_ns = 0.0;
    fork
      bist_busy_poll();
    join_none
  endtask

  // The input must open on the clk edge after done, so by the next edge after that read
  task automatic opened_judge(input string what);
    for (int waited = 0; waited < 200 && !bist_poll_done; waited++)
      @(posedge pclk);
    bist_poll_on = 1'b0;
    if (bist_idle_read_ns == 0.0)
      fail($sformatf("%s: no STATUS read showed BIST_BUSY fall after the BIST request", what));
    else if (closed_open_edge == 0)
      fail($sformatf("%s: s_edge_tready never rose after STATUS showed the BIST run done", what));
    else if (closed_open_ns > bist_idle_read_ns + OPEN_AFTER_DONE_EDGES * period_ns + 0.001)
      fail($sformatf("%s: s_edge_tready rose %0.1f ns after a STATUS read showed the BIST run done, bound %0d clk edges",
                     what, closed_open_ns - bist_idle_read_ns, OPEN_AFTER_DONE_EDGES));
    else
      note($sformatf("%s: s_edge_tready rose %0.1f ns before the first STATUS read that showed the BIST run done",
                     what, bist_idle_read_ns - closed_open_ns));
  endtask

  // With the request still set after done, a chunk has run and the status must be the one of
  // the finished run, with no new run started
  task automatic no_new_run(input logic [17:0] finished, input string what);
    logic [17:0] status;
    mbist_status(status);
    if (status !== finished)
      fail($sformatf("%s: BIST status %s after a chunk with the request still set, expected %s of the finished run",
                     what, status_text(status), status_text(finished)));
    apb_expect(ADDR_STATUS, 32'h0, 32'h8, {what, ": STATUS.BIST_BUSY after a chunk with the request still set"});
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

  // Chunk of the throughput estimate. ID position 0 and 1,535 others drawn at random carry
  // new IDs, and every other position repeats an ID seen earlier in the chunk. The window runs
  // from the beat that carries the 1,434th new ID to the one that carries the 1,536th.
  function automatic sru_chunk estimate_chunk(string name, output int first_beat,
                                              output int last_beat);
    sru_chunk chunk;
    int positions [$];
    bit is_new [];
    logic [31:0] ids [];
    logic [31:0] seen [$];
    bit taken [logic [31:0]];
    logic [31:0] id;
    int pick;
    int swap;
    int count;
    is_new = new[2 * MAX_EDGES];
    ids = new[2 * MAX_EDGES];

    // Draw the positions of the new IDs
    for (int p = 1; p < 2 * MAX_EDGES; p++)
      positions.push_back(p);
    is_new[0] = 1'b1;
    for (int k = 0; k < MAX_NODES - 1; k++) begin
      pick = k + int'(rand_below(positions.size() - k));
      swap = positions[k];
      positions[k] = positions[pick];
      positions[pick] = swap;
      is_new[positions[k]] = 1'b1;
    end

    // Fill them in order
    for (int p = 0; p < 2 * MAX_EDGES; p++) begin
      if (is_new[p]) begin
        do
          id = rand32();
        while (taken.exists(id));
        taken[id] = 1'b1;
        seen.push_back(id);
        ids[p] = id;
      end else begin
        ids[p] = seen[rand_below(seen.size())];
      end
    end
    chunk = new_chunk(name);
    for (int e = 0; e < MAX_EDGES; e++)
      chunk.add_edge(ids[2*e], ids[2*e+1]);
    chunk.close(1'b0);

    // Find the beats of the window, eight IDs a beat
    first_beat = -1;
    last_beat = -1;
    count = 0;
    for (int p = 0; p < 2 * MAX_EDGES; p++) begin
      if (is_new[p])
        count++;
      if (count == WINDOW_FIRST_NEW && first_beat < 0)
        first_beat = p / 8;
      if (count == WINDOW_LAST_NEW && last_beat < 0)
        last_beat = p / 8;
    end
    return chunk;
  endfunction

  task automatic test_throughput();
    sru_chunk chunks [$];
    int first_beats [$];
    int last_beats [$];
    sru_chunk chunk;
    int first_beat;
    int last_beat;
    longint span;
    longint window_ids;
    longint window_cycles;
    real rate;
    real window_sum;
    real window_low;
    real window_high;
    real whole;
    real whole_sum;
    real whole_low;
    real whole_high;
    logic [31:0] perf_cycles;
    logic [31:0] perf_ids;
    logic [31:0] perf_stall;
    logic [31:0] perf_arb;
    logic [31:0] perf_collision;
    logic [31:0] perf_credit;
    logic [31:0] perf_busy;
    note($sformatf("throughput: %0d chunks of 2048 edges over 1536 random nodes, back to back, loader always ready",
                   THROUGHPUT_CHUNKS));
    clear_perf();
    for (int c = 0; c < THROUGHPUT_CHUNKS; c++) begin
      chunk = estimate_chunk($sformatf("throughput_%0d", c), first_beat, last_beat);
      chunks.push_back(chunk);
      first_beats.push_back(first_beat);
      last_beats.push_back(last_beat);
      send_chunk(chunk);
    end
    wait_checked(THROUGHPUT_CHUNKS * 8000, "throughput");

    // Measure the rate in the window and over the whole lookup of each chunk
    window_ids = 0;
    window_cycles = 0;
    window_sum = 0.0;
    whole_sum = 0.0;
    window_low = 8.0;
    window_high = 0.0;
    whole_low = 8.0;
    whole_high = 0.0;
    foreach (chunks[c]) begin
      chunk = chunks[c];
      if (chunk.node_status_cycle == 0 || chunk.beat_cycle.size() != chunk.beat_data.size() ||
          first_beats[c] < 0 || last_beats[c] <= first_beats[c]) begin
        fail($sformatf("throughput: chunk %s incomplete, or its window not found", chunk.name));
        return;
      end
      span = chunk.beat_cycle[last_beats[c]] - chunk.beat_cycle[first_beats[c]];
      rate = real'(8 * (last_beats[c] - first_beats[c])) / real'(span);
      window_ids += 8 * (last_beats[c] - first_beats[c]);
      window_cycles += span;
      window_sum += rate;
      if (rate < window_low)
        window_low = rate;
      if (rate > window_high)
        window_high = rate;
      whole = real'(2 * MAX_EDGES) / real'(chunk.node_status_cycle - chunk.first_beat_cycle);
      whole_sum += whole;
      if (whole < whole_low)
        whole_low = whole;
      if (whole > whole_high)
        whole_high = whole;
    end
    $display("FIGURE lookup_ids_per_cycle %0.3f", window_sum / THROUGHPUT_CHUNKS);
    $display("FIGURE lookup_ids_per_cycle_chunk %0.3f", whole_sum / THROUGHPUT_CHUNKS);
    note($sformatf("throughput: window near three quarters full over %0d chunks: mean of the chunks %0.3f, pooled %0.3f (%0d IDs in %0d cycles), lowest chunk %0.3f, highest %0.3f",
                   THROUGHPUT_CHUNKS, window_sum / THROUGHPUT_CHUNKS,
                   real'(window_ids) / real'(window_cycles), window_ids, window_cycles,
                   window_low, window_high));
    note($sformatf("throughput: whole lookup of a chunk: mean %0.3f, lowest %0.3f, highest %0.3f",
                   whole_sum / THROUGHPUT_CHUNKS, whole_low, whole_high));
    if (whole_sum / THROUGHPUT_CHUNKS < 1.5)
      fail($sformatf("throughput %0.3f IDs per cycle over whole chunks, below 1.5",
                     whole_sum / THROUGHPUT_CHUNKS));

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
    if (perf_ids != THROUGHPUT_CHUNKS * 2 * MAX_EDGES)
      fail($sformatf("PERF_IDS %0d, expected %0d", perf_ids, THROUGHPUT_CHUNKS * 2 * MAX_EDGES));
  endtask

  // ------------------------------------------------------------------
  // Power virus

  // Probe sequences of one power-virus beat, all with this step modulo 8. Each runs through
  // settled keys and ends on a slot that no key has taken, which is then reserved.
  function automatic bit plan_virus_beat(input int beat, input int residue,
                                         ref int filled_beat [SLOTS],
                                         ref logic [10:0] homes [8], ref logic [10:0] steps [8]);
    logic [10:0] last_slots [8];
    logic [10:0] slot;
    int age;
    bit found;
    for (int lane = 0; lane < 8; lane++) begin
      found = 1'b0;
      for (int attempt = 0; attempt < 200000 && !found; attempt++) begin
        homes[lane] = 11'(rand_below(256) * 8 + (lane + beat) % 8);
        steps[lane] = 11'(rand_below(256) * 8 + residue);
        found = 1'b1;
        for (int probe = 0; probe < VIRUS_PROBES - 1; probe++) begin
          slot = homes[lane] + 11'(probe) * steps[lane];
          age = beat - filled_beat[slot];
          if (filled_beat[slot] < 0 || age < VIRUS_SETTLED_BEATS)
            found = 1'b0;
        end
        last_slots[lane] = homes[lane] + 11'(VIRUS_PROBES - 1) * steps[lane];
        if (filled_beat[last_slots[lane]] >= 0)
          found = 1'b0;
      end

      // Give back the slots of this beat if a lane has no sequence
      if (!found) begin
        for (int other = 0; other < lane; other++)
          filled_beat[last_slots[other]] = -1;
        return 1'b0;
      end
      filled_beat[last_slots[lane]] = beat;
    end
    return 1'b1;
  endfunction

  task automatic test_power_virus();
    sru_chunk chunk;
    bit taken [logic [31:0]];
    int filled_beat [SLOTS];
    int free_rows [8][$];
    int pairs_at [longint];
    logic [31:0] src [4];
    logic [31:0] dst [4];
    logic [31:0] ids [8];
    logic [10:0] homes [8];
    logic [10:0] steps [8];
    logic [10:0] home;
    logic [31:0] key;
    logic [31:0] busy;
    logic [31:0] cycles;
    logic [31:0] busy_start;
    logic [31:0] busy_end;
    logic [31:0] busy_total;
    logic [31:0] cycles_total;
    logic [31:0] arbitration;
    logic [31:0] collisions;
    logic [31:0] credits;
    longint lead_cycle;
    longint snapshot_cycle;
    longint start_cycle;
    longint end_cycle;
    longint reference_cycle;
    realtime reference_ns;
    int window_cycles;
    int inserted;
    int idle;
    int bank;
    int pick;
    int row;
    int first_residue;
    int checked_before;
    bit planned;
    bit pacing;
    note($sformatf("power virus: %0d beats on home slots, then fresh IDs of %0d reads and an insert, one beat every %0d cycles",
                   VIRUS_FILL_BEATS, VIRUS_PROBES, VIRUS_PERIOD));
    node_ready_percent = 100;
    csr_ready_percent = 100;
    csr_stall_columns = 1'b0;
    edge_gap_percent = 0;
    foreach (filled_beat[s])
      filled_beat[s] = -1;
    for (int b = 0; b < 8; b++)
      for (int r = 0; r < 256; r++)
        free_rows[b].push_back(r);
    chunk = new_chunk("power_virus");

    // Fill part of the table, each key on its own home slot
    for (int beat = 0; beat < VIRUS_FILL_BEATS; beat++) begin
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
        filled_beat[home] = beat;
        ids[lane] = key;
      end
      for (int e = 0; e < 4; e++) begin
        src[e] = ids[2*e];
        dst[e] = ids[2*e+1];
      end
      chunk.add_beat(4'hF, src, dst, 1'b0, 0);
    end

    // Fresh IDs up to the node limit. Lane k starts one bank after lane k-1 and all IDs of a
    // beat share the step modulo 8, so the eight lanes read eight different banks in every
    // cycle as long as they stay in step. The first fresh beat waits until the fill has left
    // on the node map, so that the lanes start empty.
    for (int beat = VIRUS_FILL_BEATS; beat < MAX_NODES / 8; beat++) begin
      planned = 1'b0;
      first_residue = rand_below(4);
      for (int choice = 0; choice < 4 && !planned; choice++)
        planned = plan_virus_beat(beat, 2 * ((first_residue + choice) % 4) + 1, filled_beat,
                                  homes, steps);
      if (!planned) begin
        fail($sformatf("power virus: no probe sequences for beat %0d", beat));
        return;
      end
      for (int lane = 0; lane < 8; lane++) begin
        do
          key = key_with(homes[lane], steps[lane]);
        while (taken.exists(key));
        if (hash_home(key) !== homes[lane] || hash_step(key) !== steps[lane])
          fail($sformatf("power virus: key %h hashes to %h step %h, planned %h step %h", key,
                         hash_home(key), hash_step(key), homes[lane], steps[lane]));
        taken[key] = 1'b1;
        ids[lane] = key;
      end
      for (int e = 0; e < 4; e++) begin
        src[e] = ids[2*e];
        dst[e] = ids[2*e+1];
      end
      chunk.add_beat(4'hF, src, dst, beat == MAX_NODES / 8 - 1,
                     beat == VIRUS_FILL_BEATS ? 8 * VIRUS_FILL_BEATS : 0);
    end
    clear_perf();
    checked_before = chunks_checked;
    send_chunk(chunk);

    // Pace the fresh beats and count the node map pairs out by each cycle. Unpaced, inserts
    // bunch, a bank runs out of collector credits, and since banks 4 to 7 get theirs back a
    // cycle after banks 0 to 3 the lanes fall out of step and meet in the banks.
    @(negedge clk);
    reference_cycle = cycle;
    reference_ns = $realtime - period_ns / 2.0;
    lead_cycle = 0;
    pacing = 1'b1;
    fork
      begin
        int since;
        since = VIRUS_PERIOD;
        while (pacing) begin
          pairs_at[cycle] = node_current.global_id.size();
          since++;
          if (drive_chunk != chunk || drive_beat < VIRUS_FILL_BEATS) begin
            drive_pause = 1'b0;
          end else if (s_edge_tvalid === 1'b1 || since < VIRUS_PERIOD) begin
            drive_pause = 1'b1;
          end else begin
            drive_pause = 1'b0;
            since = 0;
          end
          if (lead_cycle == 0 && drive_chunk == chunk &&
              drive_beat >= VIRUS_FILL_BEATS + VIRUS_LEAD_BEATS)
            lead_cycle = cycle;
          @(negedge clk);
        end
        drive_pause = 1'b0;
      end
    join_none

    // Read the counters until a snapshot falls after the last beat. PERF_CYCLES counts from
    // the first beat, so it gives the cycle in which its snapshot was taken. The window runs
    // from the first snapshot after the lead beats to the last one before the last beat.
    start_cycle = 0;
    end_cycle = 0;
    for (int reads = 0; reads < 400; reads++) begin
      read_busy_snapshot(busy, cycles);
      if (chunk.first_beat_cycle == 0)
        continue;
      snapshot_cycle = chunk.first_beat_cycle + longint'(cycles);
      if (chunk.last_beat_cycle != 0 && snapshot_cycle > chunk.last_beat_cycle)
        break;
      if (start_cycle == 0 && lead_cycle != 0 && snapshot_cycle >= lead_cycle) begin
        start_cycle = snapshot_cycle;
        busy_start = busy;
      end else if (start_cycle != 0) begin
        end_cycle = snapshot_cycle;
        busy_end = busy;
      end
    end
    pacing = 1'b0;
    if (end_cycle <= start_cycle) begin
      fail("power virus: no window between the lead beats and the last beat");
      return;
    end

    // Report the window
    window_cycles = int'(end_cycle - start_cycle);
    inserted = pairs_at[end_cycle] - pairs_at[start_cycle];
    idle = 8 * window_cycles - int'(busy_end - busy_start);
    $display("FIGURE virus_start_ns %0.1f",
             reference_ns + real'(start_cycle - reference_cycle) * period_ns);
    $display("FIGURE virus_end_ns %0.1f",
             reference_ns + real'(end_cycle - reference_cycle) * period_ns);
    $display("FIGURE virus_cycles %0d", window_cycles);
    $display("FIGURE virus_inserts %0d", inserted);
    $display("FIGURE virus_bank_busy_share %0.4f",
             real'(busy_end - busy_start) / (8.0 * real'(window_cycles)));
    if (inserted <= 0)
      fail("power virus: no ID inserted in the window");

    // PERF_BANK_BUSY sums the eight banks, so the bound on the sum also bounds any one bank
    if (100 * idle > VIRUS_IDLE_PERCENT * window_cycles)
      fail($sformatf("power virus: %0d idle bank cycles in a window of %0d cycles, above %0d%%",
                     idle, window_cycles, VIRUS_IDLE_PERCENT));

    // Check the chunk and report the counters of the whole lookup
    wait_checked(40000, "power virus");
    if (chunks_checked == checked_before)
      fail("power virus: chunk was never checked");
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

  // Poll back to back, so that the status order is judged at both ends of the run
  task automatic run_bist_to_end(input int timeout_us, output logic [17:0] status,
                                 output longint last_busy_cycle);
    realtime started;
    longint poll_cycle;
    bit apb_busy_seen;
    bit apb_busy_judged;
    logic [31:0] data;
    started = $realtime;
    last_busy_cycle = cycle;
    apb_busy_seen = 1'b0;
    apb_busy_judged = 1'b0;
    bist_undone_ns = $realtime;
    forever begin
      poll_cycle = cycle;
      mbist_status(status);
      if (status[1] !== 1'b1)
        bist_undone_ns = status_sampled_ns;
      if (status[0] === 1'b1) begin
        last_busy_cycle = poll_cycle;

        // Judge the APB read by the capture after it, since the run may end in between
        if (apb_busy_seen && !apb_busy_judged) begin
          apb_busy_judged = 1'b1;
          if (data[3] !== 1'b1)
            fail($sformatf("STATUS.BIST_BUSY low while the TAP reports busy (STATUS %h)", data));
        end
        if (!apb_busy_seen) begin
          apb_read(ADDR_STATUS, data);
          apb_busy_seen = 1'b1;
        end
      end
      if (status[1] === 1'b1 && status[0] === 1'b0)
        break;
      if ($realtime - started > timeout_us * 1000.0) begin
        fail($sformatf("BIST not done after %0d us (status %b)", timeout_us, status));
        break;
      end
    end
  endtask

  // Instance of the macro behind each fail flag, below dut
  function automatic string bist_macro(int flag);
    if (flag < 8)
      return $sformatf("u_lookup.u_banks.bank[%0d].u_bank.u_hash_ram.u_ram", flag);
    if (flag == 8)
      return "u_backend.u_staging_ram.u_ram";
    if (flag == 9)
      return "u_backend.u_csr_ram.u_ram";
    return $sformatf("u_backend.u_degree.bank[%0d].u_degree_ram.u_ram", flag - 10);
  endfunction

  // Fail flags of a run between these times: the stuck bits count once they are on
  function automatic logic [13:0] expected_failures(realtime started, realtime ended, string what);
    if (stuck_flags == '0 || real'(stuck_from_ns) <= started)
      return stuck_flags;
    if (real'(stuck_from_ns) >= ended)
      return '0;
    fail($sformatf("%s: the stuck bits came on at %0d ns, inside the run", what, stuck_from_ns));
    return stuck_flags;
  endfunction

  // Compare every status bit of a finished run
  task automatic check_bist(input logic [17:0] status, input logic [13:0] failing, input string what);
    logic [17:0] expected;
    expected = {failing, 1'b0, failing == '0, 1'b1, 1'b0};
    if (status !== expected)
      fail($sformatf("%s: BIST status busy %b done %b pass %b aborted %b fail %b, expected fail %b",
                     what, status[0], status[1], status[2], status[3], status[17:4], failing));
    else if (failing == '0)
      note($sformatf("%s: BIST passed on all 14 macros", what));
    else
      note($sformatf("%s: BIST failed on the %0d macros with a stuck bit (flags %b) and passed on the others",
                     what, $countones(failing), failing));
  endtask

  // Poll MBIST_STATUS back to back across a core reset and judge each capture by its sample
  // time. From the reset on, busy and done read 0. The results keep their values until 1,023
  // cycles after rst_n rises and are then cleared, and with the request held aborted is set
  // and done follows a window later.
  task automatic bist_status_through_reset(input logic [17:0] prior, input bit held,
                                           input string what);
    logic [17:0] status;
    logic [17:0] last;
    realtime fall_ns;
    realtime rise_ns;
    realtime sampled;
    realtime settle_ns;
    realtime done_ns;
    int changes_before;
    bit aborted_first;
    bit done_seen;
    bit reported;
    settle_ns = STATUS_SETTLE_CYCLES * period_ns;
    changes_before = status_done_changes;
    fall_ns = 0.0;
    rise_ns = 0.0;
    done_ns = 0.0;
    aborted_first = 1'b0;
    done_seen = 1'b0;
    reported = 1'b0;
    mbist_status(status);
    if (status !== prior)
      fail($sformatf("%s: BIST status %s before rst_n, expected %s", what, status_text(status),
                     status_text(prior)));
    fork
      begin
        #(1500.0);
        @(posedge clk);
        #(0.3 * period_ns);
        fall_ns = $realtime;
        rst_n = 1'b0;
        #(4.0 * period_ns);
        rise_ns = $realtime;
        rst_n = 1'b1;
      end
      begin
        forever begin
          mbist_status(status);
          sampled = status_sampled_ns;
          last = status;
          if (fall_ns > 0.0 && sampled > fall_ns + 2.0 * period_ns && !reported) begin
            if (status[0] !== 1'b0 || (status[1] !== 1'b0 && !held))
              reported = 1'b1;
            if (rise_ns == 0.0 || sampled < rise_ns + settle_ns - 8.0 * period_ns) begin
              if (status[1] !== 1'b0 || status[17:2] !== prior[17:2])
                reported = 1'b1;
            end else if (sampled > rise_ns + settle_ns + 8.0 * period_ns) begin
              if (status[2] !== 1'b0 || status[17:4] !== '0 || (status[3] !== 1'b0 && !held))
                reported = 1'b1;
            end
            if (reported)
              fail($sformatf("%s: BIST status %s sampled %0.0f ns after rst_n fell",
                             what, status_text(status), sampled - fall_ns));
          end
          if (held && status[3] === 1'b1 && status[1] === 1'b0 && !done_seen)
            aborted_first = 1'b1;
          if (held && status[1] === 1'b1 && rise_ns > 0.0 && !done_seen) begin
            done_seen = 1'b1;
            done_ns = sampled;
          end
          if (rise_ns > 0.0 && sampled > rise_ns + 2.0 * settle_ns + 500.0 * period_ns &&
              (done_seen || !held))
            break;
          if (rise_ns > 0.0 && sampled > rise_ns + 20000.0 * period_ns) begin
            fail($sformatf("%s: BIST status %s %0.0f ns after rst_n rose", what,
                           status_text(status), sampled - rise_ns));
            break;
          end
        end
      end
    join

    // Require two captures within the window on either side of the change of done
    if (status_done_changes == changes_before)
      fail($sformatf("%s: no two captures within %0d cycles of each other straddled the change of done",
                     what, STATUS_SETTLE_CYCLES));
    if (held) begin
      if (!aborted_first)
        fail($sformatf("%s: no capture read aborted before done rose after rst_n", what));
      if (done_seen && done_ns < rise_ns + 2.0 * settle_ns)
        fail($sformatf("%s: done read 1 %0.0f ns after rst_n rose, before the clear and the settle window",
                       what, done_ns - rise_ns));
      if (last !== 18'b1010)
        fail($sformatf("%s: final BIST status %s, expected done and aborted alone", what,
                       status_text(last)));
    end else if (last !== 18'h0) begin
      fail($sformatf("%s: final BIST status %s, expected all clear", what, status_text(last)));
    end
    if (!reported)
      note($sformatf("%s: BIST status in order across rst_n, final %s", what, status_text(last)));
  endtask

  task automatic test_mbist();
    logic [17:0] status;
    logic [63:0] captured;
    logic [13:0] failing;
    longint last_busy;
    realtime started;
    sru_chunk chunk;
    // Run as a child process, which Verilator compiles apart from the main block
    fork begin
    note("mbist: March C- on all macros through the TAP");
    mbist_status(status);
    if (status !== 18'h0)
      fail($sformatf("BIST status before any run %h", status));
    started = $realtime;
    mbist_request(1'b1);
    tap_instruction(IR_MBIST_CTRL);
    tap_data(64'h1, 1, captured);
    if (captured[0] !== 1'b1)
      fail("MBIST_CTRL does not capture the run request");
    run_bist_to_end(400, status, last_busy);
    failing = expected_failures(started, $realtime, "mbist");
    check_bist(status, failing, "mbist");

    // Function returns while the request is still high
    chunk = random_chunk("after_bist", 300, 400);
    run_chunk(chunk, 20000);
    no_new_run(status, "mbist");

    // Status holds after the request falls
    mbist_request(1'b0);
    mbist_status(status);
    check_bist(status, failing, "mbist after the request fell");
    chunk = random_chunk("after_bist_request_low", 200, 250);
    run_chunk(chunk, 20000);

    // Reset the core after the finished run; done falls at once and the results a window later
    note("mbist: rst_n after a finished run");
    bist_status_through_reset({failing, 1'b0, failing == '0, 1'b1, 1'b0}, 1'b0,
                              "rst_n after a finished run");
    wait_core_ready(READY_MAX_CYCLES + 100, "rst_n after a finished run");

    // Reset the core in a run with the request held; aborted comes first, then done
    note("mbist: rst_n in a run, request held");
    mbist_request(1'b1);
    #(5000);
    bist_status_through_reset(18'b1, 1'b1, "rst_n in a run");
    mbist_request(1'b0);
    wait_clean("after rst_n in a run");

    // Run again once the stuck bits are on; only the macros that have one may fail
    if (stuck_flags != '0 && failing == '0) begin
      if ($realtime < real'(stuck_from_ns))
        #(real'(stuck_from_ns) - $realtime);
      note("mbist: March C- again with stuck bits in some macros");
      started = $realtime;
      mbist_request(1'b1);
      run_bist_to_end(400, status, last_busy);
      check_bist(status, expected_failures(started, $realtime, "mbist with stuck bits"),
                 "mbist with stuck bits");
      mbist_request(1'b0);
    end
    end join
  endtask

  // ------------------------------------------------------------------
  // TAP

  // Set the run request, let the march start, and reset the TAP by tms or by trst_n. The
  // request must capture as 0 afterwards, and the run must end aborted.
  task automatic request_cleared_by_reset(input bit by_trst);
    logic [63:0] captured;
    logic [17:0] status;
    longint last_busy;
    string what;
    what = by_trst ? "trst_n" : "five cycles of tms high";
    note($sformatf("tap: BIST request cleared in the march by Test-Logic-Reset through %s", what));
    mbist_request(1'b1);

    // Read the request back, shifting in 1 so that Update-DR keeps it
    tap_data(64'h1, 1, captured);
    if (captured[0] !== 1'b1)
      fail($sformatf("%s: Capture-DR of MBIST_CTRL reads the run request as %b just after it was set",
                     what, captured[0]));

    // Wait for the march
    #(3000);
    mbist_status(status);
    if (status !== 18'b01)
      fail($sformatf("%s: BIST status %s 3 us after the request, expected busy alone", what,
                     status_text(status)));

    // Reach Test-Logic-Reset
    if (by_trst) begin
      @(negedge tck);
      #(7.0);
      trst_n = 1'b0;
      #(1.0);
      trst_n = 1'b1;
      tap_move(1'b0);
      tap_ir_known = 1'b1;
      tap_ir_current = IR_IDCODE;
    end else begin
      tap_reset();
    end

    // Read the request back, shifting in 0
    tap_instruction(IR_MBIST_CTRL);
    tap_data(64'h0, 1, captured);
    if (captured[0] !== 1'b0)
      fail($sformatf("%s: Capture-DR of MBIST_CTRL reads the run request as %b after Test-Logic-Reset, expected 0",
                     what, captured[0]));

    // Check that the run ended aborted
    run_bist_to_end(100, status, last_busy);
    if (status !== 18'b1010)
      fail($sformatf("%s: BIST status %s after Test-Logic-Reset in the march, expected done and aborted alone",
                     what, status_text(status)));
    else
      note($sformatf("%s: request read back as 0, run ended with %s", what, status_text(status)));
  endtask

  // Clear the request in the closing settle window, after the run has released the macros and
  // the tables are swept. The run must end as if the request were still set. CLEAN is 1 before
  // the run and falls only when the core hands the macros over, so wait for that fall first.
  task automatic request_cleared_after_result();
    logic [31:0] data;
    logic [17:0] status;
    logic [13:0] failing;
    longint last_busy;
    realtime started;
    realtime swept_ns;
    realtime cleared_ns;
    bit handed;
    bit swept;
    string what;
    what = "request cleared after the result";
    note("tap: BIST request cleared in the closing settle window");
    wait_clean(what);
    mbist_request(1'b1);
    started = $realtime;

    // Poll STATUS for the hand-over, then for clean tables with BIST still busy
    handed = 1'b0;
    swept = 1'b0;
    while (!swept && $realtime - started < 60000.0) begin
      wait_pclk(4);
      apb_read(ADDR_STATUS, data);
      if (data[3] === 1'b1 && data[0] === 1'b0)
        handed = 1'b1;
      else if (handed && data[3] === 1'b1 && data[0] === 1'b1)
        swept = 1'b1;
      else if (handed)
        break;
    end
    if (!swept) begin
      fail($sformatf("%s: no STATUS read showed clean tables with BIST busy after the hand-over (STATUS %h, hand-over seen %b)",
                     what, data, handed));
      mbist_request(1'b0);
      return;
    end
    swept_ns = $realtime;

    // Clear the request, and check from a copy taken after the core saw it that the run
    // had not yet set done
    mbist_request_now(1'b0);
    cleared_ns = request_update_ns;
    #(BIST_CLOSE_EDGES * period_ns + 16 * 10.0);
    apb_read(ADDR_STATUS, data);
    if (data[3] !== 1'b1)
      fail($sformatf("%s: STATUS %h %0.0f ns after the request fell, the run had set done before it, so the closing window was missed",
                     what, data, $realtime - cleared_ns));
    else
      note($sformatf("%s: request cleared %0.0f ns after STATUS showed the tables swept, BIST still busy",
                     what, cleared_ns - swept_ns));

    // Check that done comes with the result of a run left to end
    run_bist_to_end(100, status, last_busy);
    failing = expected_failures(started, $realtime, what);
    if (status !== {failing, 1'b0, failing == '0, 1'b1, 1'b0})
      fail($sformatf("%s: BIST status %s, expected done, pass %b, aborted 0 and fail %b", what,
                     status_text(status), failing == '0, failing));
    else
      note($sformatf("%s: run ended with %s", what, status_text(status)));
  endtask

  task automatic test_tap();
    logic [639:0] captured;
    logic [639:0] data;
    logic [63:0] dr;
    logic [7:0] codes [5];
    logic bit_out;
    logic [17:0] status;
    sru_chunk chunk;
    // Run as a child process, which Verilator compiles apart from the main block
    fork begin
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

    // Run request against Test-Logic-Reset and a late clear
    request_cleared_by_reset(1'b0);
    request_cleared_by_reset(1'b1);
    request_cleared_after_result();

    // Function is untouched
    chunk = random_chunk("after_tap", 100, 150);
    run_chunk(chunk, 20000);
    end join
  endtask

  // ------------------------------------------------------------------
  // Pair latency and lookup cycles

  // Fresh ID with this home bank whose home slot is still free in the model
  function automatic logic [31:0] id_on_free_home(int bank, sru_table_model table_model,
                                                  ref bit taken [logic [31:0]]);
    logic [31:0] id;
    do
      id = rand32();
    while (taken.exists(id) || home_bank(id) != bank || table_model.probes_to_free(id) != 1);
    taken[id] = 1'b1;
    table_model.insert(id);
    return id;
  endfunction

  // Plan one edge a beat. The first beat holds two new IDs in two banks, and each later beat
  // one new ID beside one numbered before in another bank. Over the 64 later beats the new ID
  // takes every position of the beat towards every home bank.
  task automatic plan_paced(output logic [31:0] src [$], output logic [31:0] dst [$],
                            output int edge_at [$], output logic [31:0] fresh [$]);
    sru_table_model table_model;
    bit taken [logic [31:0]];
    logic [31:0] known [$];
    logic [31:0] id;
    logic [31:0] other;
    int position;
    int bank;
    table_model = new();
    table_model.clear();
    src.delete();
    dst.delete();
    edge_at.delete();
    fresh.delete();

    // Start with two new IDs
    id = id_on_free_home(0, table_model, taken);
    other = id_on_free_home(5, table_model, taken);
    src.push_back(id);
    dst.push_back(other);
    edge_at.push_back(0);
    fresh.push_back(id);
    fresh.push_back(other);
    known.push_back(id);
    known.push_back(other);

    // Add one new ID a beat
    for (int beat = 0; beat < 64; beat++) begin
      position = beat % 8;
      bank = (beat / 8 + 3 * position) % 8;
      id = id_on_free_home(bank, table_model, taken);
      do
        other = known[rand_below(known.size())];
      while (home_bank(other) == bank);
      edge_at.push_back(position / 2);
      src.push_back(position % 2 == 0 ? id : other);
      dst.push_back(position % 2 == 0 ? other : id);
      fresh.push_back(id);
      known.push_back(id);
    end
  endtask

  function automatic sru_chunk paced_chunk(string name, logic [31:0] src [$], logic [31:0] dst [$],
                                           int edge_at [$], int gaps [$]);
    sru_chunk chunk;
    logic [31:0] beat_src [4];
    logic [31:0] beat_dst [4];
    chunk = new_chunk(name);
    foreach (src[b]) begin
      for (int e = 0; e < 4; e++) begin
        beat_src[e] = e == edge_at[b] ? src[b] : 32'h0;
        beat_dst[e] = e == edge_at[b] ? dst[b] : 32'h0;
      end
      chunk.add_beat(4'(1 << edge_at[b]), beat_src, beat_dst, b == src.size() - 1, 0);
      chunk.set_gap(b, gaps[b]);
    end
    return chunk;
  endfunction

  // Judge the watched pairs of these new IDs against their edge beats
  function automatic int judge_pair_latency(string what, logic [31:0] fresh [$], int low,
                                            int high);
    int late;
    longint delay;
    late = 0;
    foreach (fresh[i]) begin
      if (!watch_beat.exists(fresh[i]) || !watch_sent.exists(fresh[i])) begin
        fail($sformatf("%s: new ID %h (home bank %0d) has no %s", what, fresh[i],
                       home_bank(fresh[i]), watch_beat.exists(fresh[i]) ? "pair" : "edge beat"));
        continue;
      end
      delay = watch_sent[fresh[i]] - watch_beat[fresh[i]];
      if (delay > low)
        late++;
      if (delay < low || delay > high)
        fail($sformatf("%s: pair of new ID %h (home bank %0d) sent %0d cycles after its edge beat was accepted, expected %0d%s",
                       what, fresh[i], home_bank(fresh[i]), delay, low,
                       high > low ? $sformatf(" to %0d", high) : ""));
    end
    return late;
  endfunction

  // Two chunks of the same edges, one with even gaps and one with longer, uneven pauses, so
  // that every new ID meets a quiet core. PERF_CYCLES must span the input and end by the
  // cycle after the last pair, and the two counts must differ by exactly the added pauses.
  task automatic paced_lookup();
    logic [31:0] src [$];
    logic [31:0] dst [$];
    int edge_at [$];
    logic [31:0] fresh [$];
    int gaps [$];
    sru_chunk chunk;
    logic [31:0] eight [8];
    logic [31:0] beat_src [4];
    logic [31:0] beat_dst [4];
    logic [31:0] cycles [2];
    longint span [2];
    longint tail [2];
    sru_table_model table_model;
    bit taken [logic [31:0]];
    int late;
    note("apb: pair latency in a quiet core, and PERF_CYCLES over input pauses");
    plan_paced(src, dst, edge_at, fresh);
    watch_on = 1'b1;
    for (int variant = 0; variant < 2; variant++) begin
      gaps.delete();
      foreach (src[b])
        gaps.push_back(variant == 0 ? PACE_GAP : PACE_GAP + int'(rand_below(40)));
      if (variant == 1)
        gaps[PACE_LONG_BEAT] = PACE_LONG_GAP;
      chunk = paced_chunk(variant == 0 ? "paced_even" : "paced_uneven", src, dst, edge_at, gaps);
      watch_beat.delete();
      watch_sent.delete();
      clear_perf();
      send_chunk(chunk);

      // Read LOOKUP_BUSY inside the long pause
      if (variant == 1) begin
        for (int waited = 0; waited < 20000 && chunk.beat_cycle.size() < PACE_LONG_BEAT; waited++)
          @(posedge clk);
        wait_clk(PACE_LONG_GAP / 2);
        apb_expect(ADDR_STATUS, 32'h2, 32'h2, "STATUS.LOOKUP_BUSY in a pause of the input");
      end
      wait_checked(20000, chunk.name);
      if (last_checked != chunk || chunk.beat_cycle.size() != src.size()) begin
        fail($sformatf("%s: chunk not complete", chunk.name));
        watch_on = 1'b0;
        return;
      end
      late = judge_pair_latency(chunk.name, fresh, PAIR_LATENCY, PAIR_LATENCY);
      wait_pclk(40);
      apb_read(ADDR_PERF_CYCLES, cycles[variant]);
      apb_expect(ADDR_PERF_IDS, 32'(2 * src.size()), 32'hFFFFFFFF, {chunk.name, ": PERF_IDS"});
      span[variant] = chunk.last_beat_cycle - chunk.first_beat_cycle;
      tail[variant] = longint'(cycles[variant]) - span[variant];
      note($sformatf("%s: %0d beats over %0d cycles, PERF_CYCLES %0d, %0d pairs checked",
                     chunk.name, src.size(), span[variant], cycles[variant], fresh.size()));
      if (tail[variant] < 1 || tail[variant] > PAIR_LATENCY + 1)
        fail($sformatf("%s: PERF_CYCLES %0d, expected from %0d to %0d for beats %0d cycles apart and the last result before its pair",
                       chunk.name, cycles[variant], span[variant] + 1,
                       span[variant] + PAIR_LATENCY + 1, span[variant]));
    end
    if (tail[1] != tail[0])
      fail($sformatf("PERF_CYCLES %0d with pauses and %0d without, which differ by %0d, while the input spans differ by %0d",
                     cycles[1], cycles[0], longint'(cycles[1]) - longint'(cycles[0]),
                     span[1] - span[0]));

    // Eight new IDs on eight free home banks in one beat, more than one node map beat holds
    table_model = new();
    table_model.clear();
    for (int lane = 0; lane < 8; lane++)
      eight[lane] = id_on_free_home(lane, table_model, taken);
    for (int e = 0; e < 4; e++) begin
      beat_src[e] = eight[2*e];
      beat_dst[e] = eight[2*e+1];
    end
    chunk = new_chunk("eight_new_ids");
    chunk.add_beat(4'hF, beat_src, beat_dst, 1'b1, 0);
    watch_beat.delete();
    watch_sent.delete();
    run_chunk(chunk, 20000);
    fresh.delete();
    foreach (eight[i])
      fresh.push_back(eight[i]);
    late = judge_pair_latency(chunk.name, fresh, PAIR_LATENCY, PAIR_LATENCY + 1);
    note($sformatf("eight_new_ids: %0d pairs sent %0d cycles after the beat, %0d a cycle later",
                   8 - late, PAIR_LATENCY, late));
    watch_on = 1'b0;
    watch_beat.delete();
    watch_sent.delete();
  endtask

  // ------------------------------------------------------------------
  // Input stall count

  function automatic void stall_start();
    stall_inside = 0;
    stall_waited = 0;
    stall_waited_open = 0;
    stall_wait.delete();
    stall_wait_open.delete();
    stall_wait_follows.delete();
    stall_on = 1'b1;
  endfunction

  // PERF_STALL against the stall cycles counted at the input from a clear to the read. Full
  // beats sent back to back stall, because lookup resolves at most two IDs a cycle and a beat
  // carries eight.
  task automatic stall_count();
    logic [31:0] stall;
    longint low;
    longint high;
    int follows;
    string waits;

    // Count one chunk sent to an idle core. It is in lookup from its first beat to past its
    // last, and no other chunk is, so the register must match the count exactly.
    note("apb: PERF_STALL over one chunk of full beats sent back to back");
    wait_checked(20000, "before the stall count");
    stall_start();
    clear_perf();
    wait_core_ready(2000, "before the stall count");
    run_chunk(random_chunk("stall_single", STALL_EDGES, STALL_EDGES), 20000);
    wait_pclk(40);
    apb_read(ADDR_PERF_STALL, stall);
    stall_on = 1'b0;
    note($sformatf("stall_single: PERF_STALL %0d, %0d stall cycles counted at the input",
                   stall, stall_inside));
    if (stall_inside == 0)
      fail("stall_single: the input never stalled, so PERF_STALL went untested");
    if (stall != stall_inside)
      fail($sformatf("stall_single: PERF_STALL reads %0d, expected the %0d stall cycles counted at the input",
                     stall, stall_inside));

    // A first beat that waits behind a chunk is counted only while that chunk is in lookup,
    // whose end the ports do not show. The five cycles after its last beat are surely in
    // lookup, because a probe takes seven cycles. The chunk has left lookup before its node
    // map status beat, because that beat carries the number of nodes, which is known only
    // once every ID has its result.
    note("apb: PERF_STALL over chunks back to back, first beats waiting behind a lookup");
    stall_start();
    clear_perf();
    wait_core_ready(2000, "before the stall count");
    for (int index = 0; index < STALL_CHUNKS; index++)
      send_chunk(random_chunk($sformatf("stall_queued_%0d", index), STALL_EDGES, STALL_EDGES));
    wait_checked(60000, "stall_queued");
    wait_pclk(40);
    apb_read(ADDR_PERF_STALL, stall);
    stall_on = 1'b0;
    low = stall_inside;
    high = stall_inside;
    follows = 0;
    waits = "";
    foreach (stall_wait[i]) begin
      if (stall_wait_follows[i]) begin
        follows++;
        low += stall_wait_open[i] < LOOKUP_TAIL_CYCLES ? stall_wait_open[i] : LOOKUP_TAIL_CYCLES;
      end
      high += stall_wait_open[i];
      waits = {waits, $sformatf(" %0d (%0d)", stall_wait[i], stall_wait_open[i])};
    end
    note($sformatf("stall_queued: PERF_STALL %0d, %0d stall cycles inside chunks, first beats waited%s cycles (before the node map status beat ahead), bounds %0d to %0d",
                   stall, stall_inside, waits, low, high));
    if (stall_inside == 0)
      fail("stall_queued: the input never stalled inside a chunk");
    if (follows < STALL_CHUNKS - 1)
      fail($sformatf("stall_queued: %0d first beats waited right behind a last beat, expected %0d",
                     follows, STALL_CHUNKS - 1));
    if (longint'(stall) < low || longint'(stall) > high)
      fail($sformatf("stall_queued: PERF_STALL reads %0d, expected %0d to %0d from the stall cycles counted at the input",
                     stall, low, high));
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
    logic [31:0] held [7];
    logic [31:0] again [7];
    logic [31:0] zero [7];
    // Run as a child process, which Verilator compiles apart from the main block
    fork begin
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
    paced_lookup();

    // Counter freeze
    note("apb: FREEZE held while idle, over a chunk and a configuration write");
    foreach (zero[i])
      zero[i] = 32'h0;
    perf_ctrl(PERF_CLEAR, "clear before the freeze");
    chunk = random_chunk("before_freeze", 300, 350);
    run_chunk(chunk, 20000);
    wait_pclk(40);
    perf_ctrl(32'hFFFF_FFFE, "FREEZE with the reserved bits");
    apb_expect(ADDR_PERF_CTRL, PERF_FREEZE, 32'hFFFFFFFF,
               "PERF_CTRL after FREEZE and the reserved bits");
    read_perf(held);
    if (held[PERF_IDS_INDEX] != 2 * chunk.expected_edges)
      fail($sformatf("frozen PERF_IDS %0d, expected %0d", held[PERF_IDS_INDEX],
                     2 * chunk.expected_edges));
    set_limits(100, MAX_EDGES);
    chunk = random_chunk("while_frozen", 300, 350);
    run_chunk(chunk, 20000);
    wait_clk(600);
    read_perf(again);
    expect_perf(again, held, "after a chunk while frozen");
    apb_expect(ADDR_STATUS, 32'h31, 32'h3F, "STATUS frozen and idle");
    apb_expect(ADDR_ERROR, 32'h1, 32'h1, "ERROR.NODE_OVER set while frozen");
    apb_read(ADDR_CHUNKS, chunks);
    if (chunks != chunks_checked)
      fail($sformatf("CHUNKS %0d while frozen, %0d chunks completed", chunks, chunks_checked));
    apb_expect(ADDR_LAST_CHUNK, chunk.expected_status(), 32'hFFFFFFFF, "LAST_CHUNK while frozen");
    apb_write(ADDR_ERROR, 32'h3, 1'b0);
    set_limits(MAX_NODES, MAX_EDGES);
    perf_ctrl(PERF_FREEZE, "FREEZE written again");
    read_perf(again);
    expect_perf(again, held, "after FREEZE was written again");

    note("apb: counting again after FREEZE is written 0");
    perf_ctrl(32'h0, "unfreeze");
    apb_expect(ADDR_PERF_CTRL, 32'h0, 32'hFFFFFFFF, "PERF_CTRL after unfreezing");
    apb_expect(ADDR_STATUS, 32'h0, 32'h20, "STATUS.PERF_FROZEN after unfreezing");
    chunk = random_chunk("after_unfreeze", 200, 250);
    run_chunk(chunk, 20000);
    wait_pclk(40);
    read_perf(again);
    if (again[PERF_IDS_INDEX] != held[PERF_IDS_INDEX] + 2 * chunk.expected_edges)
      fail($sformatf("PERF_IDS %0d after unfreezing, expected %0d held and %0d new",
                     again[PERF_IDS_INDEX], held[PERF_IDS_INDEX], 2 * chunk.expected_edges));
    if (again[PERF_CYCLES_INDEX] <= held[PERF_CYCLES_INDEX] ||
        again[PERF_BUSY_INDEX] <= held[PERF_BUSY_INDEX])
      fail("PERF_CYCLES or PERF_BANK_BUSY did not count after unfreezing");

    // Sparse input keeps each chunk in lookup for about 4,000 cycles
    note("apb: FREEZE in mid-lookup, counters held across traffic");
    edge_gap_percent = 90;
    send_chunk(random_chunk("frozen_in_lookup", 1800, 1500));
    wait_pairs(100, 20000, "frozen_in_lookup");
    perf_ctrl(PERF_FREEZE, "freeze in lookup");
    read_perf(held);
    apb_expect(ADDR_STATUS, 32'h22, 32'h22, "STATUS in lookup while frozen");
    wait_clk(800);
    read_perf(again);
    expect_perf(again, held, "across traffic while frozen");
    perf_ctrl(32'h0, "unfreeze in lookup");
    wait_clk(300);
    read_perf(again);
    if (again[PERF_CYCLES_INDEX] <= held[PERF_CYCLES_INDEX] ||
        again[PERF_IDS_INDEX] <= held[PERF_IDS_INDEX])
      fail("PERF_CYCLES or PERF_IDS did not count after unfreezing in lookup");
    wait_checked(40000, "frozen in lookup");

    note("apb: CLEAR and FREEZE in one write in lookup, then CLEAR while frozen");
    send_chunk(random_chunk("cleared_in_lookup", 1800, 1500));
    wait_pairs(100, 20000, "cleared_in_lookup");
    perf_ctrl(PERF_CLEAR | PERF_FREEZE, "clear and freeze in lookup");
    read_perf(held);
    expect_perf(held, zero, "after CLEAR and FREEZE in one write");
    wait_clk(400);
    read_perf(again);
    expect_perf(again, zero, "across traffic after CLEAR and FREEZE");
    perf_ctrl(32'h0, "unfreeze after the clear");
    wait_clk(300);
    perf_ctrl(PERF_FREEZE, "freeze before a clear");
    read_perf(held);
    if (held[PERF_CYCLES_INDEX] == 0 || held[PERF_IDS_INDEX] == 0)
      fail("PERF_CYCLES or PERF_IDS did not count from zero after the clear");
    perf_ctrl(PERF_CLEAR | PERF_FREEZE, "clear while frozen");
    read_perf(again);
    expect_perf(again, zero, "after CLEAR while frozen");
    wait_clk(400);
    read_perf(again);
    expect_perf(again, zero, "across traffic after CLEAR while frozen");
    apb_expect(ADDR_STATUS, 32'h22, 32'h22, "STATUS in lookup, cleared and frozen");
    apb_expect(ADDR_PERF_CTRL, PERF_FREEZE, 32'hFFFFFFFF, "PERF_CTRL after CLEAR while frozen");
    perf_ctrl(32'h0, "unfreeze after clearing while frozen");
    wait_checked(40000, "cleared in lookup");
    edge_gap_percent = 0;
    wait_pclk(40);
    read_perf(again);
    if (again[PERF_CYCLES_INDEX] == 0 || again[PERF_IDS_INDEX] == 0 || again[PERF_BUSY_INDEX] == 0)
      fail("counters did not count again after the clear while frozen");
    check_perf_ids(again[PERF_IDS_INDEX], "after the freezes in lookup");

    note("apb: CLEAR alone while frozen clears and lets the counters run");
    perf_ctrl(PERF_FREEZE, "freeze before CLEAR alone");
    perf_ctrl(PERF_CLEAR, "CLEAR alone while frozen");
    apb_expect(ADDR_PERF_CTRL, 32'h0, 32'hFFFFFFFF, "PERF_CTRL after CLEAR alone");
    chunk = random_chunk("after_clear_alone", 200, 250);
    run_chunk(chunk, 20000);
    wait_pclk(40);
    apb_expect(ADDR_PERF_IDS, 32'(2 * chunk.expected_edges), 32'hFFFFFFFF,
               "PERF_IDS after CLEAR alone while frozen");
    apb_expect(ADDR_STATUS, 32'h0, 32'h20, "STATUS.PERF_FROZEN after CLEAR alone");
    stall_count();
    end join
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

  // rst_n alone while frozen. The core's copy of FREEZE and the counters return to 0, the
  // APB side keeps the last copy while rst_n is low, the reload stops the counters again, and
  // PERF_FROZEN falls and rises.
  task automatic frozen_rst_n();
    sru_chunk chunk;
    sru_chunk reuse;
    logic [31:0] held [7];
    logic [31:0] again [7];
    logic [31:0] zero [7];
    logic [31:0] status_first;
    logic [31:0] data;
    logic slave_error;
    int waits;
    bit aborted;
    real bound_ns;
    real back_ns;
    note("resets: rst_n alone while frozen, APB reads while it is low and just after");
    foreach (zero[i])
      zero[i] = 32'h0;
    start_traffic("frozen_at_rst_n", 1200, 1000, 100, chunk);
    perf_ctrl(PERF_FREEZE, "freeze before rst_n");
    read_perf(held);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    #(0.5 * period_ns);
    reuse = random_chunk("frozen_after_rst_n", 300, 350);
    send_chunk(reuse);

    // No snapshot is taken while rst_n is low. PERF_FROZEN may fall already, since the reload
    // can start before rst_n rises.
    apb_read(ADDR_STATUS, status_first);
    apb_read(ADDR_PERF_IDS, data);
    if (data !== held[PERF_IDS_INDEX])
      fail($sformatf("PERF_IDS %0d while rst_n is low, %0d frozen before it", data,
                     held[PERF_IDS_INDEX]));
    apb_read(ADDR_STATUS, data);
    if (data[4:0] !== status_first[4:0])
      fail($sformatf("STATUS %h and then %h while rst_n is low", status_first, data));
    if (rst_n !== 1'b0)
      fail("reads meant for the time rst_n is low ended after it");
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;

    // The first read after rst_n still returns the copy from before it
    apb_access(1'b0, ADDR_PERF_IDS, 32'h0, data, slave_error, waits, aborted);
    if (aborted || slave_error !== 1'b0 || waits != 0 || data !== held[PERF_IDS_INDEX])
      fail($sformatf("first APB read after rst_n: PERF_IDS %0d pslverr %b waits %0d, held %0d",
                     data, slave_error, waits, held[PERF_IDS_INDEX]));
    apb_expect(ADDR_PERF_CTRL, PERF_FREEZE, 32'hFFFFFFFF, "PERF_CTRL just after rst_n");

    // The reload stops the counters within its bound, and a fresh snapshot follows
    bound_ns = RELOAD_CLK * period_ns + (RELOAD_PCLK + FREEZE_BOUND_PCLK) * 10.0;
    wait_perf_frozen(bound_ns, "freeze after rst_n");
    back_ns = freeze_armed_ns - core_reset_rise_ns;
    if (freeze_armed) begin
      if (back_ns > bound_ns)
        fail($sformatf("STATUS.PERF_FROZEN back %0.1f ns after rst_n rose, bound %0.1f ns", back_ns,
                       bound_ns));
      note($sformatf("PERF_FROZEN back %0.1f ns after rst_n rose", back_ns));
    end
    read_perf(held);
    note($sformatf("frozen after rst_n: lookup cycles %0d, IDs %0d, bank busy %0d, stall %0d",
                   held[PERF_CYCLES_INDEX], held[PERF_IDS_INDEX], held[PERF_BUSY_INDEX],
                   held[PERF_STALL_INDEX]));
    for (int i = 3; i < 6; i++)
      if (held[i] != 0)
        fail($sformatf("%s %0d after rst_n while frozen", perf_name(i), held[i]));
    if (held[PERF_IDS_INDEX] != 0)
      fail($sformatf("PERF_IDS %0d after rst_n while frozen", held[PERF_IDS_INDEX]));
    if (held[PERF_BUSY_INDEX] > SWEEP_BANK_CYCLES)
      fail($sformatf("PERF_BANK_BUSY %0d after rst_n while frozen, above the sweep (%0d)",
                     held[PERF_BUSY_INDEX], SWEEP_BANK_CYCLES));
    if (held[PERF_CYCLES_INDEX] > 2)
      fail($sformatf("PERF_CYCLES %0d after rst_n while frozen, reloaded before s_edge_tready",
                     held[PERF_CYCLES_INDEX]));

    // The chunk after the reset is not counted
    wait_checked(30000, reuse.name);
    wait_pclk(40);
    read_perf(again);
    expect_perf(again, held, "after a chunk, frozen since rst_n");
    apb_expect(ADDR_PERF_CTRL, PERF_FREEZE, 32'hFFFFFFFF, "PERF_CTRL after rst_n");
    perf_ctrl(32'h0, "unfreeze after rst_n");
    chunk = random_chunk("counted_after_rst_n", 200, 250);
    run_chunk(chunk, 20000);
    wait_pclk(40);
    apb_read(ADDR_PERF_IDS, data);
    if (data != held[PERF_IDS_INDEX] + 2 * chunk.expected_edges)
      fail($sformatf("PERF_IDS %0d after unfreezing, expected %0d", data,
                     held[PERF_IDS_INDEX] + 2 * chunk.expected_edges));

    // CLEAR and FREEZE written in the first cycle after rst_n, carried by the reload or after it
    note("resets: CLEAR and FREEZE written in the first cycle after rst_n");
    start_traffic("cleared_at_rst_n", 1200, 1000, 100, chunk);
    perf_ctrl(PERF_FREEZE, "freeze before the second rst_n");
    pulse_core_reset(0.3);
    apb_access(1'b1, ADDR_PERF_CTRL, PERF_CLEAR | PERF_FREEZE, data, slave_error, waits, aborted);
    if (aborted || slave_error !== 1'b0 || waits != 0)
      fail($sformatf("first APB write after rst_n: pslverr %b waits %0d", slave_error, waits));
    wait_perf_frozen(bound_ns, "freeze after a CLEAR in the first cycle after rst_n");
    read_perf(held);
    expect_perf(held, zero, "after CLEAR and FREEZE in the first cycle after rst_n");
    chunk = random_chunk("cleared_after_rst_n", 200, 250);
    run_chunk(chunk, 20000);
    wait_pclk(40);
    read_perf(again);
    expect_perf(again, zero, "after a chunk, cleared and frozen since rst_n");
    perf_ctrl(32'h0, "unfreeze after the second rst_n");
  endtask

  // preset_n alone while frozen. FREEZE and PERF_FROZEN return to 0, and the counters run on
  // from the values they held.
  task automatic frozen_preset_n();
    sru_chunk chunk;
    logic [31:0] held [7];
    logic [31:0] again [7];
    logic [31:0] data;
    logic slave_error;
    int waits;
    bit aborted;
    realtime rise_ns;
    note("resets: preset_n alone while frozen, APB access in the first cycle after");
    start_traffic("frozen_at_preset_n", 1500, 1400, 100, chunk);
    perf_ctrl(PERF_FREEZE, "freeze before preset_n");
    read_perf(held);
    @(posedge pclk);
    #(3.0);
    preset_n = 1'b0;
    #(40.0);
    preset_n = 1'b1;
    rise_ns = $realtime;
    apb_access(1'b0, ADDR_PERF_CTRL, 32'h0, data, slave_error, waits, aborted);
    if (aborted || slave_error !== 1'b0 || waits > 4 || data !== 32'h0)
      fail($sformatf("first APB read after preset_n: PERF_CTRL %h pslverr %b waits %0d", data,
                     slave_error, waits));
    apb_read(ADDR_STATUS, data);
    if (data[PERF_FROZEN_BIT] !== 1'b0)
      fail($sformatf("STATUS %h after preset_n while frozen", data));
    apb_read(ADDR_PERF_IDS, data);
    if (data != 0 && data < held[PERF_IDS_INDEX])
      fail($sformatf("PERF_IDS %0d %0.0f ns after preset_n, neither 0 nor a copy of at least %0d",
                     data, $realtime - rise_ns, held[PERF_IDS_INDEX]));
    config_defaults();
    wait_pclk(40);
    read_perf(again);
    foreach (again[i])
      if (again[i] < held[i])
        fail($sformatf("%s %0d after preset_n, below the %0d held before it", perf_name(i),
                       again[i], held[i]));
    wait_checked(30000, chunk.name);
    wait_pclk(40);
    apb_read(ADDR_PERF_IDS, data);
    if (data <= held[PERF_IDS_INDEX])
      fail($sformatf("PERF_IDS %0d did not count on after preset_n from %0d", data,
                     held[PERF_IDS_INDEX]));
    check_perf_ids(data, "after preset_n");

    // A FREEZE written in the first cycle after preset_n is taken after the update
    note("resets: FREEZE written in the first cycle after preset_n");
    start_traffic("freeze_after_preset_n", 1500, 1400, 100, chunk);
    @(posedge pclk);
    #(3.0);
    preset_n = 1'b0;
    #(40.0);
    preset_n = 1'b1;
    apb_access(1'b1, ADDR_PERF_CTRL, PERF_FREEZE, data, slave_error, waits, aborted);
    if (aborted || slave_error !== 1'b0 || waits > 4)
      fail($sformatf("first APB write after preset_n: pslverr %b waits %0d", slave_error, waits));
    config_defaults();
    wait_perf_frozen(2 * FREEZE_BOUND_PCLK * 10.0, "freeze after preset_n");
    apb_expect(ADDR_PERF_CTRL, PERF_FREEZE, 32'hFFFFFFFF, "PERF_CTRL written after preset_n");
    read_perf(held);
    wait_clk(500);
    read_perf(again);
    expect_perf(again, held, "across traffic, frozen since preset_n");
    perf_ctrl(32'h0, "unfreeze after preset_n");
    wait_checked(30000, chunk.name);
  endtask

  // trst_n alone, aborting a BIST run during which FREEZE was written. Neither the run nor
  // the sweep after the abort is counted.
  task automatic frozen_trst_n();
    sru_chunk chunk;
    logic [31:0] held [7];
    logic [31:0] again [7];
    logic [17:0] status;
    logic [31:0] data;
    logic slave_error;
    int waits;
    bit aborted;
    logic [31:0] busy_before;
    note("resets: BIST accesses are not counted, and the sweep after an aborted run is");
    wait_pclk(40);
    apb_read(ADDR_PERF_BANK_BUSY, busy_before);
    mbist_request(1'b1);
    #(2000);
    mbist_status(status);
    if (status[0] !== 1'b1)
      fail($sformatf("BIST not busy 2 us after the request (status %b)", status));
    apb_expect(ADDR_PERF_BANK_BUSY, busy_before, 32'hFFFFFFFF, "PERF_BANK_BUSY in a BIST run");
    mbist_request(1'b0);
    #(2000);
    mbist_status(status);
    if (status[1] !== 1'b1 || status[3] !== 1'b1 || status[0] !== 1'b0)
      fail($sformatf("after the request fell: BIST status busy %b done %b aborted %b", status[0],
                     status[1], status[3]));
    wait_pclk(40);
    apb_expect(ADDR_PERF_BANK_BUSY, busy_before + SWEEP_BANK_CYCLES, 32'hFFFFFFFF,
               "PERF_BANK_BUSY after an aborted BIST run and its sweep");

    note("resets: FREEZE written in a BIST run, then trst_n alone while frozen");
    mbist_request(1'b1);
    #(2000);
    mbist_status(status);
    if (status[0] !== 1'b1)
      fail($sformatf("BIST not busy 2 us after the request (status %b)", status));
    perf_ctrl(PERF_FREEZE, "freeze in a BIST run");
    read_perf(held);
    #(1500);
    read_perf(again);
    expect_perf(again, held, "in a BIST run while frozen");
    @(negedge tck);
    tms <= 1'b0;
    #(5.0);
    trst_n = 1'b0;
    #(1.0);
    trst_n = 1'b1;
    fork
      begin
        @(posedge tck);
        read_idcode("IDCODE in the first cycle after trst_n while frozen");
      end
      begin
        apb_access(1'b0, ADDR_PERF_CTRL, 32'h0, data, slave_error, waits, aborted);
        if (aborted || slave_error !== 1'b0 || waits != 0 || data !== PERF_FREEZE)
          fail($sformatf("first APB read after trst_n: PERF_CTRL %h pslverr %b waits %0d", data,
                         slave_error, waits));
      end
    join
    #(2000);
    mbist_status(status);
    if (status[1] !== 1'b1 || status[3] !== 1'b1 || status[0] !== 1'b0)
      fail($sformatf("after trst_n while frozen: BIST status busy %b done %b aborted %b", status[0],
                     status[1], status[3]));
    apb_expect(ADDR_PERF_CTRL, PERF_FREEZE, 32'hFFFFFFFF, "PERF_CTRL after trst_n");
    apb_expect(ADDR_STATUS, 32'h20, 32'h20, "STATUS.PERF_FROZEN after trst_n");
    read_perf(again);
    expect_perf(again, held, "after trst_n and the sweep of the aborted run");
    chunk = random_chunk("frozen_after_trst_n", 300, 350);
    run_chunk(chunk, 30000);
    wait_pclk(40);
    read_perf(again);
    expect_perf(again, held, "after a chunk, frozen since the BIST run");
    perf_ctrl(32'h0, "unfreeze after trst_n");
    chunk = random_chunk("counted_after_trst_n", 200, 250);
    run_chunk(chunk, 20000);
    wait_pclk(40);
    apb_expect(ADDR_PERF_IDS, held[PERF_IDS_INDEX] + 32'(2 * chunk.expected_edges), 32'hFFFFFFFF,
               "PERF_IDS after unfreezing");
  endtask

  // Both resets while pclk stands still, as at power-up when pclk starts after clk. The
  // reload after rst_n has raised the request of a transfer of NODE_LIMIT 7, EDGE_LIMIT 9 and
  // the given FREEZE, and preset_n cancels it before a pclk edge can clear the APB side. The
  // times count from a clk edge: both resets low at 0.1 ns, rst_n released at 4.8 ns, first
  // pclk edge at 10 ns. The core must wait for the configuration sent after preset_n rises.
  task automatic powerup_unsent_config(input bit stale_freeze, input bit long_apb_reset);
    sru_chunk chunk;
    logic [31:0] ids [$];
    bit homes [logic [10:0]];
    logic [31:0] id;
    logic [31:0] busy;
    realtime origin;
    realtime sent_ns;
    realtime ready_ns;
    realtime apb_rise_ns;
    string name;
    string length;
    name = $sformatf("powerup_short_preset_freeze_%0d", stale_freeze);
    length = "4 pclk cycles";
    if (long_apb_reset) begin
      name = $sformatf("powerup_long_preset_freeze_%0d", stale_freeze);
      length = "2 us";
    end
    note($sformatf("resets: power-up with an unsent transfer of limits 7 and 9 and FREEZE %0d, preset_n low for %s",
                   stale_freeze, length));
    set_limits(7, 9);
    perf_ctrl(stale_freeze ? PERF_FREEZE : 32'h0, name);

    // Let the reload after rst_n start a transfer that the core cannot take
    @(posedge pclk);
    #(2.0);
    rst_n = 1'b0;
    wait_pclk(8);
    pclk_stopped = 1'b1;
    @(negedge pclk);

    // Build a chunk of 24 IDs on distinct home slots, each one read and one insert
    config_defaults();
    while (ids.size() < 24) begin
      id = rand32();
      if (!homes.exists(hash_home(id))) begin
        homes[hash_home(id)] = 1'b1;
        ids.push_back(id);
      end
    end
    chunk = new_chunk(name);
    for (int e = 0; e < 12; e++)
      chunk.add_edge(ids[2*e], ids[2*e+1]);
    chunk.close(1'b0);

    // Apply the power-up sequence
    @(posedge clk);
    origin = $realtime;
    #(0.1);
    preset_n = 1'b0;
    #(4.7);
    rst_n = 1'b1;
    #(5.2);
    pclk_stopped = 1'b0;
    if (!long_apb_reset) begin
      #(45.0 - ($realtime - origin));
      preset_n = 1'b1;
      apb_rise_ns = $realtime;
      wait_pclk(2);
      sent_ns = $realtime;
    end
    #(400.0 - ($realtime - origin));
    @(negedge clk);
    send_chunk(chunk);
    if (long_apb_reset) begin
      #(2000.0 - ($realtime - origin));
      preset_n = 1'b1;
      apb_rise_ns = $realtime;
      wait_pclk(2);
      sent_ns = $realtime;
    end
    wait_checked(30000, name);
    if (last_checked != chunk)
      fail($sformatf("%s: the chunk was never checked", name));

    // Check that s_edge_tready rose only after the APB side had left its reset and sent the values
    if (ready_tracking) begin
      fail($sformatf("%s: s_edge_tready never rose", name));
    end else begin
      ready_ns = core_reset_rise_ns + last_ready_delay * period_ns;
      note($sformatf("%s: s_edge_tready rose %0.1f ns after the resets, the APB side could send from %0.1f ns",
                     name, ready_ns - origin, sent_ns - origin));
      if (ready_ns < sent_ns + 2.0 * period_ns)
        fail($sformatf("%s: s_edge_tready rose %0.1f ns after the resets, before the configuration sent after preset_n rose could reach the core (%0.1f ns)",
                       name, ready_ns - origin, sent_ns + 2.0 * period_ns - origin));

      // Bound it from preset_n, the later reset. The edge count is taken where the monitor
      // samples the rise, one clk cycle after it.
      if (ready_ns - period_ns - apb_rise_ns > RELOAD_CLK * period_ns + RELOAD_PCLK * 10.0 + 0.001)
        fail($sformatf("%s: s_edge_tready rose %0.1f ns after preset_n, the later reset, bound %0d clk plus %0d pclk cycles",
                       name, ready_ns - period_ns - apb_rise_ns, RELOAD_CLK, RELOAD_PCLK));
    end

    // Check that the reset sweep was counted, with FREEZE at its reset value
    wait_pclk(60);
    apb_read(ADDR_PERF_BANK_BUSY, busy);
    if (busy != 2 * SWEEP_BANK_CYCLES + 48)
      fail($sformatf("%s: PERF_BANK_BUSY %0d, expected %0d: %0d for the reset sweep, 48 for the chunk's 24 reads and 24 inserts, and %0d for its sweep",
                     name, busy, 2 * SWEEP_BANK_CYCLES + 48, SWEEP_BANK_CYCLES, SWEEP_BANK_CYCLES));
    apb_expect(ADDR_ERROR, 32'h0, 32'h3, {name, ": ERROR"});
    apb_expect(ADDR_NODE_LIMIT, 32'd1536, 32'hFFFFFFFF, {name, ": NODE_LIMIT"});
    apb_expect(ADDR_EDGE_LIMIT, 32'd2048, 32'hFFFFFFFF, {name, ": EDGE_LIMIT"});
  endtask

  // Change the BIST request just after rst_n rises. A run cut by the reset reports aborted even
  // when its request falls straight after, and a request set after the reset starts a new run
  // with no aborted report.
  task automatic bist_request_after_rst_n(input bit held);
    sru_chunk chunk;
    logic [17:0] prior;
    logic [17:0] status;
    realtime rise_ns;
    realtime settle_ns;
    realtime sampled;
    string what;
    what = held ? "request held through rst_n and cleared after"
                : "request low through rst_n and set after";
    settle_ns = STATUS_SETTLE_CYCLES * period_ns;
    note($sformatf("resets: BIST %s", what));
    wait_clean(what);

    // Start a run, or leave the request low
    if (held) begin
      mbist_request(1'b1);
      #(2000);
    end
    mbist_status(prior);
    if (prior[0] !== held || (held && prior[1] !== 1'b0))
      fail($sformatf("%s: status %s before rst_n", what, status_text(prior)));

    // Change the request right after a reset of the shortest length
    tap_instruction(IR_MBIST_CTRL);
    pulse_core_reset(0.3);
    rise_ns = $realtime;
    mbist_request_now(!held);
    note($sformatf("%s: request changed %0.0f ns after rst_n rose", what, request_update_ns - rise_ns));

    // Poll to done, judging each capture by its sample time
    forever begin
      mbist_status(status);
      sampled = status_sampled_ns;
      if (sampled < rise_ns + settle_ns - 16.0 * period_ns) begin
        if (status[1:0] !== 2'b00 || status[17:2] !== prior[17:2])
          fail($sformatf("%s: status %s sampled %0.0f ns after rst_n rose, expected busy and done 0 and the results of before",
                         what, status_text(status), sampled - rise_ns));
      end else if (sampled > rise_ns + settle_ns + 16.0 * period_ns) begin
        if (status[3] !== held || (held && (status[2] !== 1'b0 || status[17:4] !== '0)))
          fail($sformatf("%s: status %s sampled %0.0f ns after rst_n rose, expected aborted %b",
                         what, status_text(status), sampled - rise_ns, held));
      end
      if (status[1:0] === 2'b10)
        break;
      if (held && status[0] !== 1'b0)
        fail($sformatf("%s: status %s, busy after the reset", what, status_text(status)));
      if (sampled > rise_ns + (held ? 3.0 * settle_ns : 40000.0)) begin
        fail($sformatf("%s: status %s %0.0f ns after rst_n rose, still not done", what,
                       status_text(status), sampled - rise_ns));
        break;
      end
    end

    // Check the final status
    if (held) begin
      if (status !== 18'b1010)
        fail($sformatf("%s: final status %s, expected done and aborted alone", what,
                       status_text(status)));
      else
        note($sformatf("%s: done and aborted %0.0f ns after rst_n rose", what, sampled - rise_ns));
    end else begin
      check_bist(status, expected_failures(request_update_ns, $realtime, what), what);
      mbist_request(1'b0);
    end
    if (sampled < rise_ns + 2.0 * settle_ns)
      fail($sformatf("%s: done sampled %0.0f ns after rst_n rose, before two settle windows",
                     what, sampled - rise_ns));

    // Run a chunk after it
    chunk = random_chunk(held ? "after_reset_abort" : "after_run_from_reset", 300, 400);
    run_chunk(chunk, 30000);
  endtask

  // Both resets together, preset_n released well after rst_n. The core waits for the
  // configuration sent after preset_n rises, so the ready bound counts from that rise.
  task automatic ready_after_late_preset(input real lag_ns);
    sru_chunk chunk;
    realtime core_rise_ns;
    realtime apb_rise_ns;
    realtime ready_ns;
    real bound_ns;
    string name;
    name = $sformatf("preset_n_%0.0f_ns_after_rst_n", lag_ns);
    note($sformatf("resets: rst_n and preset_n together, preset_n released %0.1f ns after rst_n", lag_ns));
    bound_ns = RELOAD_CLK * period_ns + RELOAD_PCLK * 10.0;
    wait_checked(30000, name);

    // Assert both, release rst_n, then preset_n after the lag
    @(posedge clk);
    #(0.35 * period_ns);
    rst_n = 1'b0;
    preset_n = 1'b0;
    #(40.0);
    rst_n = 1'b1;
    core_rise_ns = $realtime;
    apb_rise_ns = 0.0;
    ready_ns = 0.0;
    fork
      begin
        #(lag_ns);
        preset_n = 1'b1;
        apb_rise_ns = $realtime;
      end
      while (ready_ns == 0.0 && $realtime < core_rise_ns + lag_ns + 4.0 * bound_ns) begin
        @(s_edge_tready or posedge clk);
        if (s_edge_tready === 1'b1)
          ready_ns = $realtime;
      end
    join
    config_defaults();

    // Check the rise against preset_n's release
    if (ready_ns == 0.0)
      fail($sformatf("%s: s_edge_tready still low %0.0f ns after preset_n rose", name,
                     $realtime - apb_rise_ns));
    else if (ready_ns <= apb_rise_ns)
      fail($sformatf("%s: s_edge_tready rose %0.1f ns after rst_n, before preset_n rose and the configuration could be sent",
                     name, ready_ns - core_rise_ns));
    else if (ready_ns - apb_rise_ns > bound_ns + 0.001)
      fail($sformatf("%s: s_edge_tready rose %0.1f ns after preset_n, the later reset, bound %0d clk plus %0d pclk cycles (%0.0f ns)",
                     name, ready_ns - apb_rise_ns, RELOAD_CLK, RELOAD_PCLK, bound_ns));
    else
      note($sformatf("%s: s_edge_tready rose %0.1f ns after preset_n and %0.1f ns after rst_n, bound %0.0f ns from the later",
                     name, ready_ns - apb_rise_ns, ready_ns - core_rise_ns, bound_ns));

    // Run a chunk behind it
    wait_pclk(40);
    chunk = random_chunk({name, "_check"}, 300, 400);
    run_chunk(chunk, 30000);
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

    // Run as a child process, which Verilator compiles apart from the main block
    fork begin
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

    // preset_n released well after rst_n
    ready_after_late_preset(400.0);
    ready_after_late_preset(1303.7);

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

    // Power-up with a transfer that the APB side's reset cancels
    powerup_unsent_config(1'b1, 1'b1);
    powerup_unsent_config(1'b0, 1'b1);
    powerup_unsent_config(1'b1, 1'b0);
    powerup_unsent_config(1'b0, 1'b0);

    // Counter freeze across each reset alone
    set_limits(MAX_NODES, MAX_EDGES);
    frozen_rst_n();
    frozen_preset_n();
    frozen_trst_n();

    // BIST request changed just after rst_n
    bist_request_after_rst_n(1'b1);
    bist_request_after_rst_n(1'b0);
    end join
  endtask

  // ------------------------------------------------------------------
  // Limits

  task automatic legal_chunk(input string name);
    sru_chunk chunk;
    chunk = random_chunk(name, 256, 300);
    run_chunk(chunk, 20000);
  endtask

  // Run a chunk on cleared counters and a cleared ERROR. Once CHUNKS counts the chunk, ERROR
  // must hold its flags, and PERF_IDS then reads two IDs for each admitted edge.
  task automatic run_counted_chunk(input sru_chunk chunk, input int timeout_cycles);
    logic [31:0] start_count;
    logic [31:0] count;
    logic [31:0] data;
    logic [1:0] flags;
    int reads;
    chunk.derive();
    flags = {chunk.expected_edge_over, chunk.expected_node_over};

    // Clear the counters and ERROR
    clear_perf();
    apb_write(ADDR_ERROR, 32'h3, 1'b0);
    apb_expect(ADDR_ERROR, 32'h0, 32'h3, {chunk.name, ": ERROR before the chunk"});
    apb_read(ADDR_CHUNKS, start_count);

    // Poll CHUNKS until it counts the chunk, then read ERROR
    send_chunk(chunk);
    reads = 0;
    do begin
      apb_read(ADDR_CHUNKS, count);
      reads++;
    end while (count == start_count && reads < timeout_cycles / 20);
    if (count == start_count) begin
      fail($sformatf("%s: CHUNKS still %0d after %0d reads", chunk.name, count, reads));
    end else begin
      apb_read(ADDR_ERROR, data);
      if (count != start_count + 1)
        fail($sformatf("%s: CHUNKS went from %0d to %0d", chunk.name, start_count, count));
      if (data[1:0] !== flags)
        fail($sformatf("%s: ERROR reads %h once CHUNKS counts the chunk, expected EDGE_OVER %b and NODE_OVER %b",
                       chunk.name, data, flags[1], flags[0]));
    end

    // Check the chunk and PERF_IDS
    wait_checked(timeout_cycles, chunk.name);
    if (last_checked != chunk)
      fail($sformatf("chunk %s was never checked", chunk.name));
    wait_pclk(40);
    apb_read(ADDR_PERF_IDS, data);
    if (data != 32'(2 * chunk.expected_edges))
      fail($sformatf("%s: PERF_IDS %0d, expected %0d for %0d admitted edges (edge limit %0d, node limit %0d)",
                     chunk.name, data, 2 * chunk.expected_edges, chunk.expected_edges,
                     chunk.edge_limit, chunk.node_limit));
    else
      note($sformatf("%s: PERF_IDS %0d, error flags %b once CHUNKS counted it", chunk.name, data, flags));
    apb_write(ADDR_ERROR, 32'h3, 1'b0);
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

    // Run as a child process, which Verilator compiles apart from the main block
    fork begin
    note("limits: exactly 1536 nodes and 2048 edges");
    chunk = random_chunk("full_chunk", MAX_EDGES, MAX_NODES);
    run_chunk(chunk, 40000);
    if (chunk.expected_node_over || chunk.expected_edge_over)
      fail("full_chunk was built over a limit");

    note("limits: 1537 nodes");
    chunk = random_chunk("nodes_1537", MAX_EDGES, MAX_NODES + 1);
    run_counted_chunk(chunk, 40000);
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
    run_counted_chunk(chunk, 40000);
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
    run_counted_chunk(chunk, 20000);
    set_limits(0, 2048);
    chunk = random_chunk("node_limit_zero", 60, 80);
    run_counted_chunk(chunk, 20000);
    set_limits(1536, 0);
    chunk = random_chunk("edge_limit_zero", 60, 80);
    run_counted_chunk(chunk, 20000);
    set_limits(1, 1);
    chunk = random_chunk("limits_one", 10, 15);
    run_counted_chunk(chunk, 20000);

    // Eight edges over both limits: five admitted, and their ten IDs counted
    set_limits(3, 5);
    chunk = random_chunk("ids_over_both_limits", 8, 12);
    chunk.derive();
    if (!chunk.expected_node_over || !chunk.expected_edge_over || chunk.expected_edges != 5)
      fail("ids_over_both_limits was not built over both limits");
    run_counted_chunk(chunk, 20000);
    set_limits(MAX_NODES, MAX_EDGES);
    legal_chunk("legal_after_lowered");
    end join
  endtask

  // ------------------------------------------------------------------
  // Hazards

  function automatic logic [31:0] global_of(int local_id);
    foreach (node_current.local_id[i])
      if (node_current.local_id[i] == local_id)
        return node_current.global_id[i];
    return 32'h0;
  endfunction

  // Four new keys of bank 1 from lanes 2 and 3, while the bank's pointer is still at lane 0 from
  // the start-up reset. Edge 1 of the first beat holds keys a and b, of the second beat c and d.
  // The beats are taken in consecutive cycles, so both lanes ask at t and t+1. Lane 2 wins at t
  // with a, and lane 3 at t+1 with d, since the pointer has moved past lane 2. The inserts take
  // the port at t+2 and t+3. Key c, refused at t+1, asks again at t+4 and wins. Key b, refused
  // at t, meets the writes at t+3 and t+6 and wins at t+9. Inserts are numbered in the order of
  // their compares, so a, d, c and b get 0 to 3. With a fixed priority lane 2 would win at t+1
  // and c would get 1.
  task automatic hazard_bank_order();
    sru_chunk chunk;
    logic [31:0] keys [4];
    logic [31:0] src [4];
    logic [31:0] dst [4];
    logic [7:0] row;
    int expected [4];
    int local_id;
    string names;
    note("hazards: two lanes meet in bank 1 on two beats in a row");
    names = "abcd";
    row = 8'(rand32());
    for (int k = 0; k < 4; k++)
      keys[k] = key_with({row + 8'(64 * k), 3'd1}, 11'(rand32()) | 11'd1);
    chunk = new_chunk("bank_order");
    src = '{32'h0, keys[0], 32'h0, 32'h0};
    dst = '{32'h0, keys[1], 32'h0, 32'h0};
    chunk.add_beat(4'b0010, src, dst, 1'b0, 0);
    src = '{32'h0, keys[2], 32'h0, 32'h0};
    dst = '{32'h0, keys[3], 32'h0, 32'h0};
    chunk.add_beat(4'b0010, src, dst, 1'b1, 0);
    run_chunk(chunk, 20000);
    if (last_checked != chunk)
      return;
    if (chunk.last_beat_cycle != chunk.first_beat_cycle + 1) begin
      fail($sformatf("bank_order: beats taken %0d cycles apart, the case needs consecutive cycles",
                     chunk.last_beat_cycle - chunk.first_beat_cycle));
      return;
    end
    expected = '{0, 3, 2, 1};
    foreach (last_node_map.global_id[i]) begin
      for (int k = 0; k < 4; k++) begin
        if (last_node_map.global_id[i] == keys[k]) begin
          local_id = last_node_map.local_id[i];
          if (local_id != expected[k])
            fail($sformatf("bank_order: key %s (%h) has local ID %0d, round robin gives %0d",
                           names.substr(k, k), keys[k], local_id, expected[k]));
        end
      end
    end
  endtask

  // Four-edge beats of hits only, each lane on a bank of its own so that no lookup is refused. The
  // staging memory takes one edge a cycle, so the window fills, and round robin then frees the
  // slots in the order the beats took them. Each freed slot lets the next beat in, so once the
  // window is full the input takes one beat every four cycles.
  task automatic hazard_window_order();
    localparam int HIT_BEATS = 96;
    localparam int STEADY_FROM = 48;
    sru_chunk chunk;
    logic [31:0] keys [8][2];
    logic [7:0] row;
    longint accepted [$];
    longint now;
    int uneven;
    note("hazards: beats of hits only, with the window full");
    row = 8'(rand32());
    for (int lane = 0; lane < 8; lane++)
      for (int k = 0; k < 2; k++)
        keys[lane][k] = key_with({row + 8'(128 * k), 3'(lane)}, 11'(rand32()) | 11'd1);
    chunk = new_chunk("window_order");
    for (int beat = 0; beat < HIT_BEATS + 2; beat++)
      for (int e = 0; e < 4; e++)
        chunk.add_edge(keys[2*e][beat < 2 ? beat : rand_below(2)],
                       keys[2*e+1][beat < 2 ? beat : rand_below(2)]);
    chunk.close(1'b0);
    send_chunk(chunk);
    now = 0;
    while (accepted.size() < chunk.beat_data.size() && now < 20000) begin
      @(posedge clk);
      now++;
      if (s_edge_tvalid === 1'b1 && s_edge_tready === 1'b1)
        accepted.push_back(now);
    end
    wait_checked(20000, chunk.name);
    if (accepted.size() != chunk.beat_data.size()) begin
      fail($sformatf("window_order: %0d of %0d beats taken", accepted.size(), chunk.beat_data.size()));
      return;
    end
    uneven = 0;
    for (int beat = STEADY_FROM; beat < accepted.size(); beat++) begin
      if (accepted[beat] - accepted[beat-1] != 4) begin
        fail($sformatf("window_order: beat %0d taken %0d cycles after the one before, expected 4",
                       beat, accepted[beat] - accepted[beat-1]));
        uneven++;
      end
    end
    if (uneven == 0)
      note($sformatf("window_order: beats %0d to %0d taken every 4 cycles", STEADY_FROM,
                     accepted.size() - 1));
  endtask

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

    // Run as a child process, which Verilator compiles apart from the main block
    fork begin
    hazard_bank_order();
    hazard_window_order();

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
    end join
  endtask

  // ------------------------------------------------------------------
  // Back-pressure

  task automatic test_backpressure();
    sru_chunk chunk;
    sru_chunk short_chunk;
    int node_maps_before;
    int waited;
    // Run as a child process, which Verilator compiles apart from the main block
    fork begin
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
    end join
  endtask

  // ------------------------------------------------------------------
  // BIST against traffic

  // Wait until STATUS reads the core idle with clean tables
  task automatic wait_clean(input string what);
    logic [31:0] data;
    wait_checked(30000, what);
    for (int attempt = 0; attempt < 50; attempt++) begin
      wait_pclk(20);
      apb_read(ADDR_STATUS, data);
      if (data[2:0] == 3'b001)
        return;
    end
    fail($sformatf("%s: STATUS %h, the core is not idle with clean tables", what, data));
  endtask

  // Clear the request in the march, then set it again once the tables are swept, while the
  // aborted run still settles. Chunk control is idle and grants at once, so the new run has to
  // follow the aborted one with the input closed until it reports done.
  task automatic bist_request_while_settling();
    sru_chunk offered;
    logic [17:0] status;
    logic [31:0] data;
    logic [13:0] failing;
    longint last_busy;
    longint poll_cycle;
    realtime cleared_ns;
    realtime started;
    realtime settle_ns;
    bit swept;
    bit old_result_seen;
    int aborted_reports;
    settle_ns = STATUS_SETTLE_CYCLES * period_ns;

    note("bist_abort: request cleared in the march and set again while the aborted run settles");
    wait_clean("before the abort in the march");
    mbist_request(1'b1);
    #(3000);
    mbist_status(status);
    if (status !== 18'b01)
      fail($sformatf("BIST status %s 3 us after the request, expected busy alone",
                     status_text(status)));
    mbist_request_now(1'b0);
    cleared_ns = request_update_ns;

    // Wait for clean tables while BIST is still busy
    swept = 1'b0;
    data = '0;
    while (!swept && $realtime - cleared_ns < settle_ns) begin
      apb_read(ADDR_STATUS, data);
      if (data[3] !== 1'b1)
        break;
      swept = data[0] === 1'b1;
    end
    if (!swept) begin
      fail($sformatf("no STATUS read showed clean tables with BIST busy within %0.0f ns of the abort (STATUS %h)",
                     settle_ns, data));
      return;
    end

    // Set the request again before the aborted run can report done
    offered = random_chunk("offered_at_request_in_settle", 300, 400);
    mbist_request_now(1'b1);
    started = request_update_ns;
    closed_arm();
    note($sformatf("BIST request set again %0.0f ns after it was cleared", started - cleared_ns));
    if (started - cleared_ns > settle_ns - 2.0 * BIST_CLOSE_EDGES * period_ns)
      fail($sformatf("request set again %0.0f ns after the abort, too late to meet the settle window",
                     started - cleared_ns));
    @(negedge clk);
    send_chunk(offered);

    // Poll to the new run's done. The aborted run's done can last a single cycle, so a second
    // capture that reads it shows that no new run started.
    old_result_seen = 1'b0;
    aborted_reports = 0;
    last_busy = cycle;
    bist_undone_ns = $realtime;
    forever begin
      poll_cycle = cycle;
      mbist_status(status);
      if (status[1] !== 1'b1)
        bist_undone_ns = status_sampled_ns;
      if (status[0] === 1'b1)
        last_busy = poll_cycle;
      if (status_sampled_ns < cleared_ns + 2.0 * settle_ns - 16.0 * period_ns) begin
        old_result_seen = 1'b1;
        if (status[3] !== 1'b1 || status[2] !== 1'b0)
          fail($sformatf("request set in the settle window: status %s sampled %0.0f ns after the abort, expected aborted",
                         status_text(status), status_sampled_ns - cleared_ns));
      end
      if (status[1:0] === 2'b10 && status[3] === 1'b1) begin
        aborted_reports++;
        if (aborted_reports > 1) begin
          fail($sformatf("request set in the settle window: status %s %0.0f ns after the request, no new run started",
                         status_text(status), $realtime - started));
          break;
        end
      end else if (status[1:0] === 2'b10) begin
        break;
      end else if (status[1:0] !== 2'b01) begin
        fail($sformatf("request set in the settle window: status %s %0.0f ns after the request",
                       status_text(status), $realtime - started));
        break;
      end
      if ($realtime - started > 40000.0) begin
        fail($sformatf("request set in the settle window: status %s 40 us after the request",
                       status_text(status)));
        break;
      end
    end
    if (!old_result_seen)
      fail("request set in the settle window: no capture fell before the aborted results could clear");

    // Check the new run and the chunk behind it
    closed_judge(offered.name);
    failing = expected_failures(started, $realtime, "request set in the settle window");
    check_bist(status, failing, "new run after the request set in the settle window");
    wait_checked(20000, offered.name);
    if (offered.first_beat_cycle != 0 && offered.first_beat_cycle < last_busy)
      fail($sformatf("chunk %s started at cycle %0d while BIST was busy (cycle %0d)", offered.name,
                     offered.first_beat_cycle, last_busy));
    mbist_request(1'b0);
  endtask

  task automatic test_bist_abort();
    sru_chunk chunk;
    sru_chunk behind;
    sru_chunk offered;
    logic [31:0] ids [$];
    logic [17:0] status;
    longint last_busy;
    longint request_cycle;
    realtime started;
    int delays [5];
    // Run as a child process, which Verilator compiles apart from the main block
    fork begin
    note("bist_abort: BIST requested while a chunk is in lookup");
    chunk = random_chunk("lookup_at_bist", MAX_EDGES, MAX_NODES);
    behind = random_chunk("behind_bist", 200, 300);
    send_chunk(chunk);
    wait_pairs(500, 20000, "lookup_at_bist");
    started = $realtime;
    mbist_request_now(1'b1);
    closed_arm();
    opened_arm();
    request_cycle = cycle;
    send_chunk(behind);
    run_bist_to_end(400, status, last_busy);
    closed_judge("BIST behind a chunk");
    opened_judge("BIST behind a chunk");
    check_bist(status, expected_failures(started, $realtime, "BIST behind a chunk"),
               "BIST behind a chunk");
    wait_checked(40000, "behind_bist");
    if (chunk.first_beat_cycle == 0 || chunk.first_beat_cycle > request_cycle)
      fail($sformatf("chunk lookup_at_bist started at cycle %0d, not before the request (cycle %0d)",
                     chunk.first_beat_cycle, request_cycle));
    if (chunk.last_beat_cycle <= request_cycle)
      fail("chunk lookup_at_bist ended before the request, so it did not test a chunk in flight");
    if (behind.first_beat_cycle != 0 && behind.first_beat_cycle < last_busy)
      fail($sformatf("chunk behind_bist started at cycle %0d while BIST was busy (cycle %0d)",
                     behind.first_beat_cycle, last_busy));
    mbist_request(1'b0);

    // Offer a chunk at several delays after Update-DR. It may start up to the bound, and
    // otherwise only once MBIST_STATUS shows done.
    delays = '{0, 2, 100, 500, 1000};
    foreach (delays[i]) begin
      note($sformatf("bist_abort: chunk offered %0d clk edges after Update-DR sets the BIST request",
                     delays[i]));
      wait_clean("before the request");
      offered = random_chunk($sformatf("offered_%0d_after_request", delays[i]), 300, 400);
      started = $realtime;
      mbist_request_now(1'b1);
      closed_arm();
      opened_arm();
      request_cycle = cycle;
      repeat (delays[i])
        @(posedge clk);
      @(negedge clk);
      send_chunk(offered);
      run_bist_to_end(400, status, last_busy);
      closed_judge(offered.name);
      opened_judge(offered.name);
      check_bist(status, expected_failures(started, $realtime, offered.name), offered.name);
      wait_checked(20000, offered.name);
      no_new_run(status, offered.name);
      if (offered.first_beat_cycle != 0)
        note($sformatf("chunk %s started %0d clk edges after the request", offered.name,
                       offered.first_beat_cycle - request_cycle));
      mbist_request(1'b0);
    end

    // Clear the request in the first settle window, and keep the input closed until done
    note("bist_abort: BIST request cleared in the first settle window, a chunk offered");
    wait_clean("before the early abort");
    offered = random_chunk("offered_at_early_abort", 300, 400);
    started = $realtime;
    mbist_request_now(1'b1);
    closed_arm();
    opened_arm();
    request_cycle = cycle;
    repeat (10)
      @(posedge clk);
    @(negedge clk);
    send_chunk(offered);
    mbist_request_now(1'b0);
    note($sformatf("BIST request cleared %0.0f ns after it was set", request_update_ns - started));
    run_bist_to_end(400, status, last_busy);
    closed_judge(offered.name);
    opened_judge(offered.name);
    if (status[3:0] !== 4'b1010 || status[17:4] !== '0)
      fail($sformatf("after the request fell in the first settle window: BIST status %s",
                     status_text(status)));
    wait_checked(20000, offered.name);
    if (offered.first_beat_cycle != 0)
      note($sformatf("chunk %s started %0d clk edges after the request", offered.name,
                     offered.first_beat_cycle - request_cycle));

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

    bist_request_while_settling();
    end join
  endtask

  // ------------------------------------------------------------------
  // Random mixes

  // PERF_CTRL written at random times during the random run; the monitor judges the reads
  task automatic random_perf_writes();
    logic [31:0] held [7];
    logic [31:0] again [7];
    logic [31:0] value;
    int pick;
    int writes;
    writes = 0;
    while (random_ctrl_on) begin
      wait_clk(100 + random_ctrl_below(1200));
      if (!random_ctrl_on)
        break;
      pick = random_ctrl_below(10);
      if (pick < 5)
        value = PERF_FREEZE;
      else if (pick < 7)
        value = 32'h0;
      else if (pick < 9)
        value = PERF_CLEAR | PERF_FREEZE;
      else
        value = PERF_CLEAR;
      perf_ctrl(value, "random PERF_CTRL write");
      writes++;
      if (value[1]) begin
        read_perf(held);
        wait_clk(100 + random_ctrl_below(1000));
        read_perf(again);
      end
    end
    note($sformatf("random: %0d PERF_CTRL writes in traffic", writes));
    random_ctrl_done = 1'b1;
  endtask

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
    logic [31:0] perf_ids;
    // Run as a child process, which Verilator compiles apart from the main block
    fork begin
    note($sformatf("random: seed %0d", seed));

    // Start the PERF_CTRL writes
    random_ctrl_on = 1'b1;
    random_ctrl_done = 1'b0;
    random_ctrl_state = 64'h2545F4914F6CDD1D ^ (64'(seed) << 20);
    fork
      random_perf_writes();
    join_none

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

    // Stop the PERF_CTRL writes and let the counters run
    random_ctrl_on = 1'b0;
    wait (random_ctrl_done);
    perf_ctrl(32'h0, "unfreeze at the end");

    node_ready_percent = 100;
    csr_ready_percent = 100;
    edge_gap_percent = 0;
    set_limits(MAX_NODES, MAX_EDGES);
    chunk = random_chunk("random_final", 300, 400);
    run_chunk(chunk, 30000);
    wait_pclk(40);
    apb_read(ADDR_PERF_IDS, perf_ids);
    check_perf_ids(perf_ids, "random: at the end");
    end join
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
    node_stalled = 1'b0;
    csr_stalled = 1'b0;
    reset_edges = 0;
    beat_since_reset = 1'b0;
    ready_tracking = 1'b0;
    ready_bound_expected = 1'b0;
    ready_wait_cycles = 0;
    last_ready_delay = 0;
    first_beat_after_reset_cycle = 0;
    apb_lock = 1'b0;
    perf_ids_expected = 0;
    config_defaults();
    freeze_field = 1'b0;
    freeze_armed = 1'b0;
    freeze_need_fall = 1'b0;
    freeze_waiting = 1'b0;
    freeze_strict = 1'b0;
    freeze_written = 1'b0;
    pclk_edges = 0;
    ctrl_write_edge = 0;
    freeze_latency_max = 0;
    freeze_latency_count = 0;
    foreach (frozen_known[i])
      frozen_known[i] = 1'b0;
    core_reset_rise_ns = 0.0;
    freeze_armed_ns = 0.0;
    rising_restart(0.0);
    preset_fall_cycle = 0;
    random_ctrl_on = 1'b0;
    random_ctrl_done = 1'b0;
    random_ctrl_state = 64'h1;
    pclk_stopped = 1'b0;
    tap_ir_known = 1'b0;
    tap_ir_current = IR_IDCODE;
    dr_capture_ns = 0.0;
    status_seen = 1'b0;
    status_seen_word = '0;
    status_sampled_ns = 0.0;
    status_done_changes = 0;
    bist_undone_ns = 0.0;
    request_update_ns = 0.0;
    closed_watch = 1'b0;
    closed_from_ns = 0.0;
    closed_edges = 0;
    closed_open_edge = 0;
    closed_open_ns = 0.0;
    closed_open_accept = 1'b0;
    edge_in_chunk = 1'b0;
    watch_on = 1'b0;
    watch_clock = 0;
    stall_on = 1'b0;
    bist_poll_on = 1'b0;
    bist_poll_done = 1'b1;
    bist_idle_read_ns = 0.0;

    // Read the plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stuck_flags = '0;
    if ($value$plusargs("stuck_macro=%s", text)) begin
      for (int flag = 0; flag < 14; flag++)
        stuck_flags[flag] = name_listed(text, bist_macro(flag));
      if (stuck_flags == '0)
        fail($sformatf("+stuck_macro=%s names no macro", text));
    end
    if (!$value$plusargs("stuck_from_ns=%d", stuck_from_ns))
      stuck_from_ns = 0;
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
      // pclk stops low while pclk_stopped is set, and rises again when it is cleared
      begin
        #(pclk_phase_ns);
        forever begin
          #(5.0);
          if (pclk || !pclk_stopped) begin
            pclk = ~pclk;
          end else begin
            wait (!pclk_stopped);
            pclk = 1'b1;
          end
        end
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

    // Each test body runs as a child process (fork begin ... end join), which Verilator
    // compiles as a coroutine of its own. Out-of-line test tasks would behave differently,
    // because Verilator runs the nonblocking assignments of the APB and TAP drivers as
    // blocking ones only while they are inlined into this block, and does not schedule the
    // logic behind the signals that an out-of-line task drives. The throughput and power
    // virus tests return early, which a fork body cannot, and stay inline.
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
    if (freeze_latency_count > 0)
      note($sformatf("%0d FREEZE writes timed to PERF_FROZEN, the longest in %0d pclk cycles",
                     freeze_latency_count, freeze_latency_max));
    note($sformatf("%0d chunks checked, %0d lost to resets", chunks_checked, chunks_lost));
    finish_test();
  end

endmodule
