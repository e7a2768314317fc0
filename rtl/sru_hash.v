// Key hash for double hashing

module sru_hash (
  input  wire [31:0] key,
  output wire [10:0] home,
  output wire [10:0] step
);

  // Reduce the masked key bits by parity
  assign home[0]  = ^(key & 32'hDABB4923);
  assign home[1]  = ^(key & 32'hAAD536D8);
  assign home[2]  = ^(key & 32'h81C3E30A);
  assign home[3]  = ^(key & 32'hE22B13FB);
  assign home[4]  = ^(key & 32'h38D5B0EA);
  assign home[5]  = ^(key & 32'h7B6C87C2);
  assign home[6]  = ^(key & 32'h579851E5);
  assign home[7]  = ^(key & 32'h1E6C2259);
  assign home[8]  = ^(key & 32'hB8CFFB24);
  assign home[9]  = ^(key & 32'h4BB82839);
  assign home[10] = ^(key & 32'hC4DD5503);

  // Keep the step odd so that a probe sequence visits every slot
  assign step[0]  = 1'b1;
  assign step[1]  = ^(key & 32'hD4D3DB97);
  assign step[2]  = ^(key & 32'hDFBA396C);
  assign step[3]  = ^(key & 32'h163615E1);
  assign step[4]  = ^(key & 32'h90FA5C72);
  assign step[5]  = ^(key & 32'hFB3A6E82);
  assign step[6]  = ^(key & 32'hBC4F918B);
  assign step[7]  = ^(key & 32'h31ECFC62);
  assign step[8]  = ^(key & 32'h7BA0B1C9);
  assign step[9]  = ^(key & 32'h0339E234);
  assign step[10] = ^(key & 32'h92A5DC21);

endmodule
