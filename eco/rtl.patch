--- a/rtl/sru.v
+++ b/rtl/sru.v
@@ -72,6 +72,9 @@
 wire [11:0] reg_edge_limit;
 wire        config_write;
 wire        perf_clear;
+wire        perf_write;
+wire        perf_freeze;
+wire        perf_frozen;
 wire [4:0]  status_flags;
 wire [1:0]  error_set;
 wire [15:0] chunk_count;
@@ -101,7 +104,10 @@
     .reg_edge_limit(reg_edge_limit),
     .config_write(config_write),
     .perf_clear(perf_clear),
+    .perf_write(perf_write),
+    .perf_freeze(perf_freeze),
     .status_flags(status_flags),
+    .perf_frozen(perf_frozen),
     .error_set(error_set),
     .chunk_count(chunk_count),
     .last_chunk(last_chunk),
@@ -142,7 +148,10 @@
     .reg_edge_limit(reg_edge_limit),
     .config_write(config_write),
     .perf_clear(perf_clear),
+    .perf_write(perf_write),
+    .perf_freeze(perf_freeze),
     .status_flags(status_flags),
+    .perf_frozen(perf_frozen),
     .error_set(error_set),
     .chunk_count(chunk_count),
     .last_chunk(last_chunk),
--- a/rtl/sru_apb.v
+++ b/rtl/sru_apb.v
@@ -21,8 +21,11 @@
   output reg  [11:0] reg_edge_limit,
   output wire        config_write,
   output wire        perf_clear,
+  output wire        perf_write,
+  output reg         perf_freeze,
 
   input  wire [4:0]  status_flags,
+  input  wire        perf_frozen,
   input  wire [1:0]  error_set,
   input  wire [15:0] chunk_count,
   input  wire [31:0] last_chunk,
@@ -52,7 +55,7 @@
   localparam [3:0] ADDR_PERF_STALL         = 4'hE;
   localparam [3:0] ADDR_PERF_CTRL          = 4'hF;
 
-  localparam [31:0] ID_VALUE = 32'h5352_0001;
+  localparam [31:0] ID_VALUE = 32'h5352_0002;
 
   reg  [1:0]  error_flags;
   reg  [31:0] read_value;
@@ -72,7 +75,16 @@
   wire write_error = write_access & (word == ADDR_ERROR);
 
   assign config_write = write_ctrl | write_node_limit | write_edge_limit;
-  assign perf_clear = write_access & (word == ADDR_PERF_CTRL) & apb_pwdata[0];
+  assign perf_write = write_access & (word == ADDR_PERF_CTRL);
+  assign perf_clear = perf_write & apb_pwdata[0];
+
+  // Counter freeze
+  always @(posedge pclk) begin
+    if (apb_reset)
+      perf_freeze <= 1'b0;
+    else if (perf_write)
+      perf_freeze <= apb_pwdata[1];
+  end
 
   // Configuration registers
   always @(posedge pclk) begin
