// CSR stream output

module sru_csr_output (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  input  wire         start,
  input  wire [11:0]  node_count,
  input  wire [11:0]  kept_count,
  input  wire [31:0]  status_word,

  output reg          row_read,
  output reg  [6:0]   row_addr,
  input  wire         row_valid,
  input  wire [191:0] row_data,

  output reg          csr_read,
  output reg  [10:0]  csr_addr,
  input  wire [10:0]  csr_rdata,

  output reg          offsets_done,
  output reg          done,

  output reg          m_csr_tvalid,
  input  wire         m_csr_tready,
  output reg  [127:0] m_csr_tdata,
  output reg  [15:0]  m_csr_tkeep,
  output reg  [1:0]   m_csr_tuser,
  output reg          m_csr_tlast
);

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] OFFSETS = 3'd1;
  localparam [2:0] COLUMNS = 3'd2;
  localparam [2:0] STATUS  = 3'd3;
  localparam [2:0] FINISH  = 3'd4;

  integer i;

  reg  [2:0]   state;
  // The beat logic sees only the registered skid state, which keeps m_csr_tready
  // off its deep paths.
  reg          skid_valid;
  wire         out_free = ~skid_valid;

  // Count offset values left to send: N+1 of them, eight a beat
  reg  [12:0]  offset_left;
  reg          row_ready;
  reg          row_pending;
  reg          offset_half;
  reg  [11:0]  offset_carry;
  wire         offset_last = (offset_left <= 13'd8);
  wire         offset_load = (state == OFFSETS) & row_ready & out_free;

  // Form the offset beat: O[0] is 0 and O[l+1] is the advanced cursor of l
  reg  [127:0] offset_data;
  reg  [15:0]  offset_keep;

  always @(*) begin
    offset_data = 128'd0;
    offset_keep = 16'd0;
    for (i = 0; i < 8; i = i + 1) begin
      if (offset_left > i[12:0]) begin
        offset_keep[2*i +: 2] = 2'b11;
        if (offset_half)
          offset_data[16*i +: 12] = row_data[12*(i+7) +: 12];
        else if (i == 0)
          offset_data[11:0] = offset_carry;
        else
          offset_data[16*i +: 12] = row_data[12*(i-1) +: 12];
      end
    end
  end

  // Fetch column values through a four-entry queue
  reg  [11:0]  column_issued;
  reg  [11:0]  column_packed;
  reg          read_q;
  reg  [10:0]  queue [0:3];
  reg  [1:0]   queue_head;
  reg  [1:0]   queue_tail;
  reg  [2:0]   queue_count;
  wire         queue_pop;
  wire         column_issue = (state == COLUMNS) & (column_issued != kept_count)
                            & ({1'b0, queue_count} + {3'd0, read_q} + {3'd0, csr_read} < 4'd4);

  always @(posedge clk) begin
    if (core_reset) begin
      csr_read      <= 1'b0;
      csr_addr      <= 11'd0;
      read_q        <= 1'b0;
      column_issued <= 12'd0;
    end else begin
      csr_read <= column_issue;
      read_q   <= csr_read;
      if (start)
        column_issued <= 12'd0;
      else if (column_issue) begin
        csr_addr      <= column_issued[10:0];
        column_issued <= column_issued + 12'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (read_q)
      queue[queue_tail] <= csr_rdata;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (read_q)
        queue_tail <= queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + {2'd0, read_q} - {2'd0, queue_pop};
    end
  end

  // Pack columns eight a beat
  reg  [127:0] pack_data;
  reg  [3:0]   pack_count;
  wire         pack_full = (pack_count == 4'd8) | ((pack_count != 4'd0) & (column_packed == kept_count));
  wire         pack_load = (state == COLUMNS) & pack_full & out_free;
  wire         queue_ready = (queue_count != 3'd0);
  wire         pack_clk;
  reg  [15:0]  pack_keep;
  integer      field;

  assign queue_pop = queue_ready & (~pack_full | pack_load);

  sru_clock_gate u_pack_gate (
    .clk_in      (clk),
    .enable      (queue_pop | pack_load | start | core_reset),
    .test_enable (scan_en),
    .clk_out     (pack_clk)
  );

  always @(posedge pack_clk) begin
    if (core_reset | start | (pack_load & ~queue_pop)) begin
      pack_data  <= 128'd0;
      pack_count <= 4'd0;
    end else if (pack_load) begin
      pack_data  <= {112'd0, 5'd0, queue[queue_head]};
      pack_count <= 4'd1;
    end else begin
      for (field = 0; field < 8; field = field + 1)
        if (pack_count[2:0] == field[2:0])
          pack_data[16*field +: 16] <= {5'd0, queue[queue_head]};
      pack_count <= pack_count + 4'd1;
    end
  end

  always @(*) begin
    for (i = 0; i < 8; i = i + 1)
      pack_keep[2*i +: 2] = {2{pack_count > i[3:0]}};
  end

  always @(posedge clk) begin
    if (core_reset)
      column_packed <= 12'd0;
    else if (start)
      column_packed <= 12'd0;
    else if (queue_pop)
      column_packed <= column_packed + 12'd1;
  end

  // Step through offsets, columns and the status beat
  wire status_load = (state == STATUS) & out_free;
  wire last_accept = m_csr_tvalid & m_csr_tready & m_csr_tlast;

  always @(posedge clk) begin
    if (core_reset) begin
      state        <= IDLE;
      offset_left  <= 13'd0;
      offset_half  <= 1'b0;
      offset_carry <= 12'd0;
      row_ready    <= 1'b0;
      row_pending  <= 1'b0;
      row_read     <= 1'b0;
      row_addr     <= 7'd0;
      offsets_done <= 1'b0;
      done         <= 1'b0;
    end else begin
      row_read     <= 1'b0;
      offsets_done <= 1'b0;
      done         <= 1'b0;
      if (row_valid & row_pending) begin
        row_ready   <= 1'b1;
        row_pending <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state        <= OFFSETS;
            offset_left  <= {1'b0, node_count} + 13'd1;
            offset_half  <= 1'b0;
            offset_carry <= 12'd0;
            row_read     <= 1'b1;
            row_addr     <= 7'd0;
            row_pending  <= 1'b1;
            row_ready    <= 1'b0;
          end
        end
        OFFSETS: begin
          if (offset_load) begin
            offset_left <= offset_left - 13'd8;
            offset_half <= ~offset_half;
            if (offset_half)
              offset_carry <= row_data[191:180];
            if (offset_last) begin
              row_ready    <= 1'b0;
              offsets_done <= 1'b1;
              state        <= (kept_count != 12'd0) ? COLUMNS : STATUS;
            end else if (offset_half) begin
              row_ready   <= 1'b0;
              row_read    <= 1'b1;
              row_addr    <= row_addr + 7'd1;
              row_pending <= 1'b1;
            end
          end
        end
        COLUMNS: begin
          if (pack_load & (column_packed == kept_count) & ~queue_pop)
            state <= STATUS;
        end
        STATUS: begin
          if (status_load)
            state <= FINISH;
        end
        default: begin
          if (last_accept) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // Form the next beat
  wire port_load = offset_load | pack_load | status_load;
  reg  [127:0] beat_data;
  reg  [15:0]  beat_keep;
  reg  [1:0]   beat_user;
  reg          beat_last;

  always @(*) begin
    if (offset_load) begin
      beat_data = offset_data;
      beat_keep = offset_keep;
      beat_user = 2'd0;
      beat_last = 1'b0;
    end else if (pack_load) begin
      beat_data = pack_data;
      beat_keep = pack_keep;
      beat_user = 2'd1;
      beat_last = 1'b0;
    end else begin
      beat_data = {80'd0, 4'd0, kept_count, status_word};
      beat_keep = 16'h003F;
      beat_user = 2'd2;
      beat_last = 1'b1;
    end
  end

  // Steer the beat to the port or to the skid register
  wire port_open = ~m_csr_tvalid | m_csr_tready;
  wire to_port   = port_load & port_open;
  wire to_skid   = port_load & ~port_open;
  wire from_skid = skid_valid & m_csr_tready;

  reg  [127:0] skid_data;
  reg  [15:0]  skid_keep;
  reg  [1:0]   skid_user;
  reg          skid_last;
  wire         skid_clk;

  sru_clock_gate u_skid_gate (
    .clk_in      (clk),
    .enable      (to_skid),
    .test_enable (scan_en),
    .clk_out     (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_keep <= beat_keep;
    skid_user <= beat_user;
    skid_last <= beat_last;
  end

  always @(posedge clk) begin
    if (core_reset)
      skid_valid <= 1'b0;
    else if (to_skid)
      skid_valid <= 1'b1;
    else if (m_csr_tready)
      skid_valid <= 1'b0;
  end

  // Load the port registers
  wire port_clk;

  sru_clock_gate u_port_gate (
    .clk_in      (clk),
    .enable      (to_port | from_skid | core_reset),
    .test_enable (scan_en),
    .clk_out     (port_clk)
  );

  always @(posedge clk) begin
    if (core_reset)
      m_csr_tvalid <= 1'b0;
    else if (to_port | from_skid)
      m_csr_tvalid <= 1'b1;
    else if (m_csr_tready)
      m_csr_tvalid <= 1'b0;
  end

  always @(posedge port_clk) begin
    if (core_reset) begin
      m_csr_tkeep <= 16'd0;
      m_csr_tuser <= 2'd0;
      m_csr_tlast <= 1'b0;
    end else if (from_skid) begin
      m_csr_tdata <= skid_data;
      m_csr_tkeep <= skid_keep;
      m_csr_tuser <= skid_user;
      m_csr_tlast <= skid_last;
    end else begin
      m_csr_tdata <= beat_data;
      m_csr_tkeep <= beat_keep;
      m_csr_tuser <= beat_user;
      m_csr_tlast <= beat_last;
    end
  end

endmodule
