module olr_side_channel_reset_check (
  input logic        core_clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [3:0]  in_tag,
  input logic [59:0] in_data
);

  // RESET HISTORY
  // The history starts as if rst_n had been high before power-on.
  logic powered = 1'b0;
  logic rst_n_last = 1'b1;
  logic rst_n_before = 1'b0;

  always_ff @(posedge core_clk) begin
    powered <= 1'b1;
    rst_n_last <= rst_n;
    rst_n_before <= rst_n_last;
  end

  // RESET SHAPE
  // With test_mode low (Filefish-OLR interface, section Top ports), a reset reaches the logic at the
  // second edge after the pin falls and releases it at the third edge after the pin rises (same
  // document, section Resets), so the core logic never sees a reset for one edge alone. Power-on
  // starts in reset.
  always_comb begin
    if (!powered) begin
      assume (!rst_n);
    end
  end

`ifndef SINGLE_EDGE_RESET
  always_comb begin
    assume (!(rst_n_before && !rst_n_last && rst_n));
  end
`endif

  // DESIGN AND MUTANT
  logic        original_valid;
  logic [3:0]  original_tag;
  logic [59:0] original_data;
  logic        mutant_valid;
  logic [3:0]  mutant_tag;
  logic [59:0] mutant_data;

  olr_side_channel u_original (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_tag   (in_tag),
    .in_data  (in_data),
    .out_valid(original_valid),
    .out_tag  (original_tag),
    .out_data (original_data)
  );

  olr_side_channel_mutant u_mutant (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_tag   (in_tag),
    .in_data  (in_data),
    .out_valid(mutant_valid),
    .out_tag  (mutant_tag),
    .out_data (mutant_data)
  );

  // OUTPUTS
  // The compaction unit takes tag and data only with valid, so they are compared only then.
  always_comb begin
    if (powered) begin
      same_valid: assert (original_valid == mutant_valid);
      if (original_valid) begin
        same_tag: assert (original_tag == mutant_tag);
        same_data: assert (original_data == mutant_data);
      end
    end
  end

  // MUTATION REACHED
  // The mutant's stage 2 valid differs from the design's after a reset edge that meets a valid
  // stage 1, which shows the reset assumption leaves the mutation room to act.
  always_comb begin
    stage_differs: cover (u_original.g_stage[2].stage_valid != u_mutant.g_stage[2].stage_valid);
  end

endmodule
