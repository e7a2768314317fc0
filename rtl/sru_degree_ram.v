// Degree bank register file with BIST collar

module sru_degree_ram #(
  parameter BIST_STAGES = 0
) (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,

  input  wire        ren,
  input  wire [6:0]  raddr,
  output wire [63:0] rdata,
  input  wire        wen,
  input  wire [6:0]  waddr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask,

  input  wire        bist_sel,
  input  wire        bist_valid,
  input  wire        bist_write,
  input  wire [10:0] bist_addr,
  input  wire        bist_data,
  input  wire        bist_clear,
  output wire        bist_fail
);

  wire        collar_ce;
  wire        collar_we;
  wire [6:0]  collar_addr;
  wire [63:0] collar_wd;

  sru_bist_collar #(
    .DATA_WIDTH (64),
    .ADDR_WIDTH (7),
    .DEPTH      (128),
    .STAGES     (BIST_STAGES)
  ) u_collar (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail),
    .mem_ce     (collar_ce),
    .mem_we     (collar_we),
    .mem_addr   (collar_addr),
    .mem_wd     (collar_wd),
    .mem_rd     (rdata)
  );

  // Select the collar or the function
  wire        ram_ren   = bist_sel ? (collar_ce & ~collar_we) : ren;
  wire [6:0]  ram_raddr = bist_sel ? collar_addr : raddr;
  wire        ram_wen   = bist_sel ? (collar_ce & collar_we) : wen;
  wire [6:0]  ram_waddr = bist_sel ? collar_addr : waddr;
  wire [63:0] ram_wdata = bist_sel ? collar_wd : wdata;
  wire [63:0] ram_wmask = bist_sel ? {64{1'b1}} : wmask;

  // Both ports run on the core clock
  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .ren_in    (ram_ren),
    .raddr_in  (ram_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (ram_wen),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata),
    .wmask_in  (ram_wmask)
  );

endmodule
