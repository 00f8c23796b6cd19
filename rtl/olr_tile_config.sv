// Step configuration of one tile: chain shadow and active register.
module olr_tile_config
  import olr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cfg_in_data,
  input  logic              cfg_in_shift,
  input  logic              update,
  output logic              cfg_out_data,
  output logic              cfg_out_shift,
  output logic [STEP_W-1:0] step
);

  // CHAIN INPUT REGISTER
  logic data_q;
  logic shift_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_q <= 1'b0;
      shift_q <= 1'b0;
    end else begin
      data_q <= cfg_in_data;
      shift_q <= cfg_in_shift;
    end
  end

  // SHADOW
  logic [STEP_W-1:0] shadow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow <= '0;
    end else if (shift_q) begin
      shadow <= {shadow[STEP_W-2:0], data_q};
    end
  end

  // CHAIN OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_data <= 1'b0;
      cfg_out_shift <= 1'b0;
    end else begin
      cfg_out_data <= shadow[STEP_W-1];
      cfg_out_shift <= shift_q;
    end
  end

  // ACTIVE STEP
  // The update bit is taken from the tile's west pin so that the active step changes in the edge in which E0 captures its word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (update) begin
      step <= shadow;
    end
  end

endmodule
