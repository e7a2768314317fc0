--- a/tb/sru_tb.sv
+++ b/tb/sru_tb.sv
@@ -23,9 +23,26 @@
   localparam logic [11:0] ADDR_PERF_STALL = 12'h038;
   localparam logic [11:0] ADDR_PERF_CTRL = 12'h03C;
 
-  localparam logic [31:0] ID_VALUE = 32'h53520001;
+  localparam logic [31:0] ID_VALUE = 32'h53520002;
   localparam logic [31:0] IDCODE_VALUE = 32'h15352001;
 
+  // Counter freeze: PERF_CTRL fields, the STATUS bit, and the bounds of the interface document
+  localparam logic [31:0] PERF_CLEAR = 32'h1;
+  localparam logic [31:0] PERF_FREEZE = 32'h2;
+  localparam int PERF_FROZEN_BIT = 5;
+  localparam int FREEZE_BOUND_PCLK = 32;
+  localparam int FREEZE_TAKE_PCLK = 12;
+  localparam int RELOAD_CLK = 300;
+  localparam int RELOAD_PCLK = 8;
+  localparam int SWEEP_BANK_CYCLES = 2048;
+  localparam logic [11:0] PERF_ADDRESS [7] = '{
+    ADDR_PERF_CYCLES, ADDR_PERF_IDS, ADDR_PERF_BANK_BUSY, ADDR_PERF_REPLAY_ARB,
+    ADDR_PERF_REPLAY_COLL, ADDR_PERF_REPLAY_CREDIT, ADDR_PERF_STALL};
+  localparam int PERF_CYCLES_INDEX = 0;
+  localparam int PERF_IDS_INDEX = 1;
+  localparam int PERF_BUSY_INDEX = 2;
+  localparam int PERF_STALL_INDEX = 6;
+
   localparam logic [7:0] IR_IDCODE = 8'h01;
   localparam logic [7:0] IR_MBIST_CTRL = 8'h02;
   localparam logic [7:0] IR_MBIST_STATUS = 8'h03;
@@ -251,10 +268,52 @@
   logic [13:0] stuck_flags;
   int stuck_from_ns;
 
+  // Counter freeze as seen at the APB port
+  bit freeze_field;
+  bit freeze_armed;
+  bit freeze_need_fall;
+  bit freeze_waiting;
+  bit freeze_strict;
+  bit freeze_written;
+  longint pclk_edges;
+  longint ctrl_write_edge;
+  int freeze_latency_max;
+  int freeze_latency_count;
+  logic [31:0] frozen_value [7];
+  bit frozen_known [7];
+  realtime core_reset_rise_ns;
+  realtime freeze_armed_ns;
+  logic [31:0] rising_value [7];
+  bit rising_known [7];
+  realtime rising_from_ns;
+  longint preset_fall_cycle;
+
+  // Windows in which the core takes a change of the counting state, and the chunks that
+  // the counters saw, for the bounds of PERF_IDS
+  longint count_window_start [$];
+  longint count_window_end [$];
+  bit count_after [$];
+  bit count_clear [$];
+  longint counted_first [$];
+  longint counted_last [$];
+  int counted_ids [$];
+
+  // Random PERF_CTRL writes in the random run, from a generator of their own so that the
+  // chunks of a seed stay the same
+  bit random_ctrl_on;
+  bit random_ctrl_done;
+  longint unsigned random_ctrl_state;
+
   // ------------------------------------------------------------------
   // Reporting
 
+  // Keep it out of line, or Verilator copies it into every call and every pass of an
+  // unrolled loop. It writes only the error count, which no continuous assignment or
+  // event control depends on, so the warning that Verilator cannot schedule it does not
+  // apply.
+  /*verilator lint_off IMPURE*/
   function automatic void fail(string message);
+    /*verilator no_inline_task*/
     errors++;
     $display("[%0.1f ns] ERROR %s", $realtime, message);
     if (errors >= 20) begin
@@ -263,6 +322,7 @@
       $finish;
     end
   endfunction
+  /*verilator lint_on IMPURE*/
 
   function automatic void note(string message);
     $display("[%0.1f ns] %s", $realtime, message);
@@ -387,6 +447,9 @@
       last_checked = chunk;
       last_node_map = node_map;
       perf_ids_expected += 2 * chunk.expected_edges;
+      counted_first.push_back(chunk.first_beat_cycle);
+      counted_last.push_back(node_map.status_cycle + 8);
+      counted_ids.push_back(2 * chunk.expected_edges);
       if (message != "") begin
         fail($sformatf("chunk %s: %s", chunk.name, message));
       end else begin
