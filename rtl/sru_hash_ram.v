// Hash bank memory with BIST collar

module sru_hash_ram #(
  parameter BIST_STAGES = 0
) (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,

  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wd,
  output wire [63:0] rd,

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
  wire [7:0]  collar_addr;
  wire [63:0] collar_wd;

  sru_bist_collar #(
    .DATA_WIDTH (64),
    .ADDR_WIDTH (8),
    .DEPTH      (256),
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
    .mem_rd     (rd)
  );

  // Select the collar or the function
  wire        ram_ce   = bist_sel ? collar_ce   : ce;
  wire        ram_we   = bist_sel ? collar_we   : we;
  wire [7:0]  ram_addr = bist_sel ? collar_addr : addr;
  wire [63:0] ram_wd   = bist_sel ? collar_wd   : wd;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wd),
    .rd_out  (rd)
  );

endmodule
