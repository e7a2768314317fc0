// Back end: reassembly, staging, degree, scatter and CSR output

module sru_backend #(
  parameter BIST_STAGES  = 1,
  parameter WINDOW_BEATS = 32
) (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  input  wire         adm_valid,
  input  wire [$clog2(WINDOW_BEATS)-1:0] adm_slot,
  input  wire [3:0]   adm_mask,
  input  wire [43:0]  adm_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         adm_last,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [WINDOW_BEATS-1:0] win_free,

  input  wire [7:0]   res_valid,
  input  wire [8*$clog2(WINDOW_BEATS)-1:0] res_slot,
  input  wire [87:0]  res_lid,
  input  wire [7:0]   res_over,

  input  wire         lookup_done,
  input  wire [11:0]  chunk_nodes,
  input  wire [11:0]  chunk_edges,
  input  wire         chunk_node_over,
  input  wire         chunk_edge_over,

  output wire         m_csr_tvalid,
  input  wire         m_csr_tready,
  output wire [127:0] m_csr_tdata,
  output wire [15:0]  m_csr_tkeep,
  output wire [1:0]   m_csr_tuser,
  output wire         m_csr_tlast,

  output wire         drained,
  input  wire         prefix_start,
  output wire         prefix_done,
  input  wire         scatter_start,
  output wire         scatter_done,
  input  wire         output_start,
  output wire         offsets_done,
  output wire         output_done,
  output wire [31:0]  output_status,
  input  wire         degree_sweep_start,
  output wire         degree_sweep_done,

  input  wire         bist_sel,
  input  wire         bist_valid,
  input  wire         bist_write,
  input  wire [10:0]  bist_addr,
  input  wire         bist_data,
  input  wire         bist_clear,
  output wire [5:0]   bist_fail
);

  // Hold the counts of the chunk after lookup until its scatter starts
  reg  [11:0] next_nodes;
  reg  [11:0] next_edges;
  reg         next_node_over;
  reg         next_edge_over;
  reg  [11:0] next_kept;
  wire [11:0] prefix_total;

  always @(posedge clk) begin
    if (core_reset) begin
      next_nodes     <= 12'd0;
      next_edges     <= 12'd0;
      next_node_over <= 1'b0;
      next_edge_over <= 1'b0;
      next_kept      <= 12'd0;
    end else begin
      if (lookup_done) begin
        next_nodes     <= chunk_nodes;
        next_edges     <= chunk_edges;
        next_node_over <= chunk_node_over;
        next_edge_over <= chunk_edge_over;
      end
      if (prefix_done)
        next_kept <= prefix_total;
    end
  end

  // Hold the counts of the chunk in scatter and output
  reg  [11:0] out_nodes;
  reg  [11:0] out_edges;
  reg         out_node_over;
  reg         out_edge_over;
  reg  [11:0] out_kept;

  always @(posedge clk) begin
    if (core_reset) begin
      out_nodes     <= 12'd0;
      out_edges     <= 12'd0;
      out_node_over <= 1'b0;
      out_edge_over <= 1'b0;
      out_kept      <= 12'd0;
    end else if (scatter_start) begin
      out_nodes     <= next_nodes;
      out_edges     <= next_edges;
      out_node_over <= next_node_over;
      out_edge_over <= next_edge_over;
      out_kept      <= next_kept;
    end
  end

  assign output_status = {6'd0, out_edge_over, out_node_over, out_edges, out_nodes};

  // Reassembly window
  wire        stage_write;
  wire [10:0] stage_write_addr;
  wire [22:0] stage_write_data;
  wire        count_valid;
  wire [10:0] count_lid;
  wire        window_idle;

  sru_reassembly #(
    .WINDOW_BEATS (WINDOW_BEATS)
  ) u_reassembly (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .adm_valid   (adm_valid),
    .adm_slot    (adm_slot),
    .adm_mask    (adm_mask),
    .adm_index   (adm_index),
    .win_free    (win_free),
    .res_valid   (res_valid),
    .res_slot    (res_slot),
    .res_lid     (res_lid),
    .res_over    (res_over),
    .stage_write (stage_write),
    .stage_addr  (stage_write_addr),
    .stage_data  (stage_write_data),
    .count_valid (count_valid),
    .count_lid   (count_lid),
    .idle        (window_idle)
  );

  // Degree banks
  wire         cursor_valid;
  wire [10:0]  cursor_lid;
  wire [10:0]  cursor_tag;
  wire         cursor_out_valid;
  wire [11:0]  cursor_out_value;
  wire [10:0]  cursor_out_tag;
  wire         row_read;
  wire [6:0]   row_addr;
  wire         row_valid;
  wire [191:0] row_data;
  wire         degree_idle;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [12:0]  prefix_span = {1'b0, next_nodes} + 13'd15;
  /* verilator lint_on UNUSEDSIGNAL */

  sru_degree #(
    .BIST_STAGES (BIST_STAGES)
  ) u_degree (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .count_valid      (count_valid),
    .count_lid        (count_lid),
    .cursor_valid     (cursor_valid),
    .cursor_lid       (cursor_lid),
    .cursor_tag       (cursor_tag),
    .cursor_out_valid (cursor_out_valid),
    .cursor_out_value (cursor_out_value),
    .cursor_out_tag   (cursor_out_tag),
    .prefix_start     (prefix_start),
    .prefix_rows      (prefix_span[10:4]),
    .prefix_done      (prefix_done),
    .prefix_total     (prefix_total),
    .sweep_start      (degree_sweep_start),
    .sweep_done       (degree_sweep_done),
    .row_read         (row_read),
    .row_addr         (row_addr),
    .row_valid        (row_valid),
    .row_data         (row_data),
    .idle             (degree_idle),
    .bist_sel         (bist_sel),
    .bist_valid       (bist_valid),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[5:2])
  );

  assign drained = window_idle & degree_idle;

  // Scatter
  wire        stage_read;
  wire [10:0] stage_read_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [38:0] stage_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        csr_write;
  wire [10:0] csr_write_addr;
  wire [10:0] csr_write_data;

  sru_scatter u_scatter (
    .clk              (clk),
    .core_reset       (core_reset),
    .start            (scatter_start),
    .edge_count       (out_edges),
    .stage_read       (stage_read),
    .stage_addr       (stage_read_addr),
    .stage_rdata      (stage_rdata[22:0]),
    .cursor_valid     (cursor_valid),
    .cursor_lid       (cursor_lid),
    .cursor_tag       (cursor_tag),
    .cursor_out_valid (cursor_out_valid),
    .cursor_out_value (cursor_out_value),
    .cursor_out_tag   (cursor_out_tag),
    .degree_idle      (degree_idle),
    .csr_write        (csr_write),
    .csr_addr         (csr_write_addr),
    .csr_data         (csr_write_data),
    .done             (scatter_done)
  );

  // Staging memory: written in lookup, read in scatter
  sru_edge_ram #(
    .BIST_STAGES (BIST_STAGES)
  ) u_staging_ram (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .ce         (stage_write | stage_read),
    .we         (stage_write),
    .addr       (stage_write ? stage_write_addr : stage_read_addr),
    .wd         ({16'd0, stage_write_data}),
    .rd         (stage_rdata),
    .bist_sel   (bist_sel),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  // CSR output
  wire        csr_read;
  wire [10:0] csr_read_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [38:0] csr_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  sru_csr_output u_csr_output (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .start        (output_start),
    .node_count   (out_nodes),
    .kept_count   (out_kept),
    .status_word  (output_status),
    .row_read     (row_read),
    .row_addr     (row_addr),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .csr_read     (csr_read),
    .csr_addr     (csr_read_addr),
    .csr_rdata    (csr_rdata[10:0]),
    .offsets_done (offsets_done),
    .done         (output_done),
    .m_csr_tvalid (m_csr_tvalid),
    .m_csr_tready (m_csr_tready),
    .m_csr_tdata  (m_csr_tdata),
    .m_csr_tkeep  (m_csr_tkeep),
    .m_csr_tuser  (m_csr_tuser),
    .m_csr_tlast  (m_csr_tlast)
  );

  // CSR memory: written in scatter, read in output
  sru_edge_ram #(
    .BIST_STAGES (BIST_STAGES)
  ) u_csr_ram (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .ce         (csr_write | csr_read),
    .we         (csr_write),
    .addr       (csr_write ? csr_write_addr : csr_read_addr),
    .wd         ({28'd0, csr_write_data}),
    .rd         (csr_rdata),
    .bist_sel   (bist_sel),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

endmodule
