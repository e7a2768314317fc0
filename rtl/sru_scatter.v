// Scatter of staged edges into CSR order

module sru_scatter (
  input  wire         clk,
  input  wire         core_reset,

  input  wire         start,
  input  wire [11:0]  edge_count,

  output reg          stage_read,
  output reg  [10:0]  stage_addr,
  input  wire [22:0]  stage_rdata,

  output wire         cursor_valid,
  output wire [10:0]  cursor_lid,
  output wire [10:0]  cursor_tag,
  input  wire         cursor_out_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]  cursor_out_value,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [10:0]  cursor_out_tag,
  input  wire         degree_idle,

  output wire         csr_write,
  output wire [10:0]  csr_addr,
  output wire [10:0]  csr_data,

  output reg          done
);

  // Read staging in edge order
  reg         active;
  reg  [11:0] read_count;
  reg         read_q;
  wire        read_more = active & (read_count != edge_count);

  always @(posedge clk) begin
    if (core_reset) begin
      active     <= 1'b0;
      read_count <= 12'd0;
      stage_read <= 1'b0;
      stage_addr <= 11'd0;
      read_q     <= 1'b0;
    end else begin
      read_q <= stage_read;
      if (start) begin
        active     <= 1'b1;
        read_count <= 12'd0;
        stage_read <= 1'b0;
      end else begin
        stage_read <= read_more;
        if (read_more) begin
          stage_addr <= read_count[10:0];
          read_count <= read_count + 12'd1;
        end
        if (done)
          active <= 1'b0;
      end
    end
  end

  // Register the staged edge, then skip dropped ones
  reg         entry_valid;
  reg  [22:0] entry;

  always @(posedge clk) begin
    if (core_reset)
      entry_valid <= 1'b0;
    else
      entry_valid <= read_q;
  end

  always @(posedge clk) begin
    if (read_q)
      entry <= stage_rdata;
  end

  assign cursor_valid = entry_valid & entry[22];
  assign cursor_lid   = entry[21:11];
  assign cursor_tag   = entry[10:0];

  // Write the source at the destination's cursor
  assign csr_write = cursor_out_valid;
  assign csr_addr  = cursor_out_value[10:0];
  assign csr_data  = cursor_out_tag;

  // Finish once the last cursor and column writes have landed
  wire drained = active & ~read_more & ~stage_read & ~read_q & ~entry_valid
               & degree_idle & ~cursor_out_valid;

  always @(posedge clk) begin
    if (core_reset)
      done <= 1'b0;
    else
      done <= drained & ~done & ~start;
  end

endmodule
