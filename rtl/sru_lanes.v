// Edge input and lookup lanes

module sru_lanes #(
  parameter REPLAY_DEPTH = 8,
  parameter WINDOW_BEATS = 32
) (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  input  wire         s_edge_tvalid,
  output wire         s_edge_tready_q,
  input  wire [255:0] s_edge_tdata,
  input  wire [31:0]  s_edge_tkeep,
  input  wire         s_edge_tlast,

  input  wire         lookup_open,
  input  wire [11:0]  cfg_edge_limit,
  output wire         chunk_start,
  output wire         lookup_done,
  output wire [11:0]  chunk_edges,
  output wire         chunk_edge_over,

  input  wire [WINDOW_BEATS-1:0] win_free,
  output wire         adm_valid,
  output wire [$clog2(WINDOW_BEATS)-1:0] adm_slot,
  output wire [3:0]   adm_mask,
  output wire [43:0]  adm_index,
  output wire         adm_last,

  output wire [7:0]   req_valid,
  output wire [23:0]  req_bank,
  output wire [63:0]  req_row,
  output wire [255:0] req_key,
  output wire [31:0]  req_entry,

  input  wire [7:0]   gnt_valid,
  input  wire [23:0]  gnt_lane,

  input  wire [7:0]   rsp_valid,
  input  wire [23:0]  rsp_lane,
  input  wire [31:0]  rsp_entry,
  input  wire [15:0]  rsp_kind,
  input  wire [87:0]  rsp_lid,

  output wire [7:0]   res_valid,
  output wire [8*$clog2(WINDOW_BEATS)-1:0] res_slot,
  output wire [87:0]  res_lid,
  output wire [7:0]   res_over,

  output wire         lookup_busy,
  output wire         perf_stall,
  output reg  [3:0]   perf_ids
);

  localparam SLOT_BITS = $clog2(WINDOW_BEATS);

  // Only the first bit of each edge's keep byte marks the edge
  wire [3:0] edge_present = {s_edge_tkeep[24], s_edge_tkeep[16], s_edge_tkeep[8], s_edge_tkeep[0]};

  wire        beat_valid;
  wire [3:0]  edge_go;
  wire [SLOT_BITS-1:0] beat_slot;
  wire [23:0] lane_room;
  wire [7:0]  lane_busy;

  sru_edge_input #(
    .WINDOW_BEATS (WINDOW_BEATS)
  ) u_edge_input (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .s_edge_tvalid   (s_edge_tvalid),
    .s_edge_tready_q (s_edge_tready_q),
    .s_edge_present  (edge_present),
    .s_edge_tlast    (s_edge_tlast),
    .lookup_open     (lookup_open),
    .cfg_edge_limit  (cfg_edge_limit),
    .chunk_start     (chunk_start),
    .lookup_done     (lookup_done),
    .chunk_edges     (chunk_edges),
    .chunk_edge_over (chunk_edge_over),
    .lookup_busy     (lookup_busy),
    .perf_stall      (perf_stall),
    .win_free        (win_free),
    .adm_valid       (adm_valid),
    .adm_slot        (adm_slot),
    .adm_mask        (adm_mask),
    .adm_index       (adm_index),
    .adm_last        (adm_last),
    .lane_room       (lane_room),
    .lane_busy       (lane_busy),
    .beat_valid      (beat_valid),
    .edge_go         (edge_go),
    .beat_slot       (beat_slot)
  );

  // Lane 2e takes the source of edge e, lane 2e+1 its destination
  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : lane
      sru_lane #(
        .LANE         (k),
        .REPLAY_DEPTH (REPLAY_DEPTH),
        .WINDOW_BEATS (WINDOW_BEATS)
      ) u_lane (
        .clk          (clk),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .in_capture   (s_edge_tready_q),
        .in_key       (s_edge_tdata[32*k +: 32]),
        .in_valid     (beat_valid),
        .in_go        (edge_go[k/2]),
        .in_beat_slot (beat_slot),
        .room         (lane_room[3*k +: 3]),
        .busy         (lane_busy[k]),
        .req_valid    (req_valid[k]),
        .req_bank     (req_bank[3*k +: 3]),
        .req_row      (req_row[8*k +: 8]),
        .req_key      (req_key[32*k +: 32]),
        .req_entry    (req_entry[4*k +: 4]),
        .gnt_valid    (gnt_valid),
        .gnt_lane     (gnt_lane),
        .rsp_valid    (rsp_valid),
        .rsp_lane     (rsp_lane),
        .rsp_entry    (rsp_entry),
        .rsp_kind     (rsp_kind),
        .rsp_lid      (rsp_lid),
        .res_valid    (res_valid[k]),
        .res_slot     (res_slot[SLOT_BITS*k +: SLOT_BITS]),
        .res_lid      (res_lid[11*k +: 11]),
        .res_over     (res_over[k])
      );
    end
  endgenerate

  // Count the IDs resolved in each cycle
  reg [3:0] resolved;
  integer   n;

  always @(*) begin
    resolved = 4'd0;
    for (n = 0; n < 8; n = n + 1) begin
      resolved = resolved + {3'd0, res_valid[n]};
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      perf_ids <= 4'd0;
    end else begin
      perf_ids <= resolved;
    end
  end

endmodule
