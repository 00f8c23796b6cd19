// Configuration chain controller that shifts the step settings into the tiles.
module olr_cfg_ctrl
  import olr_pkg::*;
(
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               load_start,
  input  logic [CHAIN_W-1:0] load_steps,
  input  logic               request_withdrawn,
  output logic               load_busy,
  output logic               cfg_data,
  output logic               cfg_shift,
  output logic               update_request,
  input  logic               update_taken,
  input  logic               update_done
);

  localparam logic [6:0] SHIFT_LAST  = 7'(CHAIN_W - 1);
  localparam logic [6:0] SETTLE_LAST = 7'(2 * NUM_TILE - 1);

  // STATE
  typedef enum logic [2:0] {
    IDLE,
    SHIFT,
    SETTLE,
    UPDATE,
    DRAIN
  } state_t;

  state_t     state;
  logic [6:0] count;
  logic       withdrawn;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      withdrawn <= 1'b0;
      load_busy <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          count <= '0;
          if (load_start) begin
            state <= SHIFT;
            withdrawn <= request_withdrawn;
            load_busy <= 1'b1;
          end
        end
        SHIFT: begin
          count <= count + 7'd1;
          withdrawn <= withdrawn || request_withdrawn;
          if (count == SHIFT_LAST) begin
            state <= SETTLE;
            count <= '0;
          end
        end
        SETTLE: begin
          count <= count + 7'd1;
          if (count == SETTLE_LAST) begin
            if (withdrawn) begin
              state <= IDLE;
              load_busy <= 1'b0;
            end else begin
              state <= UPDATE;
            end
          end
        end
        UPDATE: begin
          if (update_taken) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (update_done) begin
            state <= IDLE;
            load_busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SHIFT REGISTER
  // Tile 7's bit 14 leaves first, so after 120 shifts every tile holds its own step.
  logic [CHAIN_W-1:0] chain;

  always_ff @(posedge core_clk) begin
    if ((state == IDLE) && load_start) begin
      chain <= load_steps;
    end else if (state == SHIFT) begin
      chain <= {chain[CHAIN_W-2:0], 1'b0};
    end
  end

  // CHAIN OUTPUTS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_data <= 1'b0;
      cfg_shift <= 1'b0;
    end else begin
      cfg_data <= (state == SHIFT) && chain[CHAIN_W-1];
      cfg_shift <= state == SHIFT;
    end
  end

  // UPDATE REQUEST
  // The request falls in the cycle of update_taken, so the assembler never sees it twice.
  assign update_request = (state == UPDATE) && !update_taken;

endmodule
