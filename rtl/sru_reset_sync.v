// Reset synchronizer

module sru_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire scan_mode,
  output wire rst_out
);

  reg reset_stage1;
  reg reset_stage2;

  // Assert at once, release after two clock edges
  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= 1'b1;
    end else begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= reset_stage1;
    end
  end

  // Pass the pin straight through in scan so that the tester controls reset
  assign rst_out = scan_mode ? !rst_in_n : reset_stage2;

endmodule
