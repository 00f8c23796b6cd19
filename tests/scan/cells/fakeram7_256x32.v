// SRAM stand-in for scan shift, in which no flop captures a read.
module fakeram7_256x32 (
  output [31:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [31:0] wd_in,
  input         clk,
  input         ce_in
);

  assign rd_out = 32'd0;

endmodule
