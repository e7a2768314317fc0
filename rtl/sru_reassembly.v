// Reassembly window and staging writer

module sru_reassembly #(
  parameter WINDOW_BEATS = 32
) (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  input  wire         adm_valid,
  input  wire [$clog2(WINDOW_BEATS)-1:0] adm_slot,
  input  wire [3:0]   adm_mask,
  input  wire [43:0]  adm_index,
  output wire [WINDOW_BEATS-1:0] win_free,

  input  wire [7:0]   res_valid,
  input  wire [8*$clog2(WINDOW_BEATS)-1:0] res_slot,
  input  wire [87:0]  res_lid,
  input  wire [7:0]   res_over,

  output reg          stage_write,
  output reg  [10:0]  stage_addr,
  output reg  [22:0]  stage_data,
  output reg          count_valid,
  output reg  [10:0]  count_lid,
  output wire         idle
);

  localparam SLOTS = WINDOW_BEATS;
  localparam SLOT_BITS = $clog2(WINDOW_BEATS);

  localparam [SLOTS-1:0] SLOT_FIRST = 1;
  localparam [SLOTS-1:0] SLOT_ALL = {SLOTS{1'b1}};

  integer s;
  integer e;
  genvar  gs;
  genvar  gk;

  // Register admissions at the window
  reg         adm_valid_q;
  reg  [SLOT_BITS-1:0] adm_slot_q;
  reg  [3:0]  adm_mask_q;
  reg  [43:0] adm_index_q;
  wire        adm_clk;

  sru_clock_gate u_adm_gate (
    .clk_in      (clk),
    .enable      (adm_valid),
    .test_enable (scan_en),
    .clk_out     (adm_clk)
  );

  always @(posedge clk) begin
    if (core_reset)
      adm_valid_q <= 1'b0;
    else
      adm_valid_q <= adm_valid & (|adm_mask);
  end

  always @(posedge adm_clk) begin
    adm_slot_q  <= adm_slot;
    adm_mask_q  <= adm_mask;
    adm_index_q <= adm_index;
  end

  // Register lane results at the window
  reg  [7:0]  res_valid_q;
  reg  [8*SLOT_BITS-1:0] res_slot_q;
  reg  [87:0] res_lid_q;
  reg  [7:0]  res_over_q;
  wire        res_clk;

  sru_clock_gate u_res_gate (
    .clk_in      (clk),
    .enable      (|res_valid),
    .test_enable (scan_en),
    .clk_out     (res_clk)
  );

  always @(posedge clk) begin
    if (core_reset)
      res_valid_q <= 8'd0;
    else
      res_valid_q <= res_valid;
  end

  always @(posedge res_clk) begin
    res_slot_q <= res_slot;
    res_lid_q  <= res_lid;
    res_over_q <= res_over;
  end

  // Decode admission and result writes per slot
  wire [SLOTS-1:0]   slot_admit;
  wire [8*SLOTS-1:0] entry_write;

  generate
    for (gs = 0; gs < SLOTS; gs = gs + 1) begin : decode
      assign slot_admit[gs] = adm_valid_q & (adm_slot_q == gs);
      for (gk = 0; gk < 8; gk = gk + 1) begin : lane
        assign entry_write[8*gs+gk] = res_valid_q[gk] & (res_slot_q[SLOT_BITS*gk +: SLOT_BITS] == gs);
      end
    end
  endgenerate

  // Hold one result per slot and lane
  wire [96*SLOTS-1:0] entry;
  reg  [8*SLOTS-1:0]  entry_got;

  generate
    for (gs = 0; gs < 8*SLOTS; gs = gs + 1) begin : store
      wire       entry_clk;
      reg [11:0] entry_value;

      sru_clock_gate u_entry_gate (
        .clk_in      (clk),
        .enable      (entry_write[gs]),
        .test_enable (scan_en),
        .clk_out     (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_value <= {res_over_q[gs%8], res_lid_q[11*(gs%8) +: 11]};
      end

      assign entry[12*gs +: 12] = entry_value;
    end
  endgenerate

  // Hold the admission of each slot
  wire [4*SLOTS-1:0]  slot_mask;
  wire [44*SLOTS-1:0] slot_index;

  generate
    for (gs = 0; gs < SLOTS; gs = gs + 1) begin : slot_store
      wire       slot_clk;
      reg [3:0]  mask_value;
      reg [43:0] index_value;

      sru_clock_gate u_slot_gate (
        .clk_in      (clk),
        .enable      (slot_admit[gs]),
        .test_enable (scan_en),
        .clk_out     (slot_clk)
      );

      always @(posedge slot_clk) begin
        mask_value  <= adm_mask_q;
        index_value <= adm_index_q;
      end

      assign slot_mask[4*gs +: 4]    = mask_value;
      assign slot_index[44*gs +: 44] = index_value;
    end
  endgenerate

  // Find edges with both results in, leaving out the one picked last cycle
  reg         pick_valid_q;
  reg  [SLOT_BITS-1:0] pick_slot_q;
  reg  [1:0]           pick_edge_q;
  reg  [4*SLOTS-1:0]   pick_onehot_q;
  reg  [SLOTS-1:0]     slot_busy;
  reg  [4*SLOTS-1:0]   edge_done;
  reg  [4*SLOTS-1:0]   edge_ready;
  reg  [SLOTS-1:0]     slot_ready;
  reg  [4*SLOTS-1:0]   edge_first;

  always @(*) begin
    for (s = 0; s < SLOTS; s = s + 1) begin
      for (e = 0; e < 4; e = e + 1) begin
        edge_ready[4*s+e] = slot_busy[s] & slot_mask[4*s+e] & ~edge_done[4*s+e]
                          & entry_got[8*s+2*e] & entry_got[8*s+2*e+1] & ~pick_onehot_q[4*s+e];
      end
      slot_ready[s]     = |edge_ready[4*s +: 4];
      edge_first[4*s]   = edge_ready[4*s];
      edge_first[4*s+1] = edge_ready[4*s+1] & ~edge_ready[4*s];
      edge_first[4*s+2] = edge_ready[4*s+2] & ~(|edge_ready[4*s +: 2]);
      edge_first[4*s+3] = edge_ready[4*s+3] & ~(|edge_ready[4*s +: 3]);
    end
  end

  // Grant one slot round robin, staying on the last one while it has edges
  reg  [SLOTS-1:0]     pick_from;
  reg  [SLOTS-1:0]     ready_upper;
  reg  [SLOTS-1:0]     grant;
  reg  [SLOTS-1:0]     grant_from;
  reg  [4*SLOTS-1:0]   pick_onehot;
  reg  [SLOT_BITS-1:0] pick_slot;
  reg  [1:0]           pick_edge;
  wire                 pick_valid  = |slot_ready;
  wire                 found_upper = |ready_upper;

  always @(*) begin
    ready_upper = slot_ready & pick_from;
    for (s = 0; s < SLOTS; s = s + 1) begin
      if (found_upper)
        grant[s] = ready_upper[s] & ~(|(ready_upper & ((SLOT_FIRST << s) - SLOT_FIRST)));
      else
        grant[s] = slot_ready[s] & ~(|(slot_ready & ((SLOT_FIRST << s) - SLOT_FIRST)));
    end
    pick_slot = {SLOT_BITS{1'b0}};
    pick_edge = 2'd0;
    for (s = 0; s < SLOTS; s = s + 1) begin
      grant_from[s] = |(grant & ~((SLOT_ALL << 1) << s));
      for (e = 0; e < 4; e = e + 1)
        pick_onehot[4*s+e] = grant[s] & edge_first[4*s+e];
      pick_slot = pick_slot | ({SLOT_BITS{grant[s]}} & s[SLOT_BITS-1:0]);
      pick_edge = pick_edge | {|(pick_onehot[4*s+3 -: 2]), pick_onehot[4*s+3] | pick_onehot[4*s+1]};
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      pick_valid_q  <= 1'b0;
      pick_onehot_q <= {4*SLOTS{1'b0}};
      pick_slot_q   <= {SLOT_BITS{1'b0}};
      pick_edge_q   <= 2'd0;
      pick_from     <= SLOT_ALL;
    end else begin
      pick_valid_q  <= pick_valid;
      pick_onehot_q <= pick_onehot;
      if (pick_valid) begin
        pick_slot_q <= pick_slot;
        pick_edge_q <= pick_edge;
        pick_from   <= grant_from;
      end
    end
  end

  // Track results, finished edges and busy slots
  always @(posedge clk) begin
    if (core_reset) begin
      entry_got <= {8*SLOTS{1'b0}};
      edge_done <= {4*SLOTS{1'b0}};
      slot_busy <= {SLOTS{1'b0}};
    end else begin
      for (s = 0; s < SLOTS; s = s + 1) begin
        if (slot_admit[s]) begin
          entry_got[8*s+7 -: 8] <= 8'd0;
          edge_done[4*s+3 -: 4] <= 4'd0;
          slot_busy[s]          <= 1'b1;
        end else begin
          for (e = 0; e < 8; e = e + 1) begin
            if (entry_write[8*s+e])
              entry_got[8*s+e] <= 1'b1;
          end
          edge_done[4*s+3 -: 4] <= edge_done[4*s+3 -: 4] | pick_onehot_q[4*s+3 -: 4];
          slot_busy[s] <= slot_busy[s] & ~(&(edge_done[4*s+3 -: 4] | ~slot_mask[4*s +: 4]));
        end
      end
    end
  end

  assign win_free = ~slot_busy;

  // Read the picked edge out of the window
  wire [SLOT_BITS+2:0] pick_entry = {pick_slot_q, pick_edge_q, 1'b0};
  wire [11:0]          pick_source = entry[12*pick_entry +: 12];
  wire [11:0]          pick_dest   = entry[12*pick_entry + 12 +: 12];
  wire [43:0]          pick_index  = slot_index[44*pick_slot_q +: 44];
  wire                 pick_kept   = ~pick_source[11] & ~pick_dest[11];

  // Write staging and count the destination degree
  always @(posedge clk) begin
    if (core_reset) begin
      stage_write <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      stage_write <= pick_valid_q;
      count_valid <= pick_valid_q & pick_kept;
    end
  end

  always @(posedge clk) begin
    if (pick_valid_q) begin
      stage_addr <= pick_index[11*pick_edge_q +: 11];
      stage_data <= {pick_kept, pick_dest[10:0], pick_source[10:0]};
      count_lid  <= pick_dest[10:0];
    end
  end

  assign idle = ~adm_valid_q & ~(|res_valid_q) & ~(|slot_busy) & ~pick_valid_q & ~stage_write;

endmodule
