// Compaction of the surviving objects into four dense lists.
module olr_compact
  import olr_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [WORD_W-1:0] casc_word,
  input  logic              casc_valid,
  input  logic              casc_update,
  input  logic              side_valid,
  input  logic [3:0]        side_tag,    // {entry, record slot}
  input  logic [59:0]       side_data,
  output logic              update_done,
  output logic              out_valid,
  output logic [3:0]        out_eg_count,
  output logic [3:0]        out_tau_count,
  output logic [3:0]        out_jet_count,
  output logic [3:0]        out_mu_count,
  output logic [255:0]      out_eg_list,
  output logic [255:0]      out_tau_list,
  output logic [255:0]      out_jet_list,
  output logic [255:0]      out_mu_list
);

  // INPUT REGISTER
  logic              word_valid;
  logic              word_update;
  logic [WORD_W-1:0] word;
  logic              word_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_update <= 1'b0;
    end else begin
      word_valid <= casc_valid;
      word_update <= casc_update;
    end
  end

  olr_clock_gate u_gate_word (
    .clk        (core_clk),
    .enable     (casc_valid),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= casc_word;
  end

  assign update_done = word_update;

  // ET AND QUALITY BUFFER
  // Two crossings deep. The entry select flips with every crossing that reaches the input
  // register and only a core reset clears it, so it stays paired with the assembler's entry.
  logic [59:0] side_store [2][NUM_SLOT];
  logic        read_entry;
  logic        read_entry_next;

  // The next entry carries the synchronous reset, so the copies in the class lists follow a
  // reset without loading the reset net themselves.
  assign read_entry_next = rst_n && (word_valid ? !read_entry : read_entry);

  always_ff @(posedge core_clk) begin
    read_entry <= read_entry_next;
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar s = 0; s < NUM_SLOT; s++) begin : g_slot
      logic        store_clk;
      logic [59:0] stored;

      olr_clock_gate u_gate (
        .clk        (core_clk),
        .enable     (side_valid && (side_tag == {1'(e), 3'(s)})),
        .test_enable(scan_en),
        .gated_clk  (store_clk)
      );

      always_ff @(posedge store_clk) begin
        stored <= side_data;
      end

      assign side_store[e][s] = stored;
    end
  end

  // CLASS LISTS
  logic [255:0] list [NUM_CLASS];
  logic [3:0]   count [NUM_CLASS];

  for (genvar c = 0; c < NUM_CLASS; c++) begin : g_class
    logic [NUM_SLOT-1:0]     survivor;
    logic [4*NUM_SLOT+3:0]   total;
    logic [3*NUM_SLOT-1:0]   rank;
    logic [3:0]              survivors;
    logic [NUM_SLOT-1:0]     mask;
    logic [32*NUM_SLOT-1:0]  record;
    logic [32*NUM_SLOT-1:0]  compacted;

    // Ranks (surviving slots below each slot) are taken from tile 7's pins into the input
    // register, because the crossbar stage has no time left for the prefix sums and the
    // channel path carries only wire.
    assign survivor = casc_word[MASK_LSB + NUM_SLOT * c +: NUM_SLOT];
    assign total[3:0] = 4'd0;

    for (genvar s = 0; s < NUM_SLOT; s++) begin : g_total
      assign total[4*s+4 +: 4] = total[4*s +: 4] + 4'(survivor[s]);

      always_ff @(posedge word_clk) begin
        rank[3*s +: 3] <= total[4*s +: 3];
      end
    end

    always_ff @(posedge word_clk) begin
      survivors <= total[4*NUM_SLOT +: 4];
    end

    // RECORDS
    assign mask = word[MASK_LSB + NUM_SLOT * c +: NUM_SLOT];

    for (genvar s = 0; s < NUM_SLOT; s++) begin : g_record
      logic [14:0] side;

      // Every class and slot has its own copy of the entry select for its 15 select inputs,
      // because one flop with about 960 loads spent most of the cycle in its buffer tree. The
      // copies are equal, so keep stops synthesis from merging them.
      logic entry_select;

      (* keep *) always_ff @(posedge core_clk) begin
        entry_select <= read_entry_next;
      end

      assign side = entry_select ? side_store[1][s][15*c +: 15] : side_store[0][s][15*c +: 15];
      assign record[32*s +: 32] = {side[4 +: ET_W],
                                   word[COORD_W * (NUM_SLOT * c + s) +: COORD_W],
                                   side[QUAL_W-1:0]};
    end

    // CROSSBAR
    // List slot j takes the surviving record of rank j. AND-OR selection leaves unused slots
    // at zero.
    always_comb begin
      compacted = '0;
      for (int j = 0; j < NUM_SLOT; j++) begin
        for (int s = 0; s < NUM_SLOT; s++) begin
          if ((s >= j) && mask[s] && (rank[3*s +: 3] == 3'(j))) begin
            compacted[32*j +: 32] = compacted[32*j +: 32] | record[32*s +: 32];
          end
        end
      end
    end

    assign list[c] = compacted;
    assign count[c] = survivors;
  end

  // OUTPUT REGISTER
  // The list registers hold the complement. The kit's flops have only QN, so every list port
  // is then driven from a QN pin through its output buffer alone, with no inverter between
  // them that placement could leave off the short path to the pin.
  logic         list_clk;
  logic [255:0] inverted_list [NUM_CLASS];

  olr_clock_gate u_gate_list (
    .clk        (core_clk),
    .enable     (word_valid),
    .test_enable(scan_en),
    .gated_clk  (list_clk)
  );

  always_ff @(posedge list_clk) begin
    for (int c = 0; c < NUM_CLASS; c++) begin
      inverted_list[c] <= ~list[c];
    end
  end

  assign out_eg_list = ~inverted_list[0];
  assign out_tau_list = ~inverted_list[1];
  assign out_jet_list = ~inverted_list[2];
  assign out_mu_list = ~inverted_list[3];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_eg_count <= '0;
      out_tau_count <= '0;
      out_jet_count <= '0;
      out_mu_count <= '0;
    end else begin
      out_valid <= word_valid;
      if (word_valid) begin
        out_eg_count <= count[0];
        out_tau_count <= count[1];
        out_jet_count <= count[2];
        out_mu_count <= count[3];
      end
    end
  end

endmodule
