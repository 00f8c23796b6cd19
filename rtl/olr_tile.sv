// One step of the overlap-removal cascade.
module olr_tile
  import olr_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic [WORD_W-1:0] casc_in,
  input  logic              casc_in_valid,
  input  logic              casc_in_update,
  output logic [WORD_W-1:0] casc_out,
  output logic              casc_out_valid,
  output logic              casc_out_update,
  input  logic              cfg_in_data,
  input  logic              cfg_in_shift,
  output logic              cfg_out_data,
  output logic              cfg_out_shift,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]        scan_in,          // read only after scan stitching
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]        scan_out,
  input  logic              scan_en_in,
  input  logic              test_mode_in,
  output logic              scan_en_out,
  output logic              test_mode_out
);

  // TEST FEEDTHROUGH
  assign scan_out = '0;
  assign scan_en_out = scan_en_in;
  assign test_mode_out = test_mode_in;

  // VALID AND UPDATE
  logic e0_valid;
  logic e0_update;
  logic e1_valid;
  logic e1_update;
  logic e2_valid;
  logic e2_update;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      e0_update <= 1'b0;
      e1_valid <= 1'b0;
      e1_update <= 1'b0;
      e2_valid <= 1'b0;
      e2_update <= 1'b0;
      casc_out_valid <= 1'b0;
      casc_out_update <= 1'b0;
    end else begin
      e0_valid <= casc_in_valid;
      e0_update <= casc_in_update;
      e1_valid <= e0_valid;
      e1_update <= e0_update;
      e2_valid <= e1_valid;
      e2_update <= e1_update;
      casc_out_valid <= e2_valid;
      casc_out_update <= e2_update;
    end
  end

  // CLOCK GATES
  logic e0_clk;
  logic e1_clk;
  logic e2_clk;
  logic e3_clk;

  olr_clock_gate u_gate_e0 (
    .clk        (core_clk),
    .enable     (casc_in_valid),
    .test_enable(scan_en_in),
    .gated_clk  (e0_clk)
  );

  olr_clock_gate u_gate_e1 (
    .clk        (core_clk),
    .enable     (e0_valid),
    .test_enable(scan_en_in),
    .gated_clk  (e1_clk)
  );

  olr_clock_gate u_gate_e2 (
    .clk        (core_clk),
    .enable     (e1_valid),
    .test_enable(scan_en_in),
    .gated_clk  (e2_clk)
  );

  olr_clock_gate u_gate_e3 (
    .clk        (core_clk),
    .enable     (e2_valid),
    .test_enable(scan_en_in),
    .gated_clk  (e3_clk)
  );

  // STEP CONFIGURATION
  // The active step loads in the edge that captures a word with update set (valid or not), so that word's own E1
  // already uses the new step. Every stage reads the active step directly, which is safe only because words are at
  // least 4 cycles apart: a word leaves E3 before the next update can arrive.
  logic [STEP_W-1:0] step;
  logic [1:0]        killer_class;
  logic [1:0]        victim_class;
  logic [THR_W-1:0]  threshold;
  logic              step_enable;
  logic              same_class;

  olr_tile_config u_config (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .cfg_in_data  (cfg_in_data),
    .cfg_in_shift (cfg_in_shift),
    .update       (casc_in_update),
    .cfg_out_data (cfg_out_data),
    .cfg_out_shift(cfg_out_shift),
    .step         (step)
  );

  assign killer_class = step[STEP_KILLER_LSB +: 2];
  assign victim_class = step[STEP_VICTIM_LSB +: 2];
  assign threshold = step[STEP_THR_LSB +: THR_W];
  assign step_enable = step[STEP_EN_BIT];
  assign same_class = killer_class == victim_class;

  // E0
  logic [WORD_W-1:0]   e0_word;
  logic [COORD_W-1:0]  e0_coord [NUM_CLASS][NUM_SLOT];
  logic [NUM_SLOT-1:0] e0_mask [NUM_CLASS];

  always_ff @(posedge e0_clk) begin
    e0_word <= casc_in;
  end

  for (genvar c = 0; c < NUM_CLASS; c++) begin : g_unpack_class
    assign e0_mask[c] = e0_word[MASK_LSB + NUM_SLOT * c +: NUM_SLOT];
    for (genvar s = 0; s < NUM_SLOT; s++) begin : g_unpack_slot
      assign e0_coord[c][s] = e0_word[COORD_W * (NUM_SLOT * c + s) +: COORD_W];
    end
  end

  // CLASS SELECT
  // A killer is selected once per slot and its coordinates are broadcast to all eight victim rows.
  logic [COORD_W-1:0] killer_coord [NUM_SLOT];
  logic [COORD_W-1:0] victim_coord [NUM_SLOT];

  for (genvar s = 0; s < NUM_SLOT; s++) begin : g_select
    assign killer_coord[s] = e0_coord[killer_class][s];
    assign victim_coord[s] = e0_coord[victim_class][s];
  end

  // E1 KILLER MASKS
  logic [NUM_SLOT-1:0] killer_mask_e1;

  always_ff @(posedge e1_clk) begin
    killer_mask_e1 <= e0_mask[killer_class];
  end

  // PAIR ARRAY
  logic [NUM_SLOT-1:0] fire [NUM_SLOT];   // fire[victim][killer]

  for (genvar v = 0; v < NUM_SLOT; v++) begin : g_victim
    for (genvar k = 0; k < NUM_SLOT; k++) begin : g_killer
      logic qualify;

      if (k == v) begin : g_diagonal
        assign qualify = killer_mask_e1[k] & ~same_class;
      end else begin : g_cross
        assign qualify = killer_mask_e1[k];
      end

      olr_pair u_pair (
        .e1_clk      (e1_clk),
        .e2_clk      (e2_clk),
        .killer_coord(killer_coord[k]),
        .victim_coord(victim_coord[v]),
        .threshold   (threshold),
        .qualify     (qualify),
        .fire        (fire[v][k])
      );
    end
  end

  // VICTIM CLEAR
  logic [NUM_SLOT-1:0] removed;
  logic [NUM_SLOT-1:0] e3_mask [NUM_CLASS];

  for (genvar v = 0; v < NUM_SLOT; v++) begin : g_removed
    assign removed[v] = step_enable & (|fire[v]);
  end

  for (genvar c = 0; c < NUM_CLASS; c++) begin : g_clear
    assign e3_mask[c] = (victim_class == c) ? (e0_mask[c] & ~removed) : e0_mask[c];
  end

  // E3
  // Coordinates and untouched masks come straight from E0, which still holds the word because words are at least 4 cycles apart.
  always_ff @(posedge e3_clk) begin
    casc_out[MASK_LSB-1:0] <= e0_word[MASK_LSB-1:0];
    for (int c = 0; c < NUM_CLASS; c++) begin
      casc_out[MASK_LSB + NUM_SLOT * c +: NUM_SLOT] <= e3_mask[c];
    end
  end

endmodule
