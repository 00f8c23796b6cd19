// Behavioural model of the kit's ICGx2_ASAP7_75t_L clock-gating cell.

// The kit ships simulation models of its ICG cells only in the RVT (_R) flavour, so the LVT cell used by
// the clock gate wrapper is modelled here with the same function: a latch open while CLK is low, then an AND.
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
