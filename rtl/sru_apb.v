// APB register slave

module sru_apb (
  input  wire        pclk,
  input  wire        preset_n,
  input  wire        apb_reset,

  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  output reg         reg_enable,
  output reg  [11:0] reg_node_limit,
  output reg  [11:0] reg_edge_limit,
  output wire        config_write,
  output wire        perf_clear,
  output wire        perf_write,
  output reg         perf_freeze,

  input  wire [4:0]  status_flags,
  input  wire        perf_frozen,
  input  wire [1:0]  error_set,
  input  wire [15:0] chunk_count,
  input  wire [31:0] last_chunk,
  input  wire [31:0] count_cycles,
  input  wire [31:0] count_ids,
  input  wire [31:0] count_bank_busy,
  input  wire [31:0] count_replay_arb,
  input  wire [31:0] count_replay_coll,
  input  wire [31:0] count_replay_credit,
  input  wire [31:0] count_stall
);

  localparam [3:0] ADDR_ID                 = 4'h0;
  localparam [3:0] ADDR_CTRL               = 4'h1;
  localparam [3:0] ADDR_NODE_LIMIT         = 4'h2;
  localparam [3:0] ADDR_EDGE_LIMIT         = 4'h3;
  localparam [3:0] ADDR_STATUS             = 4'h4;
  localparam [3:0] ADDR_ERROR              = 4'h5;
  localparam [3:0] ADDR_CHUNKS             = 4'h6;
  localparam [3:0] ADDR_LAST_CHUNK         = 4'h7;
  localparam [3:0] ADDR_PERF_CYCLES        = 4'h8;
  localparam [3:0] ADDR_PERF_IDS           = 4'h9;
  localparam [3:0] ADDR_PERF_BANK_BUSY     = 4'hA;
  localparam [3:0] ADDR_PERF_REPLAY_ARB    = 4'hB;
  localparam [3:0] ADDR_PERF_REPLAY_COLL   = 4'hC;
  localparam [3:0] ADDR_PERF_REPLAY_CREDIT = 4'hD;
  localparam [3:0] ADDR_PERF_STALL         = 4'hE;
  localparam [3:0] ADDR_PERF_CTRL          = 4'hF;

  localparam [31:0] ID_VALUE = 32'h5352_0002;

  reg  [1:0]  error_flags;
  reg  [31:0] read_value;
  reg  [31:0] read_data;
  reg         access_error;

  // Decode the address
  wire [3:0] word = apb_paddr[5:2];
  wire mapped = (apb_paddr[11:6] == 6'd0);
  wire read_only = (word == ADDR_ID) | (word == ADDR_STATUS) | (word == ADDR_CHUNKS) | (word == ADDR_LAST_CHUNK) | (word[3] & (word != ADDR_PERF_CTRL));
  wire decode_error = !mapped | (apb_pwrite & read_only);

  wire write_access = apb_psel & apb_penable & apb_pwrite & mapped;
  wire write_ctrl = write_access & (word == ADDR_CTRL);
  wire write_node_limit = write_access & (word == ADDR_NODE_LIMIT);
  wire write_edge_limit = write_access & (word == ADDR_EDGE_LIMIT);
  wire write_error = write_access & (word == ADDR_ERROR);

  assign config_write = write_ctrl | write_node_limit | write_edge_limit;
  assign perf_write = write_access & (word == ADDR_PERF_CTRL);
  assign perf_clear = perf_write & apb_pwdata[0];

  // Counter freeze
  always @(posedge pclk) begin
    if (apb_reset)
      perf_freeze <= 1'b0;
    else if (perf_write)
      perf_freeze <= apb_pwdata[1];
  end

  // Configuration registers
  always @(posedge pclk) begin
    if (apb_reset) begin
      reg_enable <= 1'b1;
      reg_node_limit <= 12'd1536;
      reg_edge_limit <= 12'd2048;
    end else begin
      if (write_ctrl)
        reg_enable <= apb_pwdata[0];
      if (write_node_limit)
        reg_node_limit <= apb_pwdata[11:0];
      if (write_edge_limit)
        reg_edge_limit <= apb_pwdata[11:0];
    end
  end

  // Sticky error flags, set wins over clear
  always @(posedge pclk) begin
    if (apb_reset)
      error_flags <= 2'b00;
    else
      error_flags <= (error_flags & ~(apb_pwdata[1:0] & {2{write_error}})) | error_set;
  end

  // Select read data
  always @(*) begin
    case (word)
      ADDR_ID:                 read_value = ID_VALUE;
      ADDR_CTRL:               read_value = {31'd0, reg_enable};
      ADDR_NODE_LIMIT:         read_value = {20'd0, reg_node_limit};
      ADDR_EDGE_LIMIT:         read_value = {20'd0, reg_edge_limit};
      ADDR_STATUS:             read_value = {26'd0, perf_frozen, status_flags};
      ADDR_ERROR:              read_value = {30'd0, error_flags};
      ADDR_CHUNKS:             read_value = {16'd0, chunk_count};
      ADDR_LAST_CHUNK:         read_value = last_chunk;
      ADDR_PERF_CYCLES:        read_value = count_cycles;
      ADDR_PERF_IDS:           read_value = count_ids;
      ADDR_PERF_BANK_BUSY:     read_value = count_bank_busy;
      ADDR_PERF_REPLAY_ARB:    read_value = count_replay_arb;
      ADDR_PERF_REPLAY_COLL:   read_value = count_replay_coll;
      ADDR_PERF_REPLAY_CREDIT: read_value = count_replay_credit;
      ADDR_PERF_STALL:         read_value = count_stall;
      ADDR_PERF_CTRL:          read_value = {30'd0, perf_freeze, 1'b0};
      default:                 read_value = 32'd0;
    endcase
  end

  // Register read data and error for the access phase
  // These load in every cycle, reset included, so that an access held
  // through the reset still returns current data when ready rises.
  always @(posedge pclk) begin
    read_data <= (apb_psel & mapped & !apb_pwrite) ? read_value : 32'd0;
    access_error <= apb_psel & decode_error;
  end

  assign apb_prdata = read_data;
  assign apb_pslverr = access_error;

  // Hold ready low from the reset pin until the synchronizer releases
  assign apb_pready = preset_n & !apb_reset;

endmodule
