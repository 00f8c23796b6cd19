// Scan flop model with the inverting output of the kit's SDFHx1 cell.
module SDFHx1_ASAP7_75t_L (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK) QN <= ~(SE ? SI : D);

endmodule
