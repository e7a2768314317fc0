// Bacolod-SRU subgraph reindex unit

module sru #(
    parameter REPLAY_DEPTH = 8
) (
    input          clk,
    input          rst_n,

    input          s_edge_tvalid,
    output         s_edge_tready,
    input  [255:0] s_edge_tdata,
    input  [31:0]  s_edge_tkeep,
    input          s_edge_tlast,

    output         m_node_tvalid,
    input          m_node_tready,
    output [255:0] m_node_tdata,
    output [31:0]  m_node_tkeep,
    output         m_node_tlast,

    output         m_csr_tvalid,
    input          m_csr_tready,
    output [127:0] m_csr_tdata,
    output [15:0]  m_csr_tkeep,
    output [1:0]   m_csr_tuser,
    output         m_csr_tlast,

    input          pclk,
    input          preset_n,
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,

    input          tck,
    input          trst_n,
    input          tms,
    input          tdi,
    output         tdo,

    input          scan_en,
    input          scan_mode,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

// Reset synchronizers
wire core_reset;
wire apb_reset;

sru_reset_sync u_reset_core (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out(core_reset)
);

sru_reset_sync u_reset_apb (
    .clk(pclk),
    .rst_in_n(preset_n),
    .scan_mode(scan_mode),
    .rst_out(apb_reset)
);

// APB registers
wire        reg_enable;
wire [11:0] reg_node_limit;
wire [11:0] reg_edge_limit;
wire        config_write;
wire        perf_clear;
wire        perf_write;
wire        perf_freeze;
wire        perf_frozen;
wire [4:0]  status_flags;
wire [1:0]  error_set;
wire [15:0] chunk_count;
wire [31:0] last_chunk;
wire [31:0] count_cycles;
wire [31:0] count_ids;
wire [31:0] count_bank_busy;
wire [31:0] count_replay_arb;
wire [31:0] count_replay_coll;
wire [31:0] count_replay_credit;
wire [31:0] count_stall;

sru_apb u_apb (
    .pclk(pclk),
    .preset_n(preset_n),
    .apb_reset(apb_reset),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .reg_enable(reg_enable),
    .reg_node_limit(reg_node_limit),
    .reg_edge_limit(reg_edge_limit),
    .config_write(config_write),
    .perf_clear(perf_clear),
    .perf_write(perf_write),
    .perf_freeze(perf_freeze),
    .status_flags(status_flags),
    .perf_frozen(perf_frozen),
    .error_set(error_set),
    .chunk_count(chunk_count),
    .last_chunk(last_chunk),
    .count_cycles(count_cycles),
    .count_ids(count_ids),
    .count_bank_busy(count_bank_busy),
    .count_replay_arb(count_replay_arb),
    .count_replay_coll(count_replay_coll),
    .count_replay_credit(count_replay_credit),
    .count_stall(count_stall)
);

// Configuration and status crossing
wire        cfg_valid;
wire        cfg_enable;
wire [11:0] cfg_node_limit;
wire [11:0] cfg_edge_limit;
wire        clean;
wire        lookup_busy;
wire        backend_busy;
wire        bist_busy;
wire        chunk_done;
wire [31:0] chunk_status;
wire        err_node_over;
wire        err_edge_over;
wire        perf_stall;
wire [3:0]  perf_ids;
wire [3:0]  perf_bank_busy;
wire [3:0]  perf_arb_loss;
wire [3:0]  perf_collision;
wire [3:0]  perf_credit_loss;

sru_config_link u_config_link (
    .pclk(pclk),
    .apb_reset(apb_reset),
    .reg_enable(reg_enable),
    .reg_node_limit(reg_node_limit),
    .reg_edge_limit(reg_edge_limit),
    .config_write(config_write),
    .perf_clear(perf_clear),
    .perf_write(perf_write),
    .perf_freeze(perf_freeze),
    .status_flags(status_flags),
    .perf_frozen(perf_frozen),
    .error_set(error_set),
    .chunk_count(chunk_count),
    .last_chunk(last_chunk),
    .count_cycles(count_cycles),
    .count_ids(count_ids),
    .count_bank_busy(count_bank_busy),
    .count_replay_arb(count_replay_arb),
    .count_replay_coll(count_replay_coll),
    .count_replay_credit(count_replay_credit),
    .count_stall(count_stall),
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_node_limit(cfg_node_limit),
    .cfg_edge_limit(cfg_edge_limit),
    .clean(clean),
    .lookup_busy(lookup_busy),
    .backend_busy(backend_busy),
    .bist_busy(bist_busy),
    .chunk_done(chunk_done),
    .chunk_status(chunk_status),
    .err_node_over(err_node_over),
    .err_edge_over(err_edge_over),
    .perf_lookup(lookup_busy),
    .perf_ids(perf_ids),
    .perf_bank_busy(perf_bank_busy),
    .perf_arb_loss(perf_arb_loss),
    .perf_collision(perf_collision),
    .perf_credit_loss(perf_credit_loss),
    .perf_stall(perf_stall)
);

// Test access port and memory BIST
wire        run_request;
wire [17:0] status_tck;
wire        bist_request;
wire        bist_grant;
wire        bist_release;
wire        bist_sel;
wire        bist_valid;
wire        bist_write;
wire [10:0] bist_addr;
wire        bist_data;
wire        bist_clear;
wire [7:0]  bist_fail_lookup;
wire [5:0]  bist_fail_backend;

sru_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .run_request(run_request),
    .bist_status(status_tck)
);

sru_mbist u_mbist (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .tck(tck),
    .run_request(run_request),
    .status_tck(status_tck),
    .bist_request(bist_request),
    .bist_grant(bist_grant),
    .bist_release(bist_release),
    .bist_busy(bist_busy),
    .bist_sel(bist_sel),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail({bist_fail_backend, bist_fail_lookup})
);