@@ -105,7 +117,7 @@
       ADDR_CTRL:               read_value = {31'd0, reg_enable};
       ADDR_NODE_LIMIT:         read_value = {20'd0, reg_node_limit};
       ADDR_EDGE_LIMIT:         read_value = {20'd0, reg_edge_limit};
-      ADDR_STATUS:             read_value = {27'd0, status_flags};
+      ADDR_STATUS:             read_value = {26'd0, perf_frozen, status_flags};
       ADDR_ERROR:              read_value = {30'd0, error_flags};
       ADDR_CHUNKS:             read_value = {16'd0, chunk_count};
       ADDR_LAST_CHUNK:         read_value = last_chunk;
@@ -116,6 +128,7 @@
       ADDR_PERF_REPLAY_COLL:   read_value = count_replay_coll;
       ADDR_PERF_REPLAY_CREDIT: read_value = count_replay_credit;
       ADDR_PERF_STALL:         read_value = count_stall;
+      ADDR_PERF_CTRL:          read_value = {30'd0, perf_freeze, 1'b0};
       default:                 read_value = 32'd0;
     endcase
   end
--- a/rtl/sru_config_link.v
+++ b/rtl/sru_config_link.v
@@ -8,7 +8,10 @@
   input  wire [11:0] reg_edge_limit,
   input  wire        config_write,
   input  wire        perf_clear,
+  input  wire        perf_write,
+  input  wire        perf_freeze,
   output reg  [4:0]  status_flags,
+  output wire        perf_frozen,
   output reg  [1:0]  error_set,
   output reg  [15:0] chunk_count,
   output reg  [31:0] last_chunk,
@@ -55,6 +58,7 @@
   reg  [11:0] xfer_node_limit;
   reg  [11:0] xfer_edge_limit;
   reg         xfer_clear;
+  reg         xfer_freeze;
   reg         snapshot_request;
 
   wire config_ack_sync;
@@ -66,6 +70,7 @@
   reg         snapshot_ack;
 
   reg  [4:0]  snap_status;
+  reg         snap_frozen;
   reg  [1:0]  snap_error;
   reg  [15:0] snap_chunks;
   reg  [31:0] snap_last_chunk;
@@ -108,7 +113,7 @@
         config_request <= 1'b1;
       else if (config_ack_sync)
         config_request <= 1'b0;
-      config_pending <= config_write | perf_clear | (config_pending & !config_start);
+      config_pending <= config_write | perf_write | (config_pending & !config_start);
       clear_pending <= perf_clear | (clear_pending & !config_start);
     end
   end
@@ -122,6 +127,7 @@
       xfer_node_limit <= (reg_node_limit > 12'd1536) ? 12'd1536 : reg_node_limit;
       xfer_edge_limit <= (reg_edge_limit > 12'd2048) ? 12'd2048 : reg_edge_limit;
       xfer_clear <= clear_pending;
+      xfer_freeze <= perf_freeze;
     end
   end
 
@@ -138,9 +144,12 @@
   end
 
   // Copy the held snapshot into the APB view
+  reg         status_frozen;
+
   always @(posedge pclk) begin
     if (apb_reset) begin
       status_flags <= 5'd0;
+      status_frozen <= 1'b0;
       error_set <= 2'b00;
       chunk_count <= 16'd0;
       last_chunk <= 32'd0;
@@ -155,6 +164,7 @@
       error_set <= snapshot_copy ? snap_error : 2'b00;
       if (snapshot_copy) begin
         status_flags <= snap_status;
+        status_frozen <= snap_frozen;
         chunk_count <= snap_chunks;
         last_chunk <= snap_last_chunk;
         count_cycles <= snap_counts[31:0];
@@ -168,6 +178,47 @@
     end
   end
 
+  // Wait for a snapshot newer than the last counter control write
+  // A copy counts only when its request started after the transfer that
+  // carries the write was acknowledged, so no snapshot older than the
+  // write can reach the view once the wait ends. A reload after a core
+  // reset restarts the wait as a write does, since the core's counters
+  // and freeze were reset.
+  localparam [2:0] FREEZE_SETTLED  = 3'd0;
+  localparam [2:0] FREEZE_WRITTEN  = 3'd1;
+  localparam [2:0] FREEZE_SENT     = 3'd2;
+  localparam [2:0] FREEZE_ACCEPTED = 3'd3;
+  localparam [2:0] FREEZE_SAMPLING = 3'd4;
+
+  reg  [2:0]  freeze_wait;
+  wire snapshot_start = !snapshot_request & !snapshot_ack_sync;
+
+  always @(posedge pclk) begin
+    if (apb_reset | perf_write)
+      freeze_wait <= FREEZE_WRITTEN;
+    else if (config_start & reload_request_sync)
+      freeze_wait <= FREEZE_SENT;
+    else
+      case (freeze_wait)
+        FREEZE_WRITTEN:
+          if (config_start)
+            freeze_wait <= FREEZE_SENT;
+        FREEZE_SENT:
+          if (config_request & config_ack_sync)
+            freeze_wait <= FREEZE_ACCEPTED;
+        FREEZE_ACCEPTED:
+          if (snapshot_start)
+            freeze_wait <= FREEZE_SAMPLING;
+        FREEZE_SAMPLING:
+          if (snapshot_copy)
+            freeze_wait <= FREEZE_SETTLED;
+        default:
+          freeze_wait <= FREEZE_SETTLED;
+      endcase
+  end
+
+  assign perf_frozen = perf_freeze & status_frozen & (freeze_wait == FREEZE_SETTLED);
+
   // Core clock side
 
   wire config_request_sync;
@@ -196,17 +247,21 @@
     config_ack <= (config_ack | config_capture) & config_request_sync;
   end
 
+  reg         cfg_freeze;
+
   always @(posedge clk) begin
     if (core_reset) begin
       reload_request <= 1'b1;
       cfg_enable <= 1'b1;
       cfg_node_limit <= 12'd1536;
       cfg_edge_limit <= 12'd2048;
+      cfg_freeze <= 1'b0;
     end else if (config_capture) begin
       reload_request <= 1'b0;
       cfg_enable <= xfer_enable;
       cfg_node_limit <= xfer_node_limit;
       cfg_edge_limit <= xfer_edge_limit;
+      cfg_freeze <= xfer_freeze;
     end
   end
 
@@ -233,7 +288,7 @@
       chunk_done_in <= chunk_done;
       chunk_status_in <= chunk_status;
       error_in <= {err_edge_over, err_node_over};
-      increment_in <= {{3'd0, perf_stall}, perf_credit_loss, perf_collision, perf_arb_loss, perf_bank_busy, perf_ids, {3'd0, perf_lookup}};
+      increment_in <= cfg_freeze ? {4*COUNTERS{1'b0}} : {{3'd0, perf_stall}, perf_credit_loss, perf_collision, perf_arb_loss, perf_bank_busy, perf_ids, {3'd0, perf_lookup}};
       counter_clear <= config_capture & xfer_clear;
     end
   end
@@ -296,6 +351,18 @@
     end
   endgenerate
 
+  // Mark the counters settled two cycles into a freeze
+  // The last increment lands one cycle after the freeze and its carry one
+  // cycle later.
+  reg  [1:0]  freeze_settle;
+
+  always @(posedge clk) begin
+    if (core_reset)
+      freeze_settle <= 2'b00;
+    else
+      freeze_settle <= {freeze_settle[0] & cfg_freeze, cfg_freeze};
+  end
+
   // Answer a snapshot request
   assign snapshot_capture = snapshot_request_sync & !snapshot_ack & !(|carry_pending) & !core_reset;
 
@@ -317,6 +384,7 @@
 
   always @(posedge snapshot_clk) begin
     snap_status <= {cfg_valid, status_in};
+    snap_frozen <= freeze_settle[1];
     snap_error <= error_pending | error_in;
     snap_chunks <= chunk_counter;
     snap_last_chunk <= last_status;
