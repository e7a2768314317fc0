// Degree counters, prefix and scatter cursors

module sru_degree #(
  parameter BIST_STAGES = 1
) (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  input  wire         count_valid,
  input  wire [10:0]  count_lid,

  input  wire         cursor_valid,
  input  wire [10:0]  cursor_lid,
  input  wire [10:0]  cursor_tag,
  output reg          cursor_out_valid,
  output reg  [11:0]  cursor_out_value,
  output reg  [10:0]  cursor_out_tag,

  input  wire         prefix_start,
  input  wire [6:0]   prefix_rows,
  output reg          prefix_done,
  output reg  [11:0]  prefix_total,

  input  wire         sweep_start,
  output reg          sweep_done,

  input  wire         row_read,
  input  wire [6:0]   row_addr,
  output reg          row_valid,
  output reg  [191:0] row_data,

  output wire         idle,

  input  wire         bist_sel,
  input  wire         bist_valid,
  input  wire         bist_write,
  input  wire [10:0]  bist_addr,
  input  wire         bist_data,
  input  wire         bist_clear,
  output wire [3:0]   bist_fail
);

  integer i;
  integer f;
  integer b;
  genvar  gb;

  wire [255:0] bank_rdata;

  // Capture update requests (stage A drives the read)
  reg         a_valid;
  reg         a_cursor;
  reg  [10:0] a_lid;
  reg  [10:0] a_tag;

  always @(posedge clk) begin
    if (core_reset) begin
      a_valid  <= 1'b0;
      a_cursor <= 1'b0;
    end else begin
      a_valid  <= count_valid | cursor_valid;
      a_cursor <= cursor_valid;
    end
  end

  always @(posedge clk) begin
    if (count_valid | cursor_valid) begin
      a_lid <= cursor_valid ? cursor_lid : count_lid;
      a_tag <= cursor_tag;
    end
  end

  // Stage B: select the counter field and compare with the writes in flight
  reg         b_valid;
  reg         b_cursor;
  reg  [10:0] b_lid;
  reg  [10:0] b_tag;
  reg         c_valid;
  reg         c_cursor;
  reg  [10:0] c_lid;
  reg  [10:0] c_tag;
  reg  [11:0] c_read;
  reg         c_match_newer;
  reg         c_match_older;
  reg         newer_valid;
  reg  [10:0] newer_lid;
  reg  [11:0] newer_value;
  reg  [11:0] older_value;

  wire [63:0] b_word  = bank_rdata[64*b_lid[1:0] +: 64];
  wire [11:0] b_field = b_word[16*b_lid[3:2] +: 12];

  always @(posedge clk) begin
    if (core_reset) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
      c_valid <= b_valid;
    end
  end

  always @(posedge clk) begin
    b_cursor      <= a_cursor;
    b_lid         <= a_lid;
    b_tag         <= a_tag;
    c_cursor      <= b_cursor;
    c_lid         <= b_lid;
    c_tag         <= b_tag;
    c_read        <= b_field;
    c_match_newer <= c_valid & (c_lid == b_lid);
    c_match_older <= newer_valid & (newer_lid == b_lid);
  end

  // Stage C: forward the last two writes, which the read did not see
  wire [11:0] c_value = c_match_newer ? newer_value :
                        c_match_older ? older_value : c_read;
  wire [11:0] c_next  = c_value + 12'd1;

  always @(posedge clk) begin
    if (core_reset) begin
      newer_valid <= 1'b0;
    end else begin
      newer_valid <= c_valid;
    end
  end

  always @(posedge clk) begin
    newer_lid   <= c_lid;
    newer_value <= c_next;
    older_value <= newer_value;
  end

  // Return the old cursor to scatter
  always @(posedge clk) begin
    if (core_reset)
      cursor_out_valid <= 1'b0;
    else
      cursor_out_valid <= c_valid & c_cursor;
  end

  always @(posedge clk) begin
    if (c_valid & c_cursor) begin
      cursor_out_value <= c_value;
      cursor_out_tag   <= c_tag;
    end
  end

  // Sequence the prefix reads
  reg         prefix_active;
  reg  [6:0]  prefix_row;
  reg  [6:0]  prefix_count;
  wire        prefix_read = prefix_active & (prefix_row != prefix_count);

  always @(posedge clk) begin
    if (core_reset) begin
      prefix_active <= 1'b0;
      prefix_row    <= 7'd0;
      prefix_count  <= 7'd0;
    end else if (prefix_start) begin
      prefix_active <= 1'b1;
      prefix_row    <= 7'd0;
      prefix_count  <= prefix_rows;
    end else begin
      if (prefix_read)
        prefix_row <= prefix_row + 7'd1;
      if (prefix_done)
        prefix_active <= 1'b0;
    end
  end

  // Capture a whole row in local ID order (ID 16r+4f+b sits in bank b, field f)
  reg        full_read_q;
  reg        full_prefix_q;
  reg  [6:0] full_row_q;
  reg        p0_valid;
  reg  [6:0] p0_row;
  wire       full_read = prefix_read | row_read;
  wire       full_clk;

  always @(posedge clk) begin
    if (core_reset) begin
      full_read_q   <= 1'b0;
      full_prefix_q <= 1'b0;
      row_valid     <= 1'b0;
      p0_valid      <= 1'b0;
    end else begin
      full_read_q   <= full_read;
      full_prefix_q <= prefix_read;
      row_valid     <= full_read_q & ~full_prefix_q;
      p0_valid      <= full_read_q & full_prefix_q;
    end
  end

  always @(posedge clk) begin
    if (full_read)
      full_row_q <= prefix_row;
    if (full_read_q)
      p0_row <= full_row_q;
  end

  sru_clock_gate u_row_gate (
    .clk_in      (clk),
    .enable      (full_read_q),
    .test_enable (scan_en),
    .clk_out     (full_clk)
  );

  always @(posedge full_clk) begin
    for (f = 0; f < 4; f = f + 1) begin
      for (b = 0; b < 4; b = b + 1)
        row_data[12*(4*f+b) +: 12] <= bank_rdata[64*b+16*f +: 12];
    end
  end

  // Prefix stage 1: running sums inside each group of four
  reg         p1_valid;
  reg  [6:0]  p1_row;
  reg  [191:0] p1_local;
  reg  [47:0] p1_group;
  reg         p2_valid;
  reg  [6:0]  p2_row;
  reg  [191:0] p2_local;
  reg  [47:0] p2_base;
  reg  [11:0] p2_total;
  reg         p3_valid;
  reg  [6:0]  p3_row;
  reg  [191:0] p3_offset;
  reg  [11:0] prefix_base;
  reg  [191:0] group_local;
  reg  [47:0] group_total;
  wire        prefix_clk;

  sru_clock_gate u_prefix_gate (
    .clk_in      (clk),
    .enable      (prefix_active),
    .test_enable (scan_en),
    .clk_out     (prefix_clk)
  );

  always @(posedge clk) begin
    if (core_reset) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  always @(*) begin
    for (f = 0; f < 4; f = f + 1) begin
      group_local[12*(4*f)   +: 12] = 12'd0;
      group_local[12*(4*f+1) +: 12] = row_data[12*(4*f) +: 12];
      group_local[12*(4*f+2) +: 12] = row_data[12*(4*f) +: 12] + row_data[12*(4*f+1) +: 12];
      group_local[12*(4*f+3) +: 12] = row_data[12*(4*f) +: 12] + row_data[12*(4*f+1) +: 12]
                                    + row_data[12*(4*f+2) +: 12];
      group_total[12*f +: 12]       = (row_data[12*(4*f) +: 12] + row_data[12*(4*f+1) +: 12])
                                    + (row_data[12*(4*f+2) +: 12] + row_data[12*(4*f+3) +: 12]);
    end
  end

  always @(posedge prefix_clk) begin
    p1_row   <= p0_row;
    p1_local <= group_local;
    p1_group <= group_total;
  end

  // Prefix stage 2: group offsets inside the row
  always @(posedge prefix_clk) begin
    p2_row   <= p1_row;
    p2_local <= p1_local;
    p2_base[11:0]  <= 12'd0;
    p2_base[23:12] <= p1_group[11:0];
    p2_base[35:24] <= p1_group[11:0] + p1_group[23:12];
    p2_base[47:36] <= (p1_group[11:0] + p1_group[23:12]) + p1_group[35:24];
    p2_total       <= (p1_group[11:0] + p1_group[23:12]) + (p1_group[35:24] + p1_group[47:36]);
  end

  // Prefix stage 3: add the running base of the earlier rows
  always @(posedge prefix_clk) begin
    p3_row <= p2_row;
    for (f = 0; f < 4; f = f + 1) begin
      for (i = 0; i < 4; i = i + 1)
        p3_offset[12*(4*f+i) +: 12] <= prefix_base + p2_base[12*f +: 12] + p2_local[12*(4*f+i) +: 12];
    end
  end

  always @(posedge clk) begin
    if (core_reset)
      prefix_base <= 12'd0;
    else if (prefix_start)
      prefix_base <= 12'd0;
    else if (p2_valid)
      prefix_base <= prefix_base + p2_total;
  end

  // Finish after the last row is written back
  wire prefix_last = prefix_active & (prefix_row == prefix_count) & ~prefix_read
                   & ~full_read_q & ~p0_valid & ~p1_valid & ~p2_valid & ~p3_valid;

  always @(posedge clk) begin
    if (core_reset) begin
      prefix_done  <= 1'b0;
      prefix_total <= 12'd0;
    end else begin
      prefix_done <= prefix_last & ~prefix_done;
      if (prefix_last)
        prefix_total <= prefix_base;
    end
  end

  // Sweep all rows of the four banks
  reg        sweep_active;
  reg  [6:0] sweep_row;

  always @(posedge clk) begin
    if (core_reset) begin
      sweep_active <= 1'b0;
      sweep_row    <= 7'd0;
      sweep_done   <= 1'b0;
    end else begin
      sweep_done <= sweep_active & (sweep_row == 7'd127);
      if (sweep_start) begin
        sweep_active <= 1'b1;
        sweep_row    <= 7'd0;
      end else if (sweep_active) begin
        sweep_row <= sweep_row + 7'd1;
        if (sweep_row == 7'd127)
          sweep_active <= 1'b0;
      end
    end
  end

  // Drive the bank ports; counting, prefix, output and sweep never overlap
  wire [6:0]  read_row  = a_valid ? a_lid[10:4] : prefix_read ? prefix_row : row_addr;
  wire [6:0]  write_row = c_valid ? c_lid[10:4] : p3_valid ? p3_row : sweep_row;
  wire [63:0] field_mask = {{16{c_lid[3:2] == 2'd3}}, {16{c_lid[3:2] == 2'd2}},
                            {16{c_lid[3:2] == 2'd1}}, {16{c_lid[3:2] == 2'd0}}};
  wire [63:0] count_word = {4'd0, c_next, 4'd0, c_next, 4'd0, c_next, 4'd0, c_next};

  generate
    for (gb = 0; gb < 4; gb = gb + 1) begin : bank
      wire        ren   = (a_valid & (a_lid[1:0] == gb)) | full_read;
      wire        wen   = (c_valid & (c_lid[1:0] == gb)) | p3_valid | sweep_active;
      wire [63:0] prefix_word = {4'd0, p3_offset[12*(12+gb) +: 12],
                                 4'd0, p3_offset[12*(8+gb)  +: 12],
                                 4'd0, p3_offset[12*(4+gb)  +: 12],
                                 4'd0, p3_offset[12*gb      +: 12]};
      wire [63:0] wdata = c_valid ? count_word : p3_valid ? prefix_word : 64'd0;
      wire [63:0] wmask = c_valid ? field_mask : {64{1'b1}};

      sru_degree_ram #(
        .BIST_STAGES (BIST_STAGES)
      ) u_degree_ram (
        .clk        (clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .ren        (ren),
        .raddr      (read_row),
        .rdata      (bank_rdata[64*gb +: 64]),
        .wen        (wen),
        .waddr      (write_row),
        .wdata      (wdata),
        .wmask      (wmask),
        .bist_sel   (bist_sel),
        .bist_valid (bist_valid),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[gb])
      );
    end
  endgenerate

  assign idle = ~a_valid & ~b_valid & ~c_valid & ~prefix_active & ~sweep_active;

endmodule
