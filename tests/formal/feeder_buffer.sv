// PROPERTIES
// The mutant that reads buffer_full as 0 in the push term differs from the design only when a record
// arrives at a full buffer in a cycle without a pop, so that cycle must never come.
module olr_feeder_buffer_props (
  input logic       core_clk,
  input logic       rst_n,
  input logic [3:0] level,
  input logic       accept,
  input logic       buffer_full,
  input logic       pop
);

  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      level_bound: assert (level <= 4'd9);
      full_push_pops: assert (!(accept && buffer_full && !pop));
      full_push: cover (accept && buffer_full && pop);
    end
  end

endmodule

bind olr_feeder olr_feeder_buffer_props u_buffer_props (.*);

module olr_feeder_buffer_check (
  input logic        core_clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic        in_first,
  input logic [31:0] in_record,
  input logic [2:0]  other_marker,
  input logic        cmd_run,
  input logic        cmd_stop,
  input logic        cmd_clear,
  input logic [1:0]  run_ref_class,
  input logic [4:0]  run_offset_eg,
  input logic [4:0]  run_offset_tau,
  input logic [4:0]  run_offset_jet,
  input logic [4:0]  run_offset_mu
);

  // POWER-ON RESET
  // The core logic starts in reset (Filefish-OLR interface, section Resets). Nothing else is assumed.
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // READ SEQUENCER
  // The link under test is class 0. The markers of the other three links, the commands and the run
  // settings are free in every cycle, so the run may start, stop and restart wherever a reference
  // marker or a command could fall.
  logic [3:0] link_marker;
  logic       running;
  logic       armed;
  logic       run_start;
  logic [4:0] link_crossing;
  logic       first_window_end;
  logic       read_active;
  logic       count_read;
  logic [2:0] read_record_slot;
  logic [4:0] read_slot_eg;
  logic [4:0] read_slot_tau;
  logic [4:0] read_slot_jet;
  logic [4:0] read_slot_mu;

  olr_read_seq u_read_seq (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .cmd_run         (cmd_run),
    .cmd_stop        (cmd_stop),
    .run_ref_class   (run_ref_class),
    .run_offset_eg   (run_offset_eg),
    .run_offset_tau  (run_offset_tau),
    .run_offset_jet  (run_offset_jet),
    .run_offset_mu   (run_offset_mu),
    .link_marker     (link_marker),
    .status_running  (running),
    .status_armed    (armed),
    .run_start       (run_start),
    .link_crossing   (link_crossing),
    .first_window_end(first_window_end),
    .read_active     (read_active),
    .count_read      (count_read),
    .read_record_slot(read_record_slot),
    .read_slot_eg    (read_slot_eg),
    .read_slot_tau   (read_slot_tau),
    .read_slot_jet   (read_slot_jet),
    .read_slot_mu    (read_slot_mu)
  );

  // FEEDER UNDER TEST
  logic        marker;
  logic [3:0]  read_count;
  logic        sram_read;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_write_data;
  logic        marker_error;
  logic        overflow_error;

  assign link_marker = {other_marker, marker};

  olr_feeder u_feeder (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_record       (in_record),
    .marker          (marker),
    .run_start       (run_start),
    .running         (running),
    .link_crossing   (link_crossing),
    .first_window_end(first_window_end),
    .read_active     (read_active),
    .count_read      (count_read),
    .read_slot       (read_slot_eg),
    .read_record_slot(read_record_slot),
    .read_count      (read_count),
    .sram_read       (sram_read),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .cmd_clear       (cmd_clear),
    .marker_error    (marker_error),
    .overflow_error  (overflow_error)
  );

endmodule
