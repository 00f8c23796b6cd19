// Assembly of the cascade word from the four alignment memories.
module olr_assembler
  import olr_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              running,
  input  logic              read_active,
  input  logic [2:0]        read_record_slot,
  input  logic [31:0]       read_data_eg,
  input  logic [31:0]       read_data_tau,
  input  logic [31:0]       read_data_jet,
  input  logic [31:0]       read_data_mu,
  input  logic [3:0]        read_count_eg,
  input  logic [3:0]        read_count_tau,
  input  logic [3:0]        read_count_jet,
  input  logic [3:0]        read_count_mu,
  input  logic              update_request,
  output logic              update_taken,
  output logic [WORD_W-1:0] casc_word,
  output logic              casc_valid,
  output logic              casc_update,
  output logic              side_valid,
  output logic [3:0]        side_tag,    // {entry, record slot}
  output logic [59:0]       side_data
);

  // READ DATA TIMING
  logic       data_valid;
  logic [2:0] data_slot;
  logic       entry;
  logic       launch;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_slot <= '0;
    end else begin
      data_valid <= read_active;
      data_slot <= read_record_slot;
    end
  end

  assign launch = data_valid && (data_slot == 3'd7);

  // ET buffer entry of the crossing being read; it flips with every launch and only a core
  // reset clears it, matching the entry select in the compaction unit.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry <= 1'b0;
    end else if (launch) begin
      entry <= !entry;
    end
  end

  // CLASS VIEWS
  logic [31:0] record [NUM_CLASS];
  logic [3:0]  count [NUM_CLASS];

  assign record[0] = read_data_eg;
  assign record[1] = read_data_tau;
  assign record[2] = read_data_jet;
  assign record[3] = read_data_mu;
  assign count[0] = read_count_eg;
  assign count[1] = read_count_tau;
  assign count[2] = read_count_jet;
  assign count[3] = read_count_mu;

  // OUTPUT REGISTER
  // Each record slot owns its coordinates and masks and loads in the cycle after its read, so
  // the word is complete when valid rises. Tile 0 samples the data only with valid.
  for (genvar s = 0; s < NUM_SLOT; s++) begin : g_slot
    logic slot_clk;

    olr_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (data_valid && (data_slot == 3'(s))),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    for (genvar c = 0; c < NUM_CLASS; c++) begin : g_class
      localparam int OBJ = NUM_SLOT * c + s;

      logic [COORD_W-1:0] coordinate;
      logic               mask;

      always_ff @(posedge slot_clk) begin
        coordinate <= record[c][PHI_LSB +: COORD_W];
        mask <= (count[c] > 4'(s));
      end

      assign casc_word[COORD_W*OBJ +: COORD_W] = coordinate;
      assign casc_word[MASK_LSB + OBJ] = mask;
    end
  end

  // VALID AND UPDATE
  // Without running frames a pending update leaves at once on a word with valid low. The
  // request is ignored while casc_update is high because the controller drops it only then.
  logic inject;

  assign inject = !running && update_request && !casc_update;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      casc_valid <= 1'b0;
      casc_update <= 1'b0;
    end else begin
      casc_valid <= launch;
      casc_update <= (launch && update_request) || inject;
    end
  end

  assign update_taken = casc_update;

  // SIDE CHANNEL
  assign side_valid = data_valid;
  assign side_tag = {entry, data_slot};

  for (genvar c = 0; c < NUM_CLASS; c++) begin : g_side
    assign side_data[15*c +: 15] = {record[c][ET_LSB +: ET_W], record[c][QUAL_W-1:0]};
  end

endmodule
