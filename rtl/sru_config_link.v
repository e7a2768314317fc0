// Configuration and status link between pclk and clk

module sru_config_link (
  input  wire        pclk,
  input  wire        apb_reset,
  input  wire        reg_enable,
  input  wire [11:0] reg_node_limit,
  input  wire [11:0] reg_edge_limit,
  input  wire        config_write,
  input  wire        perf_clear,
  input  wire        perf_write,
  input  wire        perf_freeze,
  output reg  [4:0]  status_flags,
  output wire        perf_frozen,
  output reg  [1:0]  error_set,
  output reg  [15:0] chunk_count,
  output reg  [31:0] last_chunk,
  output reg  [31:0] count_cycles,
  output reg  [31:0] count_ids,
  output reg  [31:0] count_bank_busy,
  output reg  [31:0] count_replay_arb,
  output reg  [31:0] count_replay_coll,
  output reg  [31:0] count_replay_credit,
  output reg  [31:0] count_stall,

  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,
  output wire        cfg_valid,
  output reg         cfg_enable,
  output reg  [11:0] cfg_node_limit,
  output reg  [11:0] cfg_edge_limit,
  input  wire        clean,
  input  wire        lookup_busy,
  input  wire        backend_busy,
  input  wire        bist_busy,
  input  wire        chunk_done,
  input  wire [31:0] chunk_status,
  input  wire        err_node_over,
  input  wire        err_edge_over,
  input  wire        perf_lookup,
  input  wire [3:0]  perf_ids,
  input  wire [3:0]  perf_bank_busy,
  input  wire [3:0]  perf_arb_loss,
  input  wire [3:0]  perf_collision,
  input  wire [3:0]  perf_credit_loss,
  input  wire        perf_stall
);

  localparam COUNTERS = 7;

  // APB clock side

  reg         config_request;
  reg         config_pending;
  reg         clear_pending;
  reg         xfer_enable;
  reg  [11:0] xfer_node_limit;
  reg  [11:0] xfer_edge_limit;
  reg         xfer_clear;
  reg         xfer_freeze;
  reg         snapshot_request;

  wire config_ack_sync;
  wire reload_request_sync;
  wire snapshot_ack_sync;

  reg         config_ack;
  reg         reload_request;
  reg         snapshot_ack;

  reg  [4:0]  snap_status;
  reg         snap_frozen;
  reg  [1:0]  snap_error;
  reg  [15:0] snap_chunks;
  reg  [31:0] snap_last_chunk;
  reg  [32*COUNTERS-1:0] snap_counts;

  // Synchronize the clk side handshakes
  // These synchronizers are left out of reset so that they follow the
  // other domain through a reset of their own and no stale level is seen.
  sru_sync u_config_ack_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  sru_sync u_reload_request_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (reload_request),
    .q     (reload_request_sync)
  );

  sru_sync u_snapshot_ack_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  // Start an update after a write, a core reload request or an APB reset
  wire config_start = !config_request & !config_ack_sync & (config_pending | reload_request_sync) & !apb_reset;

  always @(posedge pclk) begin
    if (apb_reset) begin
      config_request <= 1'b0;
      config_pending <= 1'b1;
      clear_pending <= 1'b0;
    end else begin
      if (config_start)
        config_request <= 1'b1;
      else if (config_ack_sync)
        config_request <= 1'b0;
      config_pending <= config_write | perf_write | (config_pending & !config_start);
      clear_pending <= perf_clear | (clear_pending & !config_start);
    end
  end

  // Load the transfer register
  // It has no reset because the core may still be sampling it while the
  // APB side resets; it changes only when no request is outstanding.
  always @(posedge pclk) begin
    if (config_start) begin
      xfer_enable <= reg_enable;
      xfer_node_limit <= (reg_node_limit > 12'd1536) ? 12'd1536 : reg_node_limit;
      xfer_edge_limit <= (reg_edge_limit > 12'd2048) ? 12'd2048 : reg_edge_limit;
      xfer_clear <= clear_pending;
      xfer_freeze <= perf_freeze;
    end
  end

  // Request status snapshots continuously
  wire snapshot_copy = snapshot_request & snapshot_ack_sync;

  always @(posedge pclk) begin
    if (apb_reset)
      snapshot_request <= 1'b0;
    else if (snapshot_copy)
      snapshot_request <= 1'b0;
    else if (!snapshot_ack_sync)
      snapshot_request <= 1'b1;
  end

  // Copy the held snapshot into the APB view
  reg         status_frozen;

  always @(posedge pclk) begin
    if (apb_reset) begin
      status_flags <= 5'd0;
      status_frozen <= 1'b0;
      error_set <= 2'b00;
      chunk_count <= 16'd0;
      last_chunk <= 32'd0;
      count_cycles <= 32'd0;
      count_ids <= 32'd0;
      count_bank_busy <= 32'd0;
      count_replay_arb <= 32'd0;
      count_replay_coll <= 32'd0;
      count_replay_credit <= 32'd0;
      count_stall <= 32'd0;
    end else begin
      error_set <= snapshot_copy ? snap_error : 2'b00;
      if (snapshot_copy) begin
        status_flags <= snap_status;
        status_frozen <= snap_frozen;
        chunk_count <= snap_chunks;
        last_chunk <= snap_last_chunk;
        count_cycles <= snap_counts[31:0];
        count_ids <= snap_counts[63:32];
        count_bank_busy <= snap_counts[95:64];
        count_replay_arb <= snap_counts[127:96];
        count_replay_coll <= snap_counts[159:128];
        count_replay_credit <= snap_counts[191:160];
        count_stall <= snap_counts[223:192];
      end
    end
  end

  // Wait for a snapshot newer than the last counter control write
  // A copy counts only when its request started after the transfer that
  // carries the write was acknowledged, so no snapshot older than the
  // write can reach the view once the wait ends. A reload after a core
  // reset restarts the wait as a write does, since the core's counters
  // and freeze were reset.
  localparam [2:0] FREEZE_SETTLED  = 3'd0;
  localparam [2:0] FREEZE_WRITTEN  = 3'd1;
  localparam [2:0] FREEZE_SENT     = 3'd2;
  localparam [2:0] FREEZE_ACCEPTED = 3'd3;
  localparam [2:0] FREEZE_SAMPLING = 3'd4;

  reg  [2:0]  freeze_wait;
  wire snapshot_start = !snapshot_request & !snapshot_ack_sync;

  always @(posedge pclk) begin
    if (apb_reset | perf_write)
      freeze_wait <= FREEZE_WRITTEN;
    else if (config_start & reload_request_sync)
      freeze_wait <= FREEZE_SENT;
    else
      case (freeze_wait)
        FREEZE_WRITTEN:
          if (config_start)
            freeze_wait <= FREEZE_SENT;
        FREEZE_SENT:
          if (config_request & config_ack_sync)
            freeze_wait <= FREEZE_ACCEPTED;
        FREEZE_ACCEPTED:
          if (snapshot_start)
            freeze_wait <= FREEZE_SAMPLING;
        FREEZE_SAMPLING:
          if (snapshot_copy)
            freeze_wait <= FREEZE_SETTLED;
        default:
          freeze_wait <= FREEZE_SETTLED;
      endcase
  end

  assign perf_frozen = perf_freeze & status_frozen & (freeze_wait == FREEZE_SETTLED);

  // Core clock side

  wire config_request_sync;
  wire snapshot_request_sync;

  sru_sync u_config_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (config_request),
    .q     (config_request_sync)
  );

  sru_sync u_snapshot_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  // Bring the APB side's reset into the clock domain
  // Until the first pclk edge of that reset, the request can hold a level
  // from before it, with transfer registers that were never loaded. No
  // request is answered while the reset is seen here, and a request seen
  // after it was raised by the APB side.
  wire apb_reset_sync;

  sru_sync u_apb_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (apb_reset),
    .q     (apb_reset_sync)
  );

  // Capture the configuration on a new request
  // The acknowledge has no reset and clears only when the request falls, so
  // a request that the APB side saw answered is never answered twice.
  wire config_capture = config_request_sync & !config_ack & !core_reset & !apb_reset_sync;

  always @(posedge clk) begin
    config_ack <= (config_ack | config_capture) & config_request_sync;
  end

  reg         cfg_freeze;

  always @(posedge clk) begin
    if (core_reset) begin
      reload_request <= 1'b1;
      cfg_enable <= 1'b1;
      cfg_node_limit <= 12'd1536;
      cfg_edge_limit <= 12'd2048;
      cfg_freeze <= 1'b0;
    end else if (config_capture) begin
      reload_request <= 1'b0;
      cfg_enable <= xfer_enable;
      cfg_node_limit <= xfer_node_limit;
      cfg_edge_limit <= xfer_edge_limit;
      cfg_freeze <= xfer_freeze;
    end
  end

  assign cfg_valid = !reload_request;

  // Register the status and event inputs
  reg  [3:0]  status_in;
  reg         chunk_done_in;
  reg  [31:0] chunk_status_in;
  reg  [1:0]  error_in;
  reg  [4*COUNTERS-1:0] increment_in;
  reg         counter_clear;

  always @(posedge clk) begin
    if (core_reset) begin
      status_in <= 4'd0;
      chunk_done_in <= 1'b0;
      chunk_status_in <= 32'd0;
      error_in <= 2'b00;
      increment_in <= {4*COUNTERS{1'b0}};
      counter_clear <= 1'b0;
    end else begin
      status_in <= {bist_busy, backend_busy, lookup_busy, clean};
      chunk_done_in <= chunk_done;
      chunk_status_in <= chunk_status;
      error_in <= {err_edge_over, err_node_over};
      increment_in <= cfg_freeze ? {4*COUNTERS{1'b0}} : {{3'd0, perf_stall}, perf_credit_loss, perf_collision, perf_arb_loss, perf_bank_busy, perf_ids, {3'd0, perf_lookup}};
      counter_clear <= config_capture & xfer_clear;
    end
  end

  // Count chunks and keep the last status word
  reg  [15:0] chunk_counter;
  reg  [31:0] last_status;

  always @(posedge clk) begin
    if (core_reset) begin
      chunk_counter <= 16'd0;
      last_status <= 32'd0;
    end else if (chunk_done_in) begin
      chunk_counter <= chunk_counter + 16'd1;
      last_status <= chunk_status_in;
    end
  end

  // Collect error events until the next snapshot
  reg  [1:0]  error_pending;
  wire snapshot_capture;

  always @(posedge clk) begin
    if (core_reset)
      error_pending <= 2'b00;
    else if (snapshot_capture)
      error_pending <= 2'b00;
    else
      error_pending <= error_pending | error_in;
  end

  // Performance counters
  // Each counter is split into two 16-bit halves with a registered carry to
  // keep the adder short; a snapshot waits for every carry to settle.
  wire [32*COUNTERS-1:0] counter_value;
  wire [COUNTERS-1:0]    carry_pending;

  genvar index;
  generate
    for (index = 0; index < COUNTERS; index = index + 1) begin : counter
      reg  [15:0] low;
      reg  [15:0] high;
      reg         carry;
      wire [16:0] low_sum = {1'b0, low} + {13'd0, increment_in[4*index+3:4*index]};

      always @(posedge clk) begin
        if (core_reset | counter_clear) begin
          low <= 16'd0;
          high <= 16'd0;
          carry <= 1'b0;
        end else begin
          low <= low_sum[15:0];
          carry <= low_sum[16];
          high <= high + {15'd0, carry};
        end
      end

      assign counter_value[32*index+31:32*index] = {high, low};
      assign carry_pending[index] = carry;
    end
  endgenerate

  // Mark the counters settled two cycles into a freeze
  // The last increment lands one cycle after the freeze and its carry one
  // cycle later.
  reg  [1:0]  freeze_settle;

  always @(posedge clk) begin
    if (core_reset)
      freeze_settle <= 2'b00;
    else
      freeze_settle <= {freeze_settle[0] & cfg_freeze, cfg_freeze};
  end

  // Answer a snapshot request
  assign snapshot_capture = snapshot_request_sync & !snapshot_ack & !(|carry_pending) & !core_reset;

  always @(posedge clk) begin
    snapshot_ack <= (snapshot_ack | snapshot_capture) & snapshot_request_sync;
  end

  // Hold the snapshot on a gated clock
  // The snapshot has no reset because the APB side may be copying it while
  // the core resets; it changes only on a capture.
  wire snapshot_clk;

  sru_clock_gate u_snapshot_gate (
    .clk_in      (clk),
    .enable      (snapshot_capture),
    .test_enable (scan_en),
    .clk_out     (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    snap_status <= {cfg_valid, status_in};
    snap_frozen <= freeze_settle[1];
    snap_error <= error_pending | error_in;
    snap_chunks <= chunk_counter;
    snap_last_chunk <= last_status;
    snap_counts <= counter_value;
  end

endmodule
