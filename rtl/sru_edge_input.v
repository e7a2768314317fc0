// Edge stream admission

module sru_edge_input #(
  parameter WINDOW_BEATS = 32
) (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,

  // edge stream
  input  wire        s_edge_tvalid,
  output reg         s_edge_tready_q,
  input  wire [3:0]  s_edge_present,
  input  wire        s_edge_tlast,

  // chunk control
  input  wire        lookup_open,
  input  wire [11:0] cfg_edge_limit,
  output reg         chunk_start,
  output reg         lookup_done,
  output reg  [11:0] chunk_edges,
  output reg         chunk_edge_over,
  output reg         lookup_busy,
  output reg         perf_stall,

  // reassembly window
  input  wire [WINDOW_BEATS-1:0] win_free,
  output reg         adm_valid,
  output reg  [$clog2(WINDOW_BEATS)-1:0] adm_slot,
  output reg  [3:0]  adm_mask,
  output reg  [43:0] adm_index,
  output reg         adm_last,

  // lanes
  input  wire [23:0] lane_room,
  input  wire [7:0]  lane_busy,
  output reg         beat_valid,
  output wire [3:0]  edge_go,
  output reg  [$clog2(WINDOW_BEATS)-1:0] beat_slot
);

  // The slot counter wraps by overflow, so the window must be a power of two
  localparam SLOT_BITS = $clog2(WINDOW_BEATS);

  localparam [SLOT_BITS-1:0] SLOT_ZERO = 0;
  localparam [SLOT_BITS-1:0] SLOT_ONE = 1;

  integer e;

  // Stage 0: accept a beat
  reg        in_chunk;
  reg        start_blocked;
  reg        last_seen;
  reg        beat_last;
  reg [3:0]  beat_present;
  reg [11:0] edges_left;

  wire accept = s_edge_tvalid & s_edge_tready_q;
  wire first = accept & ~in_chunk;

  wire [11:0] edge_limit = (cfg_edge_limit > 12'd2048) ? 12'd2048 : cfg_edge_limit;

  always @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_present <= 4'd0;
    end else begin
      beat_valid <= accept;
      if (s_edge_tready_q) begin
        beat_last <= s_edge_tlast;
        beat_present <= s_edge_present;
      end
    end
  end

  // Stage 1: number the present edges and hold back those past the limit
  reg [7:0]  edge_rank;
  reg [3:0]  edge_room;
  reg [3:0]  edge_take;
  reg [11:0] limit_held;
  reg [11:0] index_base;
  reg        over_seen;

  always @(*) begin
    edge_rank[1:0] = 2'd0;
    for (e = 1; e < 4; e = e + 1) begin
      edge_rank[2*e +: 2] = edge_rank[2*(e-1) +: 2] + {1'b0, beat_present[e-1]};
    end
  end

  // The take decision goes to every lane, so its room flags come from flops
  always @(*) begin
    for (e = 0; e < 4; e = e + 1) begin
      edge_take[e] = beat_valid & beat_present[e] & edge_room[edge_rank[2*e +: 2]];
    end
  end

  assign edge_go = edge_take;

  // Taken edges are the first present ones, so the counters need only the
  // number of present edges and not the take decision.
  wire [2:0]  present_count = {2'd0, beat_present[0]} + {2'd0, beat_present[1]} + {2'd0, beat_present[2]} + {2'd0, beat_present[3]};
  wire [12:0] left_after = {1'b0, edges_left} - {10'd0, present_count};
  wire        beat_to_lookup = beat_valid & (|beat_present) & edge_room[0];
  wire        beat_over = left_after[12];

  reg [11:0] left_next;

  always @(*) begin
    if (~lookup_busy) begin
      left_next = edge_limit;
    end else if (beat_valid) begin
      left_next = beat_over ? 12'd0 : left_after[11:0];
    end else begin
      left_next = edges_left;
    end
  end

  reg [43:0] take_index;

  always @(*) begin
    for (e = 0; e < 4; e = e + 1) begin
      take_index[11*e +: 11] = index_base[10:0] + {9'd0, edge_rank[2*e +: 2]};
    end
  end

  // Load the limit while no chunk is in lookup, so that a chunk keeps the
  // value of the cycle in which its first beat was accepted.
  always @(posedge clk) begin
    if (core_reset) begin
      limit_held <= 12'd0;
      index_base <= 12'd0;
      over_seen <= 1'b0;
    end else if (~lookup_busy) begin
      limit_held <= edge_limit;
      index_base <= 12'd0;
      over_seen <= 1'b0;
    end else if (beat_valid) begin
      index_base <= index_base + {9'd0, present_count};
      over_seen <= over_seen | beat_over;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      edges_left <= 12'd0;
      edge_room <= 4'd0;
    end else begin
      edges_left <= left_next;
      edge_room[0] <= |left_next;
      edge_room[1] <= |left_next[11:1];
      edge_room[2] <= (|left_next[11:2]) | (left_next[1] & left_next[0]);
      edge_room[3] <= |left_next[11:2];
    end
  end

  // Advance the window slot
  always @(posedge clk) begin
    if (core_reset) begin
      beat_slot <= SLOT_ZERO;
    end else if (beat_to_lookup) begin
      beat_slot <= beat_slot + SLOT_ONE;
    end
  end

  // Admission record for the reassembly window
  wire adm_next = beat_valid & (beat_to_lookup | beat_last);
  wire adm_clk;

  sru_clock_gate u_adm_gate (
    .clk_in      (clk),
    .enable      (adm_next),
    .test_enable (scan_en),
    .clk_out     (adm_clk)
  );

  always @(posedge adm_clk) begin
    adm_index <= take_index;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      adm_valid <= 1'b0;
      adm_slot <= SLOT_ZERO;
      adm_mask <= 4'd0;
      adm_last <= 1'b0;
    end else begin
      adm_valid <= adm_next;
      if (adm_next) begin
        adm_slot <= beat_slot;
        adm_mask <= edge_take;
        adm_last <= beat_last;
      end
    end
  end

  // Detect the end of the lookup phase
  wire lanes_busy = |lane_busy;
  wire done_next = lookup_busy & last_seen & ~beat_valid & ~lanes_busy;

  always @(posedge clk) begin
    if (core_reset) begin
      chunk_edges <= 12'd0;
      chunk_edge_over <= 1'b0;
    end else if (done_next) begin
      chunk_edges <= limit_held - edges_left;
      chunk_edge_over <= over_seen;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      lookup_busy <= 1'b0;
      last_seen <= 1'b0;
      lookup_done <= 1'b0;
      chunk_start <= 1'b0;
    end else begin
      lookup_done <= done_next;
      chunk_start <= first;
      if (first) begin
        lookup_busy <= 1'b1;
      end else if (done_next) begin
        lookup_busy <= 1'b0;
      end
      if (done_next) begin
        last_seen <= 1'b0;
      end else if (beat_valid & beat_last) begin
        last_seen <= 1'b1;
      end
    end
  end

  // Room in every lane, counting the beats in stages 0 and 1
  reg [2:0] all_room;

  always @(*) begin
    all_room = 3'b111;
    for (e = 0; e < 8; e = e + 1) begin
      all_room = all_room & lane_room[3*e +: 3];
    end
  end

  reg room_ok;

  always @(*) begin
    case ({beat_valid, s_edge_tready_q})
      2'b00:   room_ok = all_room[0];
      2'b11:   room_ok = all_room[2];
      default: room_ok = all_room[1];
    endcase
  end

  // Window slot of the next beat. The beat now at the port may take one
  // slot, so both candidates must be free.
  wire [SLOT_BITS-1:0] slot_here = beat_slot + {{(SLOT_BITS-1){1'b0}}, beat_to_lookup};
  wire [SLOT_BITS-1:0] slot_after = slot_here + SLOT_ONE;
  wire                 window_ok = win_free[slot_here] & (~s_edge_tready_q | win_free[slot_after]);

  // Ready for the next cycle. A new chunk waits until the previous lookup has
  // ended and chunk control has dropped lookup_open once since the last start.
  wire in_chunk_next = in_chunk ? ~(accept & s_edge_tlast) : (accept & ~s_edge_tlast);
  wire busy_next = (lookup_busy & ~done_next) | first;
  wire blocked_next = first | (start_blocked & lookup_open);
  wire ready_next = room_ok & window_ok & (in_chunk_next | (~busy_next & ~blocked_next & lookup_open));

  always @(posedge clk) begin
    if (core_reset) begin
      in_chunk <= 1'b0;
      start_blocked <= 1'b0;
      s_edge_tready_q <= 1'b0;
      perf_stall <= 1'b0;
    end else begin
      in_chunk <= in_chunk_next;
      start_blocked <= blocked_next;
      s_edge_tready_q <= ready_next;
      perf_stall <= lookup_busy & s_edge_tvalid & ~s_edge_tready_q;
    end
  end

endmodule
