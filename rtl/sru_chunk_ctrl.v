// Chunk phases, table sweeps and BIST hand-over

module sru_chunk_ctrl (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,

  input  wire        chunk_start,
  input  wire        lookup_done,
  input  wire        lookup_busy,
  input  wire        node_map_idle,
  input  wire        sweep_done,
  output reg         sweep_start,
  output wire        lookup_open,

  input  wire        drained,
  output reg         prefix_start,
  input  wire        prefix_done,
  output reg         scatter_start,
  input  wire        scatter_done,
  output reg         output_start,
  input  wire        offsets_done,
  input  wire        output_done,
  input  wire [31:0] output_status,
  output reg         degree_sweep_start,
  input  wire        degree_sweep_done,

  input  wire        cfg_valid,
  input  wire        cfg_enable,

  input  wire        bist_request,
  output wire        bist_grant,
  input  wire        bist_release,
  input  wire        bist_busy,

  output wire        clean,
  output wire        backend_busy,
  output reg         chunk_done,
  output reg  [31:0] chunk_status,
  output reg         err_node_over,
  output reg         err_edge_over
);

  localparam [2:0] FRONT_IDLE   = 3'd0;
  localparam [2:0] FRONT_LOOKUP = 3'd1;
  localparam [2:0] FRONT_DRAIN  = 3'd2;
  localparam [2:0] FRONT_PREFIX = 3'd3;
  localparam [2:0] FRONT_READY  = 3'd4;

  localparam [1:0] BACK_IDLE    = 2'd0;
  localparam [1:0] BACK_SCATTER = 2'd1;
  localparam [1:0] BACK_OUTPUT  = 2'd2;

  localparam [1:0] BIST_NONE    = 2'd0;
  localparam [1:0] BIST_WAIT    = 2'd1;
  localparam [1:0] BIST_GRANT   = 2'd2;
  localparam [1:0] BIST_SWEEP   = 2'd3;

  reg  [2:0] front;
  reg  [1:0] back;
  reg  [1:0] bist_state;
  reg  [1:0] drain_wait;
  reg        hash_clean;
  reg        degree_clean;
  reg        hash_sweeping;
  reg        hash_seen_low;
  reg        degree_sweeping;
  reg        reset_sweep;
  reg        bist_armed;
  reg  [2:0] settle;

  wire bist_sweep = (bist_state == BIST_GRANT) & bist_release;
  wire core_idle  = ~lookup_busy & node_map_idle & (front == FRONT_IDLE) & (back == BACK_IDLE)
                  & ~hash_sweeping & ~degree_sweeping & ~sweep_start & ~degree_sweep_start
                  & ~chunk_start & ~scatter_start;
  wire take_bist  = (bist_state == BIST_WAIT) & bist_request & (settle == 3'd4) & core_idle;

  // Start both sweeps after reset and after BIST, the hash sweep after lookup
  // and the degree sweep once output has read the last row offset
  always @(posedge clk) begin
    if (core_reset) begin
      reset_sweep        <= 1'b1;
      sweep_start        <= 1'b0;
      degree_sweep_start <= 1'b0;
    end else begin
      reset_sweep        <= 1'b0;
      sweep_start        <= reset_sweep | bist_sweep | lookup_done;
      degree_sweep_start <= reset_sweep | bist_sweep | offsets_done;
    end
  end

  // Follow the hash sweep: its done level falls after the start, then rises
  always @(posedge clk) begin
    if (core_reset) begin
      hash_sweeping   <= 1'b0;
      hash_seen_low   <= 1'b0;
      degree_sweeping <= 1'b0;
    end else begin
      if (sweep_start) begin
        hash_sweeping <= 1'b1;
        hash_seen_low <= 1'b0;
      end else if (hash_sweeping & ~sweep_done) begin
        hash_seen_low <= 1'b1;
      end else if (hash_sweeping & hash_seen_low & sweep_done) begin
        hash_sweeping <= 1'b0;
      end
      if (degree_sweep_start)
        degree_sweeping <= 1'b1;
      else if (degree_sweep_done)
        degree_sweeping <= 1'b0;
    end
  end

  // Keep the clean flag: both tables swept and no chunk since
  wire hash_swept = hash_sweeping & hash_seen_low & sweep_done & ~sweep_start;

  always @(posedge clk) begin
    if (core_reset) begin
      hash_clean   <= 1'b0;
      degree_clean <= 1'b0;
    end else if (chunk_start | take_bist) begin
      hash_clean   <= 1'b0;
      degree_clean <= 1'b0;
    end else begin
      if (hash_swept)
        hash_clean <= 1'b1;
      if (degree_sweep_done & degree_sweeping)
        degree_clean <= 1'b1;
    end
  end

  assign clean = hash_clean & degree_clean;

  // Step a chunk through lookup, drain, prefix and the wait for the back end
  always @(posedge clk) begin
    if (core_reset) begin
      front         <= FRONT_IDLE;
      drain_wait    <= 2'd0;
      prefix_start  <= 1'b0;
      scatter_start <= 1'b0;
    end else begin
      prefix_start  <= 1'b0;
      scatter_start <= 1'b0;
      case (front)
        FRONT_IDLE: begin
          if (chunk_start & lookup_done) begin
            front      <= FRONT_DRAIN;
            drain_wait <= 2'd0;
          end else if (chunk_start) begin
            front <= FRONT_LOOKUP;
          end
        end
        FRONT_LOOKUP: begin
          if (lookup_done) begin
            front      <= FRONT_DRAIN;
            drain_wait <= 2'd0;
          end
        end
        FRONT_DRAIN: begin
          if (drain_wait != 2'd3)
            drain_wait <= drain_wait + 2'd1;
          else if (drained) begin
            front        <= FRONT_PREFIX;
            prefix_start <= 1'b1;
          end
        end
        FRONT_PREFIX: begin
          if (prefix_done)
            front <= FRONT_READY;
        end
        default: begin
          if (back == BACK_IDLE) begin
            front         <= FRONT_IDLE;
            scatter_start <= 1'b1;
          end
        end
      endcase
    end
  end

  // Scatter waits for the previous chunk's status beat, so the CSR memory
  // is never written while it is still being sent
  always @(posedge clk) begin
    if (core_reset) begin
      back         <= BACK_IDLE;
      output_start <= 1'b0;
    end else begin
      output_start <= 1'b0;
      case (back)
        BACK_IDLE: begin
          if (scatter_start)
            back <= BACK_SCATTER;
        end
        BACK_SCATTER: begin
          if (scatter_done) begin
            back         <= BACK_OUTPUT;
            output_start <= 1'b1;
          end
        end
        default: begin
          if (output_done)
            back <= BACK_IDLE;
        end
      endcase
    end
  end

  assign backend_busy = (front == FRONT_DRAIN) | (front == FRONT_PREFIX) | (front == FRONT_READY)
                      | (back != BACK_IDLE);

  // Report the chunk when its status beat is accepted
  wire status_clk;

  sru_clock_gate u_status_gate (
    .clk_in      (clk),
    .enable      (output_done | core_reset),
    .test_enable (scan_en),
    .clk_out     (status_clk)
  );

  always @(posedge clk) begin
    if (core_reset) begin
      chunk_done    <= 1'b0;
      err_node_over <= 1'b0;
      err_edge_over <= 1'b0;
    end else begin
      chunk_done    <= output_done;
      err_node_over <= output_done & output_status[24];
      err_edge_over <= output_done & output_status[25];
    end
  end

  always @(posedge status_clk) begin
    if (core_reset)
      chunk_status <= 32'd0;
    else
      chunk_status <= output_status;
  end

  // Hand the macros to BIST once the core is idle; a run needs a new request
  always @(posedge clk) begin
    if (core_reset) begin
      bist_state <= BIST_NONE;
      bist_armed <= 1'b1;
      settle     <= 3'd0;
    end else begin
      if (~bist_request)
        bist_armed <= 1'b1;
      case (bist_state)
        BIST_NONE: begin
          settle <= 3'd0;
          if (bist_request & bist_armed) begin
            bist_state <= BIST_WAIT;
            bist_armed <= 1'b0;
          end
        end
        BIST_WAIT: begin
          if (settle != 3'd4)
            settle <= settle + 3'd1;
          if (~bist_request)
            bist_state <= BIST_NONE;
          else if (take_bist)
            bist_state <= BIST_GRANT;
        end
        BIST_GRANT: begin
          if (bist_release)
            bist_state <= BIST_SWEEP;
        end
        default: begin
          if (clean)
            bist_state <= BIST_NONE;
        end
      endcase
    end
  end

  assign bist_grant  = (bist_state == BIST_GRANT);
  // A chunk starts only once the previous node map, status beat included, has left. Otherwise
  // short chunks behind a stalled m_node could stack status beats beyond the collector.
  // No chunk starts from a BIST request until the run reports done.
  assign lookup_open = clean & cfg_valid & cfg_enable & (bist_state == BIST_NONE) & ~bist_busy
                     & ~(bist_request & bist_armed) & (front == FRONT_IDLE) & node_map_idle;

endmodule
