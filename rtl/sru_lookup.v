// Lookup section: lanes, banks, allocator and node map

module sru_lookup #(
    parameter REPLAY_DEPTH = 8,
    parameter WINDOW_BEATS = 32
) (
    input          clk,
    input          core_reset,
    input          scan_en,

    input          s_edge_tvalid,
    output         s_edge_tready_q,
    input  [255:0] s_edge_tdata,
    input  [31:0]  s_edge_tkeep,
    input          s_edge_tlast,

    output         m_node_tvalid,
    input          m_node_tready,
    output [255:0] m_node_tdata,
    output [31:0]  m_node_tkeep,
    output         m_node_tlast,

    input          lookup_open,
    input  [11:0]  cfg_edge_limit,
    input  [11:0]  cfg_node_limit,
    output         chunk_start,
    output         lookup_done,
    output         lookup_busy,
    output [11:0]  chunk_edges,
    output         chunk_edge_over,
    output [11:0]  chunk_nodes,
    output         chunk_node_over,
    output         node_map_idle,
    input          sweep_start,
    output         sweep_done,

    input  [WINDOW_BEATS-1:0] win_free,
    output         adm_valid,
    output [$clog2(WINDOW_BEATS)-1:0] adm_slot,
    output [3:0]   adm_mask,
    output [43:0]  adm_index,
    output         adm_last,
    output [7:0]   res_valid,
    output [8*$clog2(WINDOW_BEATS)-1:0] res_slot,
    output [87:0]  res_lid,
    output [7:0]   res_over,

    output         perf_stall,
    output [3:0]   perf_ids,
    output [3:0]   perf_bank_busy,
    output [3:0]   perf_arb_loss,
    output [3:0]   perf_collision,
    output [3:0]   perf_credit_loss,

    input          bist_sel,
    input          bist_valid,
    input          bist_write,
    input  [10:0]  bist_addr,
    input          bist_data,
    input          bist_clear,
    output [7:0]   bist_fail
);

// Lane to bank network
wire [7:0]   req_valid;
wire [23:0]  req_bank;
wire [63:0]  req_row;
wire [255:0] req_key;
wire [31:0]  req_entry;
wire [7:0]   gnt_valid;
wire [23:0]  gnt_lane;
wire [7:0]   rsp_valid;
wire [23:0]  rsp_lane;
wire [31:0]  rsp_entry;
wire [15:0]  rsp_kind;
wire [87:0]  rsp_lid;

sru_lanes #(
    .REPLAY_DEPTH(REPLAY_DEPTH),
    .WINDOW_BEATS(WINDOW_BEATS)
) u_lanes (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .s_edge_tvalid(s_edge_tvalid),
    .s_edge_tready_q(s_edge_tready_q),
    .s_edge_tdata(s_edge_tdata),
    .s_edge_tkeep(s_edge_tkeep),
    .s_edge_tlast(s_edge_tlast),
    .lookup_open(lookup_open),
    .cfg_edge_limit(cfg_edge_limit),
    .chunk_start(chunk_start),
    .lookup_done(lookup_done),
    .chunk_edges(chunk_edges),
    .chunk_edge_over(chunk_edge_over),
    .win_free(win_free),
    .adm_valid(adm_valid),
    .adm_slot(adm_slot),
    .adm_mask(adm_mask),
    .adm_index(adm_index),
    .adm_last(adm_last),
    .req_valid(req_valid),
    .req_bank(req_bank),
    .req_row(req_row),
    .req_key(req_key),
    .req_entry(req_entry),
    .gnt_valid(gnt_valid),
    .gnt_lane(gnt_lane),
    .rsp_valid(rsp_valid),
    .rsp_lane(rsp_lane),
    .rsp_entry(rsp_entry),
    .rsp_kind(rsp_kind),
    .rsp_lid(rsp_lid),
    .res_valid(res_valid),
    .res_slot(res_slot),
    .res_lid(res_lid),
    .res_over(res_over),
    .lookup_busy(lookup_busy),
    .perf_stall(perf_stall),
    .perf_ids(perf_ids)
);

sru_banks u_banks (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_bank(req_bank),
    .req_row(req_row),
    .req_key(req_key),
    .req_entry(req_entry),
    .gnt_valid(gnt_valid),
    .gnt_lane(gnt_lane),
    .rsp_valid(rsp_valid),
    .rsp_lane(rsp_lane),
    .rsp_entry(rsp_entry),
    .rsp_kind(rsp_kind),
    .rsp_lid(rsp_lid),
    .cfg_node_limit(cfg_node_limit),
    .chunk_start(chunk_start),
    .lookup_done(lookup_done),
    .chunk_edges(chunk_edges),
    .chunk_edge_over(chunk_edge_over),
    .chunk_nodes(chunk_nodes),
    .chunk_node_over(chunk_node_over),
    .sweep_start(sweep_start),
    .sweep_done(sweep_done),
    .m_node_tvalid(m_node_tvalid),
    .m_node_tready(m_node_tready),
    .m_node_tdata(m_node_tdata),
    .m_node_tkeep(m_node_tkeep),
    .m_node_tlast(m_node_tlast),
    .node_map_idle(node_map_idle),
    .perf_bank_busy(perf_bank_busy),
    .perf_arb_loss(perf_arb_loss),
    .perf_collision(perf_collision),
    .perf_credit_loss(perf_credit_loss),
    .bist_sel(bist_sel),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
);

endmodule
