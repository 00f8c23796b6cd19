// Flop model of the kit's DFFASRHQNx1 cell with asynchronous set and reset, active low.
module DFFASRHQNx1_ASAP7_75t_L (
  output reg QN,
  input      D,
  input      RESETN,
  input      SETN,
  input      CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end

endmodule
