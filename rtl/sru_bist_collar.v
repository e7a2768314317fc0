// Memory BIST collar

module sru_bist_collar #(
  parameter DATA_WIDTH = 64,
  parameter ADDR_WIDTH = 8,
  parameter DEPTH      = 256,
  parameter STAGES     = 0
) (
  input  wire                  clk,
  input  wire                  core_reset,
  input  wire                  scan_en,

  input  wire                  bist_sel,
  input  wire                  bist_valid,
  input  wire                  bist_write,
  input  wire [10:0]           bist_addr,
  input  wire                  bist_data,
  input  wire                  bist_clear,
  output wire                  bist_fail,

  output wire                  mem_ce,
  output wire                  mem_we,
  output wire [ADDR_WIDTH-1:0] mem_addr,
  output wire [DATA_WIDTH-1:0] mem_wd,
  input  wire [DATA_WIDTH-1:0] mem_rd
);

  localparam CMD_WIDTH = ADDR_WIDTH + 4;
  localparam [11:0] DEPTH_LIMIT = DEPTH;

  // Run the collar clock only in BIST, and during reset so that the reset lands
  wire collar_clk;

  sru_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (bist_sel | core_reset),
    .test_enable (scan_en),
    .clk_out     (collar_clk)
  );

  // Register the command, then the extra stages
  wire address_fits = ({1'b0, bist_addr} < DEPTH_LIMIT);

  wire [CMD_WIDTH-1:0] command = {bist_clear,
                                  bist_valid & address_fits,
                                  bist_write,
                                  bist_data,
                                  bist_addr[ADDR_WIDTH-1:0]};

  reg [CMD_WIDTH-1:0] stage [0:STAGES];
  integer i;

  always @(posedge collar_clk) begin
    if (core_reset) begin
      for (i = 0; i <= STAGES; i = i + 1)
        stage[i] <= {CMD_WIDTH{1'b0}};
    end else begin
      stage[0] <= command;
      for (i = 1; i <= STAGES; i = i + 1)
        stage[i] <= stage[i-1];
    end
  end

  // Drive the macro from the last stage
  wire [CMD_WIDTH-1:0] issue = stage[STAGES];
  wire issue_clear = issue[CMD_WIDTH-1];
  wire issue_en    = issue[CMD_WIDTH-2];
  wire issue_write = issue[CMD_WIDTH-3];
  wire issue_data  = issue[CMD_WIDTH-4];

  assign mem_ce   = issue_en;
  assign mem_we   = issue_write;
  assign mem_addr = issue[ADDR_WIDTH-1:0];
  assign mem_wd   = {DATA_WIDTH{issue_data}};

  // Compare read data one cycle after the read
  reg check;
  reg expected;
  reg fail;

  always @(posedge collar_clk) begin
    if (core_reset) begin
      check    <= 1'b0;
      expected <= 1'b0;
      fail     <= 1'b0;
    end else begin
      check    <= issue_en & ~issue_write;
      expected <= issue_data;
      if (issue_clear)
        fail <= 1'b0;
      else if (check & (|(mem_rd ^ {DATA_WIDTH{expected}})))
        fail <= 1'b1;
    end
  end

  assign bist_fail = fail;

endmodule
