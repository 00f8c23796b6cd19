// Register pipeline that carries ET and quality along the south strip.
module olr_side_channel (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [3:0]  in_tag,
  input  logic [59:0] in_data,
  output logic        out_valid,
  output logic [3:0]  out_tag,
  output logic [59:0] out_data
);

  localparam int STAGES = 4;

  logic        valid [STAGES + 1];
  logic [63:0] payload [STAGES + 1];

  assign valid[0] = in_valid;
  assign payload[0] = {in_tag, in_data};

  // STAGES
  // The kit's flops have only QN. Every stage after the first holds the complement of the stage
  // before, so each net between stages runs from a QN pin straight to a D pin, with no inverter
  // that placement could leave far off the line between them.
  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    logic        stage_clk;
    logic        stage_valid;
    logic [63:0] stored;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= valid[k-1];
      end
    end

    assign valid[k] = stage_valid;

    olr_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (valid[k-1]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stored <= (k == 1) ? payload[k-1] : ~payload[k-1];
    end

    assign payload[k] = stored;
  end

  // OUTPUT
  // Stage 4 holds the complement, so the output inverts it back. The compaction buffer's D pins
  // then hang straight on the QN pins of stage 4.
  assign out_valid = valid[STAGES];
  assign {out_tag, out_data} = ~payload[STAGES];

endmodule