// Chunk control
wire        chunk_start;
wire        lookup_done;
wire        lookup_open;
wire        node_map_idle;
wire        sweep_start;
wire        sweep_done;
wire        drained;
wire        prefix_start;
wire        prefix_done;
wire        scatter_start;
wire        scatter_done;
wire        output_start;
wire        offsets_done;
wire        output_done;
wire [31:0] output_status;
wire        degree_sweep_start;
wire        degree_sweep_done;

sru_chunk_ctrl u_chunk_ctrl (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .chunk_start(chunk_start),
    .lookup_done(lookup_done),
    .lookup_busy(lookup_busy),
    .node_map_idle(node_map_idle),
    .sweep_done(sweep_done),
    .sweep_start(sweep_start),
    .lookup_open(lookup_open),
    .drained(drained),
    .prefix_start(prefix_start),
    .prefix_done(prefix_done),
    .scatter_start(scatter_start),
    .scatter_done(scatter_done),
    .output_start(output_start),
    .offsets_done(offsets_done),
    .output_done(output_done),
    .output_status(output_status),
    .degree_sweep_start(degree_sweep_start),
    .degree_sweep_done(degree_sweep_done),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .bist_request(bist_request),
    .bist_grant(bist_grant),
    .bist_release(bist_release),
    .bist_busy(bist_busy),
    .clean(clean),
    .backend_busy(backend_busy),
    .chunk_done(chunk_done),
    .chunk_status(chunk_status),
    .err_node_over(err_node_over),
    .err_edge_over(err_edge_over)
);

// Reassembly window of the back end, in beats of four edges
localparam WINDOW_BEATS = 32;
localparam SLOT_BITS = $clog2(WINDOW_BEATS);

// Lookup section
wire         s_edge_tready_q;
wire [11:0]  chunk_edges;
wire         chunk_edge_over;
wire [11:0]  chunk_nodes;
wire         chunk_node_over;
wire [WINDOW_BEATS-1:0] win_free;
wire         adm_valid;
wire [SLOT_BITS-1:0] adm_slot;
wire [3:0]   adm_mask;
wire [43:0]  adm_index;
wire         adm_last;
wire [7:0]   res_valid;
wire [8*SLOT_BITS-1:0] res_slot;
wire [87:0]  res_lid;
wire [7:0]   res_over;

// The ready falls with the reset pin itself, before any clock edge.
assign s_edge_tready = s_edge_tready_q & rst_n;

sru_lookup #(
    .REPLAY_DEPTH(REPLAY_DEPTH),
    .WINDOW_BEATS(WINDOW_BEATS)
) u_lookup (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .s_edge_tvalid(s_edge_tvalid),
    .s_edge_tready_q(s_edge_tready_q),
    .s_edge_tdata(s_edge_tdata),
    .s_edge_tkeep(s_edge_tkeep),
    .s_edge_tlast(s_edge_tlast),
    .m_node_tvalid(m_node_tvalid),
    .m_node_tready(m_node_tready),
    .m_node_tdata(m_node_tdata),
    .m_node_tkeep(m_node_tkeep),
    .m_node_tlast(m_node_tlast),
    .lookup_open(lookup_open),
    .cfg_edge_limit(cfg_edge_limit),
    .cfg_node_limit(cfg_node_limit),
    .chunk_start(chunk_start),
    .lookup_done(lookup_done),
    .lookup_busy(lookup_busy),
    .chunk_edges(chunk_edges),
    .chunk_edge_over(chunk_edge_over),
    .chunk_nodes(chunk_nodes),
    .chunk_node_over(chunk_node_over),
    .node_map_idle(node_map_idle),
    .sweep_start(sweep_start),
    .sweep_done(sweep_done),
    .win_free(win_free),
    .adm_valid(adm_valid),
    .adm_slot(adm_slot),
    .adm_mask(adm_mask),
    .adm_index(adm_index),
    .adm_last(adm_last),
    .res_valid(res_valid),
    .res_slot(res_slot),
    .res_lid(res_lid),
    .res_over(res_over),
    .perf_stall(perf_stall),
    .perf_ids(perf_ids),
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
    .bist_fail(bist_fail_lookup)
);

// Back end
sru_backend #(
    .WINDOW_BEATS(WINDOW_BEATS)
) u_backend (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .adm_valid(adm_valid),
    .adm_slot(adm_slot),
    .adm_mask(adm_mask),
    .adm_index(adm_index),
    .adm_last(adm_last),
    .win_free(win_free),
    .res_valid(res_valid),
    .res_slot(res_slot),
    .res_lid(res_lid),
    .res_over(res_over),
    .lookup_done(lookup_done),
    .chunk_nodes(chunk_nodes),
    .chunk_edges(chunk_edges),
    .chunk_node_over(chunk_node_over),
    .chunk_edge_over(chunk_edge_over),
    .m_csr_tvalid(m_csr_tvalid),
    .m_csr_tready(m_csr_tready),
    .m_csr_tdata(m_csr_tdata),
    .m_csr_tkeep(m_csr_tkeep),
    .m_csr_tuser(m_csr_tuser),
    .m_csr_tlast(m_csr_tlast),
    .drained(drained),
    .prefix_start(prefix_start),
    .prefix_done(prefix_done),
    .scatter_start(scatter_start),
    .scatter_done(scatter_done),
    .output_start(output_start),
    .offsets_done(offsets_done),
    .output_done(output_done),
    .output_status(output_status),
    .degree_sweep_start(degree_sweep_start),
    .degree_sweep_done(degree_sweep_done),
    .bist_sel(bist_sel),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail_backend)
);

// Scan outputs stay low until the chains are stitched in the layout.
assign scan_out = 8'b0;

endmodule
