// Reset synchronizer with asynchronous assertion and two-stage synchronous release.
module olr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // STAGES
  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // TEST BYPASS
  // In test mode the reset pin drives the domain directly, so the scan controller owns the reset.
  assign rst_sync_n = test_mode ? rst_n : stage_second;

endmodule
