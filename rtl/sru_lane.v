// Lookup lane with replay queue

module sru_lane #(
  parameter LANE         = 0,
  parameter REPLAY_DEPTH = 8,
  parameter WINDOW_BEATS = 32
) (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,

  // beat input
  input  wire        in_capture,
  input  wire [31:0] in_key,
  input  wire        in_valid,
  input  wire        in_go,
  input  wire [$clog2(WINDOW_BEATS)-1:0] in_beat_slot,
  output reg  [2:0]  room,
  output reg         busy,

  // request to the banks
  output reg         req_valid,
  output reg  [2:0]  req_bank,
  output reg  [7:0]  req_row,
  output reg  [31:0] req_key,
  output reg  [3:0]  req_entry,

  // grant and response from the banks
  input  wire [7:0]  gnt_valid,
  input  wire [23:0] gnt_lane,
  input  wire [7:0]  rsp_valid,
  input  wire [23:0] rsp_lane,
  input  wire [31:0] rsp_entry,
  input  wire [15:0] rsp_kind,
  input  wire [87:0] rsp_lid,

  // result to the back end
  output reg         res_valid,
  output reg  [$clog2(WINDOW_BEATS)-1:0] res_slot,
  output reg  [10:0] res_lid,
  output reg         res_over
);

  localparam DEPTH = REPLAY_DEPTH;
  localparam SLOT_BITS = $clog2(WINDOW_BEATS);

  localparam [1:0] KIND_COLLISION = 2'd2;
  localparam [1:0] KIND_OVER      = 2'd3;

  localparam [2:0] LANE_ID = LANE;

  integer x;
  integer y;

  // Stage 0: port word captured at the lane
  wire       capture_clk;
  reg [31:0] stage0_key;

  sru_clock_gate u_capture_gate (
    .clk_in      (clk),
    .enable      (in_capture),
    .test_enable (scan_en),
    .clk_out     (capture_clk)
  );

  always @(posedge capture_clk) begin
    stage0_key <= in_key;
  end

  // Stage 1: hash
  wire [10:0] home;
  wire [10:0] step;

  sru_hash u_hash (
    .key  (stage0_key),
    .home (home),
    .step (step)
  );

  // Entry state
  reg  [DEPTH-1:0]       entry_valid;
  reg  [DEPTH-1:0]       entry_ready;
  wire [32*DEPTH-1:0]    entry_key;
  wire [SLOT_BITS*DEPTH-1:0] entry_beat_slot;
  wire [10*DEPTH-1:0]    entry_step;
  wire [11*DEPTH-1:0]    entry_slot;
  wire [DEPTH*DEPTH-1:0] older;

  // The lowest free entry is picked one cycle ahead, from the next state
  reg [DEPTH-1:0] free_pick;

  // The data of a free entry is written for every beat, so that the
  // clock gate enable does not wait for the edge limit decision.
  wire [DEPTH-1:0] entry_load = free_pick & {DEPTH{in_valid}};
  wire [DEPTH-1:0] entry_alloc = free_pick & {DEPTH{in_go}};

  // Stage 7: decode the registered response
  reg        rsp_hold_valid;
  reg [3:0]  rsp_hold_entry;
  reg [1:0]  rsp_hold_kind;
  reg [10:0] rsp_hold_lid;

  reg [DEPTH-1:0] rsp_pick;

  always @(*) begin
    for (x = 0; x < DEPTH; x = x + 1) begin
      rsp_pick[x] = rsp_hold_valid & (rsp_hold_entry == x[3:0]);
    end
  end

  wire             rsp_collision = rsp_hold_kind == KIND_COLLISION;
  wire [DEPTH-1:0] entry_bump = rsp_pick & {DEPTH{rsp_collision}};
  wire [DEPTH-1:0] entry_done = rsp_pick & {DEPTH{~rsp_collision}};

  reg [SLOT_BITS-1:0] done_beat_slot;

  always @(*) begin
    done_beat_slot = {SLOT_BITS{1'b0}};
    for (x = 0; x < DEPTH; x = x + 1) begin
      done_beat_slot = done_beat_slot | (entry_beat_slot[SLOT_BITS*x +: SLOT_BITS] & {SLOT_BITS{rsp_pick[x]}});
    end
  end

  reg [10:0] next_slot;

  // Entry storage, gated by its write enables
  genvar i;
  genvar j;

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : entry
      wire       load_clk;
      wire       slot_clk;
      reg [31:0] key;
      reg [SLOT_BITS-1:0] beat_slot;
      reg [9:0]  step_high;
      reg [10:0] slot;

      sru_clock_gate u_load_gate (
        .clk_in      (clk),
        .enable      (entry_load[i]),
        .test_enable (scan_en),
        .clk_out     (load_clk)
      );

      sru_clock_gate u_slot_gate (
        .clk_in      (clk),
        .enable      (entry_load[i] | entry_bump[i]),
        .test_enable (scan_en),
        .clk_out     (slot_clk)
      );

      always @(posedge load_clk) begin
        key <= stage0_key;
        beat_slot <= in_beat_slot;
        step_high <= step[10:1];
      end

      always @(posedge slot_clk) begin
        slot <= free_pick[i] ? home : next_slot;
      end

      assign entry_key[32*i +: 32] = key;
      assign entry_beat_slot[SLOT_BITS*i +: SLOT_BITS] = beat_slot;
      assign entry_step[10*i +: 10] = step_high;
      assign entry_slot[11*i +: 11] = slot;
    end
  endgenerate

  // Age matrix, one flop per pair: older[a*DEPTH+b] is set when a is older than b
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : age_row
      assign older[i*DEPTH+i] = 1'b0;
      for (j = i + 1; j < DEPTH; j = j + 1) begin : age_pair
        reg first_older;

        always @(posedge clk) begin
          if (core_reset) begin
            first_older <= 1'b0;
          end else if (entry_alloc[i]) begin
            first_older <= 1'b0;
          end else if (entry_alloc[j]) begin
            first_older <= 1'b1;
          end
        end

        assign older[i*DEPTH+j] = first_older;
        assign older[j*DEPTH+i] = ~first_older;
      end
    end
  endgenerate

  // Stage 2: issue the oldest ready entry
  reg [DEPTH-1:0] issue_pick;
  reg             issue_blocked;

  always @(*) begin
    for (x = 0; x < DEPTH; x = x + 1) begin
      issue_blocked = 1'b0;
      for (y = 0; y < DEPTH; y = y + 1) begin
        issue_blocked = issue_blocked | (entry_ready[y] & older[y*DEPTH+x]);
      end
      issue_pick[x] = entry_ready[x] & ~issue_blocked;
    end
  end

  reg [31:0] issue_key;
  reg [10:0] issue_slot;
  reg [3:0]  issue_entry;

  always @(*) begin
    issue_key = 32'd0;
    issue_slot = 11'd0;
    issue_entry = 4'd0;
    for (x = 0; x < DEPTH; x = x + 1) begin
      issue_key = issue_key | (entry_key[32*x +: 32] & {32{issue_pick[x]}});
      issue_slot = issue_slot | (entry_slot[11*x +: 11] & {11{issue_pick[x]}});
      if (issue_pick[x]) begin
        issue_entry = issue_entry | x[3:0];
      end
    end
  end

  wire issue = |entry_ready;

  // Request register, driving the request network
  wire request_clk;

  sru_clock_gate u_request_gate (
    .clk_in      (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .clk_out     (request_clk)
  );

  always @(posedge request_clk) begin
    req_key <= issue_key;
    req_row <= issue_slot[10:3];
  end

  always @(posedge clk) begin
    if (core_reset) begin
      req_valid <= 1'b0;
      req_bank <= 3'd0;
      req_entry <= 4'd0;
    end else begin
      req_valid <= issue;
      if (issue) begin
        req_bank <= issue_slot[2:0];
        req_entry <= issue_entry;
      end
    end
  end

  // Track the request through arbitration
  reg [DEPTH-1:0] request_pick;
  reg [DEPTH-1:0] grant_pick;
  reg [7:0]       grant_bank;

  always @(posedge clk) begin
    if (core_reset) begin
      request_pick <= {DEPTH{1'b0}};
      grant_pick <= {DEPTH{1'b0}};
      grant_bank <= 8'd0;
    end else begin
      request_pick <= issue_pick;
      grant_pick <= request_pick;
      grant_bank <= req_valid ? (8'd1 << req_bank) : 8'd0;
    end
  end

  // Stage 4: check the grant of the bank that was asked
  reg [7:0] grant_seen;

  always @(*) begin
    for (x = 0; x < 8; x = x + 1) begin
      grant_seen[x] = grant_bank[x] & gnt_valid[x] & (gnt_lane[3*x +: 3] == LANE_ID);
    end
  end

  wire             granted = |grant_seen;
  wire [DEPTH-1:0] entry_lost = grant_pick & {DEPTH{~granted}};

  // Form the next probe slot of the granted entry while its response is on
  // the way, so that a collision only writes it back.
  reg [DEPTH-1:0] wait_pick;
  reg [DEPTH-1:0] answer_pick;

  always @(posedge clk) begin
    if (core_reset) begin
      wait_pick <= {DEPTH{1'b0}};
      answer_pick <= {DEPTH{1'b0}};
    end else begin
      wait_pick <= grant_pick & {DEPTH{granted}};
      answer_pick <= wait_pick;
    end
  end

  reg [10:0] answer_slot;
  reg [9:0]  answer_step;

  always @(*) begin
    answer_slot = 11'd0;
    answer_step = 10'd0;
    for (x = 0; x < DEPTH; x = x + 1) begin
      answer_slot = answer_slot | (entry_slot[11*x +: 11] & {11{answer_pick[x]}});
      answer_step = answer_step | (entry_step[10*x +: 10] & {10{answer_pick[x]}});
    end
  end

  always @(posedge clk) begin
    next_slot <= answer_slot + {answer_step, 1'b1};
  end

  // Stage 6: take the response addressed to this lane
  reg [7:0]  rsp_hit;
  reg [3:0]  rsp_sel_entry;
  reg [1:0]  rsp_sel_kind;
  reg [10:0] rsp_sel_lid;

  always @(*) begin
    rsp_sel_entry = 4'd0;
    rsp_sel_kind = 2'd0;
    rsp_sel_lid = 11'd0;
    for (x = 0; x < 8; x = x + 1) begin
      rsp_hit[x] = rsp_valid[x] & (rsp_lane[3*x +: 3] == LANE_ID);
      rsp_sel_entry = rsp_sel_entry | (rsp_entry[4*x +: 4] & {4{rsp_hit[x]}});
      rsp_sel_kind = rsp_sel_kind | (rsp_kind[2*x +: 2] & {2{rsp_hit[x]}});
      rsp_sel_lid = rsp_sel_lid | (rsp_lid[11*x +: 11] & {11{rsp_hit[x]}});
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      rsp_hold_valid <= 1'b0;
    end else begin
      rsp_hold_valid <= |rsp_hit;
    end
  end

  always @(posedge clk) begin
    rsp_hold_entry <= rsp_sel_entry;
    rsp_hold_kind <= rsp_sel_kind;
    rsp_hold_lid <= rsp_sel_lid;
  end

  // Update the entry state
  wire [DEPTH-1:0] valid_next = (entry_valid & ~entry_done) | entry_alloc;
  wire [DEPTH-1:0] ready_next = (entry_ready & ~issue_pick) | entry_alloc | entry_lost | entry_bump;

  always @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= {DEPTH{1'b0}};
      entry_ready <= {DEPTH{1'b0}};
    end else begin
      entry_valid <= valid_next;
      entry_ready <= ready_next;
    end
  end

  reg [DEPTH-1:0] free_pick_next;
  reg             free_below;

  always @(*) begin
    free_below = 1'b0;
    for (x = 0; x < DEPTH; x = x + 1) begin
      free_pick_next[x] = ~valid_next[x] & ~free_below;
      free_below = free_below | ~valid_next[x];
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      free_pick <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else begin
      free_pick <= free_pick_next;
    end
  end

  // Result register
  wire result = rsp_hold_valid & ~rsp_collision;
  wire result_clk;

  sru_clock_gate u_result_gate (
    .clk_in      (clk),
    .enable      (result),
    .test_enable (scan_en),
    .clk_out     (result_clk)
  );

  always @(posedge result_clk) begin
    res_lid <= rsp_hold_lid;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      res_valid <= 1'b0;
      res_slot <= {SLOT_BITS{1'b0}};
      res_over <= 1'b0;
    end else begin
      res_valid <= result;
      if (result) begin
        res_slot <= done_beat_slot;
        res_over <= rsp_hold_kind == KIND_OVER;
      end
    end
  end

  // Room and activity for the edge input. A beat in stage 1 is counted as an
  // allocation even when its edge is past the limit, which errs on the safe side.
  wire [DEPTH-1:0] taken_next = (entry_valid & ~entry_done) | entry_load;
  reg  [4:0]       free_count;

  always @(*) begin
    free_count = 5'd0;
    for (x = 0; x < DEPTH; x = x + 1) begin
      free_count = free_count + {4'd0, ~taken_next[x]};
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      room <= 3'd0;
      busy <= 1'b0;
    end else begin
      room[0] <= free_count >= 5'd1;
      room[1] <= free_count >= 5'd2;
      room[2] <= free_count >= 5'd3;
      busy <= (|taken_next) | result;
    end
  end

endmodule