@@ -807,6 +870,359 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Counter freeze monitor
+
+  function automatic string perf_name(int index);
+    case (index)
+      0: return "PERF_CYCLES";
+      1: return "PERF_IDS";
+      2: return "PERF_BANK_BUSY";
+      3: return "PERF_REPLAY_ARB";
+      4: return "PERF_REPLAY_COLL";
+      5: return "PERF_REPLAY_CREDIT";
+      default: return "PERF_STALL";
+    endcase
+  endfunction
+
+  function automatic longint pclk_in_cycles(int count);
+    return longint'(real'(count) * 10.0 / period_ns) + 2;
+  endfunction
+
+  function automatic void count_window(longint start, longint stop, bit runs, bit clears);
+    count_window_start.push_back(start);
+    count_window_end.push_back(stop);
+    count_after.push_back(runs);
+    count_clear.push_back(clears);
+  endfunction
+
+  // Counting state in a core cycle: 1 running, 0 stopped, -1 inside a window
+  function automatic int count_state(longint at);
+    int state;
+    state = 1;
+    foreach (count_window_start[i]) begin
+      if (at >= count_window_start[i] && at <= count_window_end[i])
+        return -1;
+      if (at > count_window_end[i])
+        state = count_after[i];
+    end
+    return state;
+  endfunction
+
+  // With surely set, true when the counters run in every cycle from first to last; without,
+  // true when they may run in one of them. The state changes only where a window opens or
+  // ends, so those cycles are enough.
+  function automatic bit count_runs(longint first, longint last, bit surely);
+    longint points [$];
+    int state;
+    points.push_back(first);
+    foreach (count_window_start[i]) begin
+      if (count_window_start[i] > first && count_window_start[i] <= last)
+        points.push_back(count_window_start[i]);
+      if (count_window_end[i] + 1 > first && count_window_end[i] + 1 <= last)
+        points.push_back(count_window_end[i] + 1);
+    end
+    foreach (points[p]) begin
+      state = count_state(points[p]);
+      if (surely && state != 1)
+        return 1'b0;
+      if (!surely && state != 0)
+        return 1'b1;
+    end
+    return surely;
+  endfunction
+
+  function automatic void add_counted(longint first, longint last, int ids, int last_clear,
+                                      inout longint low, inout longint high);
+    longint from;
+    from = first;
+    if (last_clear >= 0 && from < count_window_start[last_clear])
+      from = count_window_start[last_clear];
+    if (from <= last && count_runs(from, last, 1'b0))
+      high += ids;
+    if ((last_clear < 0 || first > count_window_end[last_clear]) && count_runs(first, last, 1'b1))
+      low += ids;
+  endfunction
+
+  // Bounds of PERF_IDS. The IDs of a chunk are resolved between its first beat and its node
+  // map status beat, and the counted ones are those resolved while the counters ran.
+  function automatic void perf_ids_bounds(output longint low, output longint high);
+    int last_clear;
+    longint last;
+    last_clear = -1;
+    foreach (count_clear[i])
+      if (count_clear[i])
+        last_clear = i;
+    low = 0;
+    high = 0;
+    foreach (counted_first[c])
+      add_counted(counted_first[c], counted_last[c], counted_ids[c], last_clear, low, high);
+    foreach (pending_chunks[i]) begin
+      if (!pending_chunks[i].derived)
+        pending_chunks[i].derive();
+      last = i < node_done.size() ? node_done[i].status_cycle + 8 : cycle;
+      add_counted(pending_chunks[i].first_beat_cycle, last, 2 * pending_chunks[i].expected_edges,
+                  last_clear, low, high);
+    end
+  endfunction
+
+  function automatic void check_perf_ids(logic [31:0] value, string what);
+    longint low;
+    longint high;
+    perf_ids_bounds(low, high);
+    if (longint'(value) < low || longint'(value) > high)
+      fail($sformatf("%s: PERF_IDS %0d outside %0d to %0d given by the chunks", what, value, low,
+                     high));
+  endfunction
+
+  // A write to PERF_CTRL ends the freeze in force. The values carry over while FREEZE stays 1
+  // without CLEAR, and CLEAR with FREEZE leaves them at zero.
+  function automatic void freeze_ctrl_written(logic [31:0] data);
+    bit held;
+    held = freeze_field && data[1] && !data[0];
+    foreach (frozen_known[i]) begin
+      if (data[1] && data[0]) begin
+        frozen_known[i] = 1'b1;
+        frozen_value[i] = 32'h0;
+      end else if (!held) begin
+        frozen_known[i] = 1'b0;
+      end
+    end
+    freeze_field = data[1];
+    freeze_armed = 1'b0;
+    freeze_need_fall = 1'b0;
+    freeze_waiting = data[1];
+    freeze_written = 1'b1;
+    ctrl_write_edge = pclk_edges;
+    freeze_strict = rst_n === 1'b1 &&
+                    $realtime - core_reset_rise_ns > RELOAD_CLK * period_ns + RELOAD_PCLK * 10.0;
+    count_window(cycle, cycle + pclk_in_cycles(FREEZE_TAKE_PCLK) + 2, !data[1], data[0]);
+    if (data[0])
+      rising_restart($realtime + (FREEZE_BOUND_PCLK + 8) * 10.0);
+  endfunction
+
+  function automatic void freeze_status_read(bit frozen, int waited);
+    if (frozen && !freeze_field)
+      fail("STATUS.PERF_FROZEN is 1 while PERF_CTRL.FREEZE is 0");
+    if (frozen && freeze_written && waited <= 3)
+      fail($sformatf("STATUS.PERF_FROZEN still 1 %0d pclk cycles after a PERF_CTRL write", waited));
+
+    // After rst_n only a 0 read shows that the copies are newer than the reset
+    if (freeze_need_fall) begin
+      if (!frozen)
+        freeze_need_fall = 1'b0;
+    end else if (frozen) begin
+      if (!freeze_armed && freeze_waiting && freeze_strict) begin
+        freeze_latency_count++;
+        if (waited > freeze_latency_max)
+          freeze_latency_max = waited;
+      end
+      freeze_armed = 1'b1;
+      freeze_armed_ns = $realtime;
+      freeze_waiting = 1'b0;
+    end else begin
+      if (freeze_armed)
+        fail("STATUS.PERF_FROZEN fell during a freeze without a PERF_CTRL write or a reset");
+      freeze_armed = 1'b0;
+      if (freeze_waiting && freeze_strict && waited > FREEZE_BOUND_PCLK) begin
+        fail($sformatf("STATUS.PERF_FROZEN still 0 %0d pclk cycles after a FREEZE write, bound %0d",
+                       waited, FREEZE_BOUND_PCLK));
+        freeze_strict = 1'b0;
+      end
+    end
+  endfunction
+
+  // Between clears and resets a counter never reads lower than before, which also shows a
+  // snapshot taken between the wrap of a low half and its carry
+  function automatic void rising_restart(realtime from_ns);
+    foreach (rising_known[i])
+      rising_known[i] = 1'b0;
+    rising_from_ns = from_ns;
+  endfunction
+
+  function automatic void rising_read(int index, logic [31:0] value);
+    if ($realtime < rising_from_ns)
+      return;
+    if (rising_known[index] && value < rising_value[index])
+      fail($sformatf("%s reads %0d after %0d, with no clear or reset between", perf_name(index),
+                     value, rising_value[index]));
+    rising_known[index] = 1'b1;
+    rising_value[index] = value;
+  endfunction
+
+  // Every read of one register in a freeze returns one value, and the seven fit one snapshot
+  function automatic void frozen_read(int index, logic [31:0] value);
+    if (frozen_known[index] && value !== frozen_value[index])
+      fail($sformatf("%s reads %0d in a freeze, %0d before in it", perf_name(index), value,
+                     frozen_value[index]));
+    frozen_known[index] = 1'b1;
+    frozen_value[index] = value;
+    if (frozen_known[PERF_CYCLES_INDEX] && frozen_known[PERF_STALL_INDEX] &&
+        frozen_value[PERF_STALL_INDEX] > frozen_value[PERF_CYCLES_INDEX])
+      fail($sformatf("frozen PERF_STALL %0d above PERF_CYCLES %0d", frozen_value[PERF_STALL_INDEX],
+                     frozen_value[PERF_CYCLES_INDEX]));
+    if (index == PERF_IDS_INDEX)
+      check_perf_ids(value, "frozen read");
+  endfunction
+
+  always @(posedge pclk)
+    pclk_edges++;
+
+  // Judge PERF_CTRL, STATUS.PERF_FROZEN and PERF reads at the port. Each transfer is taken
+  // from the falling edge in its access phase, since the bench and the slave both change
+  // their signals at the rising edge.
+  always @(negedge pclk) begin : freeze_monitor
+    int index;
+    int waited;
+    if (preset_n === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 &&
+        apb_pslverr === 1'b0) begin
+      waited = int'(pclk_edges - ctrl_write_edge);
+      index = int'(apb_paddr[11:2]) - int'(ADDR_PERF_CYCLES[11:2]);
+      if (apb_paddr[11:2] == ADDR_PERF_CTRL[11:2]) begin
+        if (apb_pwrite === 1'b1)
+          freeze_ctrl_written(apb_pwdata);
+        else if (apb_prdata !== {30'h0, freeze_field, 1'b0})
+          fail($sformatf("PERF_CTRL reads %h, FREEZE last written %0d", apb_prdata, freeze_field));
+      end else if (apb_pwrite === 1'b0 && apb_paddr[11:2] == ADDR_STATUS[11:2]) begin
+        freeze_status_read(apb_prdata[PERF_FROZEN_BIT], waited);
+      end else if (apb_pwrite === 1'b0 && index >= 0 && index < 7) begin
+        rising_read(index, apb_prdata);
+        if (freeze_armed)
+          frozen_read(index, apb_prdata);
+      end
+    end
+  end
+
+  // Freeze state at resets
+  always @(negedge rst_n) begin
+    freeze_armed = 1'b0;
+    freeze_need_fall = 1'b1;
+    freeze_strict = 1'b0;
+    foreach (frozen_known[i])
+      frozen_known[i] = 1'b0;
+    count_window(cycle, cycle + 2, 1'b1, 1'b1);
+    rising_restart(1.0e15);
+  end
+
+  always @(posedge rst_n) begin
+    core_reset_rise_ns = $realtime;
+    rising_restart($realtime + RELOAD_CLK * period_ns + (RELOAD_PCLK + FREEZE_BOUND_PCLK) * 10.0);
+    if (freeze_field)
+      count_window(cycle, cycle + RELOAD_CLK + pclk_in_cycles(RELOAD_PCLK) + 4, 1'b0, 1'b0);
+  end
+
+  always @(negedge preset_n) begin
+    freeze_field = 1'b0;
+    freeze_armed = 1'b0;
+    freeze_need_fall = 1'b0;
+    freeze_waiting = 1'b0;
+    foreach (frozen_known[i])
+      frozen_known[i] = 1'b0;
+    preset_fall_cycle = cycle;
+    rising_restart(1.0e15);
+  end
+
+  // The update after preset_n carries FREEZE = 0 to the core
+  always @(posedge preset_n) begin
+    count_window(preset_fall_cycle, cycle + pclk_in_cycles(24), 1'b1, 1'b0);
+    rising_restart($realtime);
+  end
+
+  // One APB transfer from this edge on, so that the next can follow back to back
+  task automatic apb_chained(input bit write, input logic [11:0] address, input logic [31:0] data,
+                             output logic [31:0] read_data, output bit aborted);
+    int waits;
+    apb_psel <= 1'b1;
+    apb_penable <= 1'b0;
+    apb_pwrite <= write;
+    apb_paddr <= address;
+    apb_pwdata <= data;
+    @(posedge pclk);
+    apb_penable <= 1'b1;
+    waits = 0;
+    aborted = 1'b0;
+    forever begin
+      @(posedge pclk);
+      if (preset_n !== 1'b1) begin
+        aborted = 1'b1;
+        break;
+      end
+      if (apb_pready === 1'b1)
+        break;
+      waits++;
+      if (waits > 64) begin
+        fail($sformatf("APB access to %h: no pready after 64 cycles", address));
+        aborted = 1'b1;
+        break;
+      end
+    end
+    read_data = apb_prdata;
+  endtask
+
+  // Read STATUS back to back until PERF_FROZEN is 1, and after rst_n until it has been 0
+  // first, then the seven PERF registers at once. The monitor judges the time and the values.
+  task automatic wait_perf_frozen(input real limit_ns, input string what);
+    logic [31:0] data;
+    bit aborted;
+    realtime start;
+    while (apb_lock)
+      @(posedge pclk);
+    apb_lock = 1'b1;
+    start = $realtime;
+    @(posedge pclk);
+    forever begin
+      apb_chained(1'b0, ADDR_STATUS, 32'h0, data, aborted);
+      if (!aborted && data[PERF_FROZEN_BIT] === 1'b1 && !freeze_need_fall)
+        foreach (PERF_ADDRESS[i])
+          if (!aborted)
+            apb_chained(1'b0, PERF_ADDRESS[i], 32'h0, data, aborted);
+      if (aborted || freeze_armed)
+        break;
+      if ($realtime - start > limit_ns) begin
+        if (freeze_need_fall)
+          fail($sformatf("%s: STATUS.PERF_FROZEN 1 in every read for %0.0f ns after rst_n, never 0",
+                         what, $realtime - start));
+        else
+          fail($sformatf("%s: STATUS.PERF_FROZEN still 0 after %0.0f ns", what, $realtime - start));
+        break;
+      end
+    end
+    apb_psel <= 1'b0;
+    apb_penable <= 1'b0;
+    apb_pwrite <= 1'b0;
+    apb_lock = 1'b0;
+  endtask
+
+  // Write PERF_CTRL, and wait for PERF_FROZEN with FREEZE or for the core to take the write
+  // without it. The limit also covers a core reset that falls in the wait.
+  task automatic perf_ctrl(input logic [31:0] value, input string what);
+    apb_write(ADDR_PERF_CTRL, value, 1'b0);
+    if (value[1])
+      wait_perf_frozen(RELOAD_CLK * period_ns + (RELOAD_PCLK + 2 * FREEZE_BOUND_PCLK) * 10.0, what);
+    else
+      wait_pclk(FREEZE_TAKE_PCLK + 2);
+  endtask
+
+  task automatic read_perf(output logic [31:0] values [7]);
+    foreach (values[i])
+      apb_read(PERF_ADDRESS[i], values[i]);
+  endtask
+
+  function automatic void expect_perf(logic [31:0] values [7], logic [31:0] expected [7],
+                                      string what);
+    foreach (values[i])
+      if (values[i] !== expected[i])
+        fail($sformatf("%s: %s reads %0d, expected %0d", what, perf_name(i), values[i],
+                       expected[i]));
+  endfunction
+
+  function automatic int unsigned random_ctrl_below(int unsigned n);
+    random_ctrl_state ^= random_ctrl_state << 13;
+    random_ctrl_state ^= random_ctrl_state >> 7;
+    random_ctrl_state ^= random_ctrl_state << 17;
+    return int'(random_ctrl_state % longint'(n));
+  endfunction
+
+  // ------------------------------------------------------------------
   // TAP driver
 
   task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
@@ -1364,6 +1780,8 @@
     longint last_busy;
     realtime started;
     sru_chunk chunk;
+    // Run as a child process, which Verilator compiles apart from the main block
+    fork begin
     note("mbist: March C- on all macros through the TAP");
     mbist_status(status);
     if (status !== 18'h0)
@@ -1401,6 +1819,7 @@
                  "mbist with stuck bits");
       mbist_request(1'b0);
     end
+    end join
   endtask
 
   // ------------------------------------------------------------------
@@ -1414,6 +1833,8 @@
     logic bit_out;
     logic [17:0] status;
     sru_chunk chunk;
+    // Run as a child process, which Verilator compiles apart from the main block
+    fork begin
     note("tap: IDCODE, BYPASS, IR capture, chain of sixteen");
     chain_on = 1'b0;
 
@@ -1509,6 +1930,7 @@
     // Function is untouched
     chunk = random_chunk("after_tap", 100, 150);
     run_chunk(chunk, 20000);
+    end join
   endtask
 
   // ------------------------------------------------------------------
@@ -1524,6 +1946,11 @@
     sru_chunk chunk;
     sru_chunk second;
     int accepted_before;
+    logic [31:0] held [7];
+    logic [31:0] again [7];
+    logic [31:0] zero [7];
+    // Run as a child process, which Verilator compiles apart from the main block
+    fork begin
     note("apb: reset values");
     apb_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
     apb_expect(ADDR_CTRL, 32'h1, 32'hFFFFFFFF, "CTRL reset");
@@ -1664,6 +2091,117 @@
     run_chunk(chunk, 20000);
     wait_clk(600);
     apb_expect(ADDR_STATUS, 32'h11, 32'h1F, "STATUS idle after chunks");
+
+    // Counter freeze
+    note("apb: FREEZE held while idle, over a chunk and a configuration write");
+    foreach (zero[i])
+      zero[i] = 32'h0;
+    perf_ctrl(PERF_CLEAR, "clear before the freeze");
+    chunk = random_chunk("before_freeze", 300, 350);
+    run_chunk(chunk, 20000);
+    wait_pclk(40);
+    perf_ctrl(32'hFFFF_FFFE, "FREEZE with the reserved bits");
+    apb_expect(ADDR_PERF_CTRL, PERF_FREEZE, 32'hFFFFFFFF,
+               "PERF_CTRL after FREEZE and the reserved bits");
+    read_perf(held);
+    if (held[PERF_IDS_INDEX] != 2 * chunk.expected_edges)
+      fail($sformatf("frozen PERF_IDS %0d, expected %0d", held[PERF_IDS_INDEX],
+                     2 * chunk.expected_edges));
+    set_limits(100, MAX_EDGES);
+    chunk = random_chunk("while_frozen", 300, 350);
+    run_chunk(chunk, 20000);
+    wait_clk(600);
+    read_perf(again);
+    expect_perf(again, held, "after a chunk while frozen");
+    apb_expect(ADDR_STATUS, 32'h31, 32'h3F, "STATUS frozen and idle");
+    apb_expect(ADDR_ERROR, 32'h1, 32'h1, "ERROR.NODE_OVER set while frozen");
+    apb_read(ADDR_CHUNKS, chunks);
+    if (chunks != chunks_checked)
+      fail($sformatf("CHUNKS %0d while frozen, %0d chunks completed", chunks, chunks_checked));
+    apb_expect(ADDR_LAST_CHUNK, chunk.expected_status(), 32'hFFFFFFFF, "LAST_CHUNK while frozen");
+    apb_write(ADDR_ERROR, 32'h3, 1'b0);
+    set_limits(MAX_NODES, MAX_EDGES);
+    perf_ctrl(PERF_FREEZE, "FREEZE written again");
+    read_perf(again);
+    expect_perf(again, held, "after FREEZE was written again");
+
+    note("apb: counting again after FREEZE is written 0");
+    perf_ctrl(32'h0, "unfreeze");
+    apb_expect(ADDR_PERF_CTRL, 32'h0, 32'hFFFFFFFF, "PERF_CTRL after unfreezing");
+    apb_expect(ADDR_STATUS, 32'h0, 32'h20, "STATUS.PERF_FROZEN after unfreezing");
+    chunk = random_chunk("after_unfreeze", 200, 250);
+    run_chunk(chunk, 20000);
+    wait_pclk(40);
+    read_perf(again);
+    if (again[PERF_IDS_INDEX] != held[PERF_IDS_INDEX] + 2 * chunk.expected_edges)
+      fail($sformatf("PERF_IDS %0d after unfreezing, expected %0d held and %0d new",
+                     again[PERF_IDS_INDEX], held[PERF_IDS_INDEX], 2 * chunk.expected_edges));
+    if (again[PERF_CYCLES_INDEX] <= held[PERF_CYCLES_INDEX] ||
+        again[PERF_BUSY_INDEX] <= held[PERF_BUSY_INDEX])
+      fail("PERF_CYCLES or PERF_BANK_BUSY did not count after unfreezing");
+
+    // Sparse input keeps each chunk in lookup for about 4,000 cycles
+    note("apb: FREEZE in mid-lookup, counters held across traffic");
+    edge_gap_percent = 90;
+    send_chunk(random_chunk("frozen_in_lookup", 1800, 1500));
+    wait_pairs(100, 20000, "frozen_in_lookup");
+    perf_ctrl(PERF_FREEZE, "freeze in lookup");
+    read_perf(held);
+    apb_expect(ADDR_STATUS, 32'h22, 32'h22, "STATUS in lookup while frozen");
+    wait_clk(800);
+    read_perf(again);
+    expect_perf(again, held, "across traffic while frozen");
+    perf_ctrl(32'h0, "unfreeze in lookup");
+    wait_clk(300);
+    read_perf(again);
+    if (again[PERF_CYCLES_INDEX] <= held[PERF_CYCLES_INDEX] ||
+        again[PERF_IDS_INDEX] <= held[PERF_IDS_INDEX])
+      fail("PERF_CYCLES or PERF_IDS did not count after unfreezing in lookup");
+    wait_checked(40000, "frozen in lookup");
+
+    note("apb: CLEAR and FREEZE in one write in lookup, then CLEAR while frozen");
+    send_chunk(random_chunk("cleared_in_lookup", 1800, 1500));
+    wait_pairs(100, 20000, "cleared_in_lookup");
+    perf_ctrl(PERF_CLEAR | PERF_FREEZE, "clear and freeze in lookup");
+    read_perf(held);
+    expect_perf(held, zero, "after CLEAR and FREEZE in one write");
+    wait_clk(400);
+    read_perf(again);
+    expect_perf(again, zero, "across traffic after CLEAR and FREEZE");
+    perf_ctrl(32'h0, "unfreeze after the clear");
+    wait_clk(300);
+    perf_ctrl(PERF_FREEZE, "freeze before a clear");
+    read_perf(held);
+    if (held[PERF_CYCLES_INDEX] == 0 || held[PERF_IDS_INDEX] == 0)
+      fail("PERF_CYCLES or PERF_IDS did not count from zero after the clear");
+    perf_ctrl(PERF_CLEAR | PERF_FREEZE, "clear while frozen");
+    read_perf(again);
+    expect_perf(again, zero, "after CLEAR while frozen");
+    wait_clk(400);
+    read_perf(again);
+    expect_perf(again, zero, "across traffic after CLEAR while frozen");
+    apb_expect(ADDR_STATUS, 32'h22, 32'h22, "STATUS in lookup, cleared and frozen");
+    apb_expect(ADDR_PERF_CTRL, PERF_FREEZE, 32'hFFFFFFFF, "PERF_CTRL after CLEAR while frozen");
+    perf_ctrl(32'h0, "unfreeze after clearing while frozen");
+    wait_checked(40000, "cleared in lookup");
+    edge_gap_percent = 0;
+    wait_pclk(40);
+    read_perf(again);
+    if (again[PERF_CYCLES_INDEX] == 0 || again[PERF_IDS_INDEX] == 0 || again[PERF_BUSY_INDEX] == 0)
+      fail("counters did not count again after the clear while frozen");
+    check_perf_ids(again[PERF_IDS_INDEX], "after the freezes in lookup");
+
+    note("apb: CLEAR alone while frozen clears and lets the counters run");
+    perf_ctrl(PERF_FREEZE, "freeze before CLEAR alone");
+    perf_ctrl(PERF_CLEAR, "CLEAR alone while frozen");
+    apb_expect(ADDR_PERF_CTRL, 32'h0, 32'hFFFFFFFF, "PERF_CTRL after CLEAR alone");
+    chunk = random_chunk("after_clear_alone", 200, 250);
+    run_chunk(chunk, 20000);
+    wait_pclk(40);
+    apb_expect(ADDR_PERF_IDS, 32'(2 * chunk.expected_edges), 32'hFFFFFFFF,
+               "PERF_IDS after CLEAR alone while frozen");
+    apb_expect(ADDR_STATUS, 32'h0, 32'h20, "STATUS.PERF_FROZEN after CLEAR alone");
+    end join
   endtask
 
   // ------------------------------------------------------------------
@@ -1782,6 +2320,269 @@
     set_limits(MAX_NODES, MAX_EDGES);
   endtask
 
+  // rst_n alone while frozen. The core's copy of FREEZE and the counters return to 0, the
+  // APB side keeps the last copy while rst_n is low, the reload stops the counters again, and
+  // PERF_FROZEN falls and rises.
+  task automatic frozen_rst_n();
+    sru_chunk chunk;
+    sru_chunk reuse;
+    logic [31:0] held [7];
+    logic [31:0] again [7];
+    logic [31:0] zero [7];
+    logic [31:0] status_first;
+    logic [31:0] data;
+    logic slave_error;
+    int waits;
+    bit aborted;
+    real bound_ns;
+    real back_ns;
+    note("resets: rst_n alone while frozen, APB reads while it is low and just after");
+    foreach (zero[i])
+      zero[i] = 32'h0;
+    start_traffic("frozen_at_rst_n", 1200, 1000, 100, chunk);
+    perf_ctrl(PERF_FREEZE, "freeze before rst_n");
+    read_perf(held);
+    @(posedge clk);
+    #(0.3 * period_ns);
+    rst_n = 1'b0;
+    #(0.5 * period_ns);
+    reuse = random_chunk("frozen_after_rst_n", 300, 350);
+    send_chunk(reuse);
+
+    // No snapshot is taken while rst_n is low. PERF_FROZEN may fall already, since the reload
+    // can start before rst_n rises.
+    apb_read(ADDR_STATUS, status_first);
+    apb_read(ADDR_PERF_IDS, data);
+    if (data !== held[PERF_IDS_INDEX])
+      fail($sformatf("PERF_IDS %0d while rst_n is low, %0d frozen before it", data,
+                     held[PERF_IDS_INDEX]));
+    apb_read(ADDR_STATUS, data);
+    if (data[4:0] !== status_first[4:0])
+      fail($sformatf("STATUS %h and then %h while rst_n is low", status_first, data));
+    if (rst_n !== 1'b0)
+      fail("reads meant for the time rst_n is low ended after it");
+    @(posedge clk);
+    #(0.3 * period_ns);
+    rst_n = 1'b1;
+
+    // The first read after rst_n still returns the copy from before it
+    apb_access(1'b0, ADDR_PERF_IDS, 32'h0, data, slave_error, waits, aborted);
+    if (aborted || slave_error !== 1'b0 || waits != 0 || data !== held[PERF_IDS_INDEX])
+      fail($sformatf("first APB read after rst_n: PERF_IDS %0d pslverr %b waits %0d, held %0d",
+                     data, slave_error, waits, held[PERF_IDS_INDEX]));
+    apb_expect(ADDR_PERF_CTRL, PERF_FREEZE, 32'hFFFFFFFF, "PERF_CTRL just after rst_n");
+
+    // The reload stops the counters within its bound, and a fresh snapshot follows
+    bound_ns = RELOAD_CLK * period_ns + (RELOAD_PCLK + FREEZE_BOUND_PCLK) * 10.0;
+    wait_perf_frozen(bound_ns, "freeze after rst_n");
+    back_ns = freeze_armed_ns - core_reset_rise_ns;
+    if (freeze_armed) begin
+      if (back_ns > bound_ns)
+        fail($sformatf("STATUS.PERF_FROZEN back %0.1f ns after rst_n rose, bound %0.1f ns", back_ns,
+                       bound_ns));
+      note($sformatf("PERF_FROZEN back %0.1f ns after rst_n rose", back_ns));
+    end
+    read_perf(held);
+    note($sformatf("frozen after rst_n: lookup cycles %0d, IDs %0d, bank busy %0d, stall %0d",
+                   held[PERF_CYCLES_INDEX], held[PERF_IDS_INDEX], held[PERF_BUSY_INDEX],
+                   held[PERF_STALL_INDEX]));
+    for (int i = 3; i < 6; i++)
+      if (held[i] != 0)
+        fail($sformatf("%s %0d after rst_n while frozen", perf_name(i), held[i]));
+    if (held[PERF_IDS_INDEX] != 0)
+      fail($sformatf("PERF_IDS %0d after rst_n while frozen", held[PERF_IDS_INDEX]));
+    if (held[PERF_BUSY_INDEX] > SWEEP_BANK_CYCLES)
+      fail($sformatf("PERF_BANK_BUSY %0d after rst_n while frozen, above the sweep (%0d)",
+                     held[PERF_BUSY_INDEX], SWEEP_BANK_CYCLES));
+    if (held[PERF_CYCLES_INDEX] > 2)
+      fail($sformatf("PERF_CYCLES %0d after rst_n while frozen, reloaded before s_edge_tready",
+                     held[PERF_CYCLES_INDEX]));
+
+    // The chunk after the reset is not counted
+    wait_checked(30000, reuse.name);
+    wait_pclk(40);
+    read_perf(again);
+    expect_perf(again, held, "after a chunk, frozen since rst_n");
+    apb_expect(ADDR_PERF_CTRL, PERF_FREEZE, 32'hFFFFFFFF, "PERF_CTRL after rst_n");
+    perf_ctrl(32'h0, "unfreeze after rst_n");
+    chunk = random_chunk("counted_after_rst_n", 200, 250);
+    run_chunk(chunk, 20000);
+    wait_pclk(40);
+    apb_read(ADDR_PERF_IDS, data);
+    if (data != held[PERF_IDS_INDEX] + 2 * chunk.expected_edges)
+      fail($sformatf("PERF_IDS %0d after unfreezing, expected %0d", data,
+                     held[PERF_IDS_INDEX] + 2 * chunk.expected_edges));
+
+    // CLEAR and FREEZE written in the first cycle after rst_n, carried by the reload or after it
+    note("resets: CLEAR and FREEZE written in the first cycle after rst_n");
+    start_traffic("cleared_at_rst_n", 1200, 1000, 100, chunk);
+    perf_ctrl(PERF_FREEZE, "freeze before the second rst_n");
+    pulse_core_reset(0.3);
+    apb_access(1'b1, ADDR_PERF_CTRL, PERF_CLEAR | PERF_FREEZE, data, slave_error, waits, aborted);
+    if (aborted || slave_error !== 1'b0 || waits != 0)
+      fail($sformatf("first APB write after rst_n: pslverr %b waits %0d", slave_error, waits));
+    wait_perf_frozen(bound_ns, "freeze after a CLEAR in the first cycle after rst_n");
+    read_perf(held);
+    expect_perf(held, zero, "after CLEAR and FREEZE in the first cycle after rst_n");
+    chunk = random_chunk("cleared_after_rst_n", 200, 250);
+    run_chunk(chunk, 20000);
+    wait_pclk(40);
+    read_perf(again);
+    expect_perf(again, zero, "after a chunk, cleared and frozen since rst_n");
+    perf_ctrl(32'h0, "unfreeze after the second rst_n");
+  endtask
+
+  // preset_n alone while frozen. FREEZE and PERF_FROZEN return to 0, and the counters run on
+  // from the values they held.
+  task automatic frozen_preset_n();
+    sru_chunk chunk;
+    logic [31:0] held [7];
+    logic [31:0] again [7];
+    logic [31:0] data;
+    logic slave_error;
+    int waits;
+    bit aborted;
+    realtime rise_ns;
+    note("resets: preset_n alone while frozen, APB access in the first cycle after");
+    start_traffic("frozen_at_preset_n", 1500, 1400, 100, chunk);
+    perf_ctrl(PERF_FREEZE, "freeze before preset_n");
+    read_perf(held);
+    @(posedge pclk);
+    #(3.0);
+    preset_n = 1'b0;
+    #(40.0);
+    preset_n = 1'b1;
+    rise_ns = $realtime;
+    apb_access(1'b0, ADDR_PERF_CTRL, 32'h0, data, slave_error, waits, aborted);
+    if (aborted || slave_error !== 1'b0 || waits > 4 || data !== 32'h0)
+      fail($sformatf("first APB read after preset_n: PERF_CTRL %h pslverr %b waits %0d", data,
+                     slave_error, waits));
+    apb_read(ADDR_STATUS, data);
+    if (data[PERF_FROZEN_BIT] !== 1'b0)
+      fail($sformatf("STATUS %h after preset_n while frozen", data));
+    apb_read(ADDR_PERF_IDS, data);
+    if (data != 0 && data < held[PERF_IDS_INDEX])
+      fail($sformatf("PERF_IDS %0d %0.0f ns after preset_n, neither 0 nor a copy of at least %0d",
+                     data, $realtime - rise_ns, held[PERF_IDS_INDEX]));
+    config_defaults();
+    wait_pclk(40);
+    read_perf(again);
+    foreach (again[i])
+      if (again[i] < held[i])
+        fail($sformatf("%s %0d after preset_n, below the %0d held before it", perf_name(i),
+                       again[i], held[i]));
+    wait_checked(30000, chunk.name);
+    wait_pclk(40);
+    apb_read(ADDR_PERF_IDS, data);
+    if (data <= held[PERF_IDS_INDEX])
+      fail($sformatf("PERF_IDS %0d did not count on after preset_n from %0d", data,
+                     held[PERF_IDS_INDEX]));
+    check_perf_ids(data, "after preset_n");
+
+    // A FREEZE written in the first cycle after preset_n is taken after the update
+    note("resets: FREEZE written in the first cycle after preset_n");
+    start_traffic("freeze_after_preset_n", 1500, 1400, 100, chunk);
+    @(posedge pclk);
+    #(3.0);
+    preset_n = 1'b0;
+    #(40.0);
+    preset_n = 1'b1;
+    apb_access(1'b1, ADDR_PERF_CTRL, PERF_FREEZE, data, slave_error, waits, aborted);
+    if (aborted || slave_error !== 1'b0 || waits > 4)
+      fail($sformatf("first APB write after preset_n: pslverr %b waits %0d", slave_error, waits));
+    config_defaults();
+    wait_perf_frozen(2 * FREEZE_BOUND_PCLK * 10.0, "freeze after preset_n");
+    apb_expect(ADDR_PERF_CTRL, PERF_FREEZE, 32'hFFFFFFFF, "PERF_CTRL written after preset_n");
+    read_perf(held);
+    wait_clk(500);
+    read_perf(again);
+    expect_perf(again, held, "across traffic, frozen since preset_n");
+    perf_ctrl(32'h0, "unfreeze after preset_n");
+    wait_checked(30000, chunk.name);
+  endtask
+
+  // trst_n alone, aborting a BIST run during which FREEZE was written. Neither the run nor
+  // the sweep after the abort is counted.
+  task automatic frozen_trst_n();
+    sru_chunk chunk;
+    logic [31:0] held [7];
+    logic [31:0] again [7];
+    logic [17:0] status;
+    logic [31:0] data;
+    logic slave_error;
+    int waits;
+    bit aborted;
+    logic [31:0] busy_before;
+    note("resets: BIST accesses are not counted, and the sweep after an aborted run is");
+    wait_pclk(40);
+    apb_read(ADDR_PERF_BANK_BUSY, busy_before);
+    mbist_request(1'b1);
+    #(2000);
+    mbist_status(status);
+    if (status[0] !== 1'b1)
+      fail($sformatf("BIST not busy 2 us after the request (status %b)", status));
+    apb_expect(ADDR_PERF_BANK_BUSY, busy_before, 32'hFFFFFFFF, "PERF_BANK_BUSY in a BIST run");
+    mbist_request(1'b0);
+    #(2000);
+    mbist_status(status);
+    if (status[1] !== 1'b1 || status[3] !== 1'b1 || status[0] !== 1'b0)
+      fail($sformatf("after the request fell: BIST status busy %b done %b aborted %b", status[0],
+                     status[1], status[3]));
+    wait_pclk(40);
+    apb_expect(ADDR_PERF_BANK_BUSY, busy_before + SWEEP_BANK_CYCLES, 32'hFFFFFFFF,
+               "PERF_BANK_BUSY after an aborted BIST run and its sweep");
+
+    note("resets: FREEZE written in a BIST run, then trst_n alone while frozen");
+    mbist_request(1'b1);
+    #(2000);
+    mbist_status(status);
+    if (status[0] !== 1'b1)
+      fail($sformatf("BIST not busy 2 us after the request (status %b)", status));
+    perf_ctrl(PERF_FREEZE, "freeze in a BIST run");
+    read_perf(held);
+    #(1500);
+    read_perf(again);
+    expect_perf(again, held, "in a BIST run while frozen");
+    @(negedge tck);
+    tms <= 1'b0;
+    #(5.0);
+    trst_n = 1'b0;
+    #(1.0);
+    trst_n = 1'b1;
+    fork
+      begin
+        @(posedge tck);
+        read_idcode("IDCODE in the first cycle after trst_n while frozen");
+      end
+      begin
+        apb_access(1'b0, ADDR_PERF_CTRL, 32'h0, data, slave_error, waits, aborted);
+        if (aborted || slave_error !== 1'b0 || waits != 0 || data !== PERF_FREEZE)
+          fail($sformatf("first APB read after trst_n: PERF_CTRL %h pslverr %b waits %0d", data,
+                         slave_error, waits));
+      end
+    join
+    #(2000);
+    mbist_status(status);
+    if (status[1] !== 1'b1 || status[3] !== 1'b1 || status[0] !== 1'b0)
+      fail($sformatf("after trst_n while frozen: BIST status busy %b done %b aborted %b", status[0],
+                     status[1], status[3]));
+    apb_expect(ADDR_PERF_CTRL, PERF_FREEZE, 32'hFFFFFFFF, "PERF_CTRL after trst_n");
+    apb_expect(ADDR_STATUS, 32'h20, 32'h20, "STATUS.PERF_FROZEN after trst_n");
+    read_perf(again);
+    expect_perf(again, held, "after trst_n and the sweep of the aborted run");
+    chunk = random_chunk("frozen_after_trst_n", 300, 350);
+    run_chunk(chunk, 30000);
+    wait_pclk(40);
+    read_perf(again);
+    expect_perf(again, held, "after a chunk, frozen since the BIST run");
+    perf_ctrl(32'h0, "unfreeze after trst_n");
+    chunk = random_chunk("counted_after_trst_n", 200, 250);
+    run_chunk(chunk, 20000);
+    wait_pclk(40);
+    apb_expect(ADDR_PERF_IDS, held[PERF_IDS_INDEX] + 32'(2 * chunk.expected_edges), 32'hFFFFFFFF,
+               "PERF_IDS after unfreezing");
+  endtask
+
   task automatic test_resets();
     sru_chunk chunk;
     sru_chunk reuse;
@@ -1793,6 +2594,8 @@
     bit aborted;
     real fractions [3];
 
+    // Run as a child process, which Verilator compiles apart from the main block
+    fork begin
     // rst_n alone with every field programmed, beat in the first possible cycle
     note("resets: rst_n alone in mid-lookup after 700 inserts, every field programmed");
     apb_write(ADDR_CTRL, 32'h1, 1'b0);
@@ -1964,6 +2767,13 @@
     wait_pclk(40);
     chunk = random_chunk("after_scan_mode_reset", 500, 950);
     run_chunk(chunk, 30000);
+
+    // Counter freeze across each reset alone
+    set_limits(MAX_NODES, MAX_EDGES);
+    frozen_rst_n();
+    frozen_preset_n();
+    frozen_trst_n();
+    end join
   endtask
 
   // ------------------------------------------------------------------
@@ -1985,6 +2795,8 @@
     logic [31:0] dst [4];
     logic [31:0] fresh [8];
 
+    // Run as a child process, which Verilator compiles apart from the main block
+    fork begin
     note("limits: exactly 1536 nodes and 2048 edges");
     chunk = random_chunk("full_chunk", MAX_EDGES, MAX_NODES);
     run_chunk(chunk, 40000);
@@ -2073,6 +2885,7 @@
     run_chunk(chunk, 20000);
     set_limits(MAX_NODES, MAX_EDGES);
     legal_chunk("legal_after_lowered");
+    end join
   endtask
 
   // ------------------------------------------------------------------
@@ -2197,6 +3010,8 @@
     int patterns [4][4];
     logic [10:0] home;
 
+    // Run as a child process, which Verilator compiles apart from the main block
+    fork begin
     hazard_bank_order();
     hazard_window_order();
 
@@ -2310,6 +3125,7 @@
     chunk.close(1'b0);
     send_chunk(chunk);
     wait_checked(40000, "one home bank");
+    end join
   endtask
 
   // ------------------------------------------------------------------
@@ -2320,6 +3136,8 @@
     sru_chunk short_chunk;
     int node_maps_before;
     int waited;
+    // Run as a child process, which Verilator compiles apart from the main block
+    fork begin
     note("backpressure: random ready on both outputs, gaps on the input");
     node_ready_percent = 50;
     csr_ready_percent = 40;
@@ -2374,6 +3192,7 @@
     wait_clk(1500);
     csr_stall_columns = 1'b0;
     wait_checked(40000, "stalled_columns");
+    end join
   endtask
 
   // ------------------------------------------------------------------
@@ -2386,6 +3205,8 @@
     logic [17:0] status;
     longint last_busy;
     realtime started;
+    // Run as a child process, which Verilator compiles apart from the main block
+    fork begin
     note("bist_abort: BIST requested while a chunk is in lookup");
     chunk = random_chunk("lookup_at_bist", MAX_EDGES, MAX_NODES);
     behind = random_chunk("behind_bist", 200, 300);
@@ -2437,11 +3258,45 @@
                      status[1], status[3]));
     chunk = build_chunk("reuse_after_second_abort", 400, ids);
     run_chunk(chunk, 30000);
+    end join
   endtask
 
   // ------------------------------------------------------------------
   // Random mixes
 
+  // PERF_CTRL written at random times during the random run; the monitor judges the reads
+  task automatic random_perf_writes();
+    logic [31:0] held [7];
+    logic [31:0] again [7];
+    logic [31:0] value;
+    int pick;
+    int writes;
+    writes = 0;
+    while (random_ctrl_on) begin
+      wait_clk(100 + random_ctrl_below(1200));
+      if (!random_ctrl_on)
+        break;
+      pick = random_ctrl_below(10);
+      if (pick < 5)
+        value = PERF_FREEZE;
+      else if (pick < 7)
+        value = 32'h0;
+      else if (pick < 9)
+        value = PERF_CLEAR | PERF_FREEZE;
+      else
+        value = PERF_CLEAR;
+      perf_ctrl(value, "random PERF_CTRL write");
+      writes++;
+      if (value[1]) begin
+        read_perf(held);
+        wait_clk(100 + random_ctrl_below(1000));
+        read_perf(again);
+      end
+    end
+    note($sformatf("random: %0d PERF_CTRL writes in traffic", writes));
+    random_ctrl_done = 1'b1;
+  endtask
+
   task automatic test_random();
     sru_chunk chunk;
     int edges;
@@ -2456,7 +3311,19 @@
     bit [3:0] mask;
     logic [31:0] src [4];
     logic [31:0] dst [4];
+    logic [31:0] perf_ids;
+    // Run as a child process, which Verilator compiles apart from the main block
+    fork begin
     note($sformatf("random: seed %0d", seed));
+
+    // Start the PERF_CTRL writes
+    random_ctrl_on = 1'b1;
+    random_ctrl_done = 1'b0;
+    random_ctrl_state = 64'h2545F4914F6CDD1D ^ (64'(seed) << 20);
+    fork
+      random_perf_writes();
+    join_none
+
     total_edges = 0;
     count = 0;
     reset_at = 2 + rand_below(6);
@@ -2510,12 +3377,22 @@
       count++;
     end
     wait_checked(80000, "random");
+
+    // Stop the PERF_CTRL writes and let the counters run
+    random_ctrl_on = 1'b0;
+    wait (random_ctrl_done);
+    perf_ctrl(32'h0, "unfreeze at the end");
+
     node_ready_percent = 100;
     csr_ready_percent = 100;
     edge_gap_percent = 0;
     set_limits(MAX_NODES, MAX_EDGES);
     chunk = random_chunk("random_final", 300, 400);
     run_chunk(chunk, 30000);
+    wait_pclk(40);
+    apb_read(ADDR_PERF_IDS, perf_ids);
+    check_perf_ids(perf_ids, "random: at the end");
+    end join
   endtask
 
   // ------------------------------------------------------------------
@@ -2591,6 +3468,25 @@
     apb_lock = 1'b0;
     perf_ids_expected = 0;
     config_defaults();
+    freeze_field = 1'b0;
+    freeze_armed = 1'b0;
+    freeze_need_fall = 1'b0;
+    freeze_waiting = 1'b0;
+    freeze_strict = 1'b0;
+    freeze_written = 1'b0;
+    pclk_edges = 0;
+    ctrl_write_edge = 0;
+    freeze_latency_max = 0;
+    freeze_latency_count = 0;
+    foreach (frozen_known[i])
+      frozen_known[i] = 1'b0;
+    core_reset_rise_ns = 0.0;
+    freeze_armed_ns = 0.0;
+    rising_restart(0.0);
+    preset_fall_cycle = 0;
+    random_ctrl_on = 1'b0;
+    random_ctrl_done = 1'b0;
+    random_ctrl_state = 64'h1;
 
     // Read the plusargs
     if (!$value$plusargs("test=%s", test_name))
@@ -2660,6 +3556,12 @@
     ready_bound_expected = 1'b0;
     wait_pclk(40);
 
+    // Each test body runs as a child process (fork begin ... end join), which Verilator
+    // compiles as a coroutine of its own. Out-of-line test tasks would behave differently,
+    // because Verilator runs the nonblocking assignments of the APB and TAP drivers as
+    // blocking ones only while they are inlined into this block, and does not schedule the
+    // logic behind the signals that an out-of-line task drives. The throughput and power
+    // virus tests return early, which a fork body cannot, and stay inline.
     case (test_name)
       "throughput": test_throughput();
       "power_virus": test_power_virus();
@@ -2676,6 +3578,9 @@
     endcase
 
     wait_checked(60000, "end of test");
+    if (freeze_latency_count > 0)
+      note($sformatf("%0d FREEZE writes timed to PERF_FROZEN, the longest in %0d pclk cycles",
+                     freeze_latency_count, freeze_latency_max));
     note($sformatf("%0d chunks checked, %0d lost to resets", chunks_checked, chunks_lost));
     finish_test();
   end
--- a/tb/sru_tb_pkg.sv
+++ b/tb/sru_tb_pkg.sv
@@ -123,12 +123,19 @@
   endfunction
 
   // Random key with this home slot and odd step
+  // Keep it out of line, because the inlined copies of the solver, with their loops
+  // unrolled, made up half of the C++ code of the main initial block in Verilator. It
+  // touches only the generator and solver state, which no continuous assignment or event
+  // control depends on, so the warning that Verilator cannot schedule it does not apply.
+  /*verilator lint_off IMPURE*/
   function automatic logic [31:0] key_with(logic [10:0] home, logic [10:0] step);
+    /*verilator no_inline_task*/
     logic [31:0] free_part;
     free_part = rand32();
     free_part ^= solve_hash(hash_bits(free_part));
     return solve_hash({step[10:1], home}) ^ free_part;
   endfunction
+  /*verilator lint_on IMPURE*/
 
   function automatic int home_bank(logic [31:0] key);
     logic [10:0] h;
