// Top level of the overlap-removal engine.
module olr_top
  import olr_pkg::*;
(
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,
  input  logic         in_eg_valid,
  input  logic         in_tau_valid,
  input  logic         in_jet_valid,
  input  logic         in_mu_valid,
  input  logic         in_eg_first,
  input  logic         in_tau_first,
  input  logic         in_jet_first,
  input  logic         in_mu_first,
  input  logic [31:0]  in_eg_record,
  input  logic [31:0]  in_tau_record,
  input  logic [31:0]  in_jet_record,
  input  logic [31:0]  in_mu_record,
  output logic         out_valid,
  output logic [3:0]   out_eg_count,
  output logic [3:0]   out_tau_count,
  output logic [3:0]   out_jet_count,
  output logic [3:0]   out_mu_count,
  output logic [255:0] out_eg_list,
  output logic [255:0] out_tau_list,
  output logic [255:0] out_jet_list,
  output logic [255:0] out_mu_list,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,            // chain 8 is stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  // CORE RESET
  logic                core_rst_sync_n;
  logic                core_rst_n_q;       // top's own core logic
  logic [NUM_TILE-1:0] tile_rst_n_q;       // one flop under each tile

  olr_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  // The flops are kept because synthesis would merge these identical registers into one, and the
  // floorplan places one under each tile.
  (* keep *)
  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_sync_n;
  end

  for (genvar k = 0; k < NUM_TILE; k++) begin : g_tile_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      tile_rst_n_q[k] <= core_rst_sync_n;
    end
  end

  // APB RESET
  logic apb_rst_sync_n;
  logic apb_rst_n_q;

  olr_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(apb_rst_sync_n)
  );

  always_ff @(posedge apb_clk) begin
    apb_rst_n_q <= apb_rst_sync_n;
  end

  // APB REGISTERS
  logic               request;
  logic [3:0]         request_command;
  logic [CHAIN_W-1:0] step_settings;
  logic [1:0]         ref_class;
  logic [4:0]         offset_eg;
  logic [4:0]         offset_tau;
  logic [4:0]         offset_jet;
  logic [4:0]         offset_mu;
  logic               apb_ready;
  logic               acknowledge;
  logic               refused;
  logic [9:0]         core_status;
  logic               core_ready;
  logic               load_busy;

  olr_apb u_apb (
    .apb_clk        (apb_clk),
    .rst_n          (apb_rst_n_q),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_command(request_command),
    .step_settings  (step_settings),
    .ref_class      (ref_class),
    .offset_eg      (offset_eg),
    .offset_tau     (offset_tau),
    .offset_jet     (offset_jet),
    .offset_mu      (offset_mu),
    .apb_ready      (apb_ready),
    .acknowledge    (acknowledge),
    .refused        (refused),
    .core_status    (core_status),
    .core_ready     (core_ready),
    .load_busy      (load_busy)
  );

  // COMMAND HANDSHAKE
  logic               cmd_run;
  logic               cmd_stop;
  logic               cmd_clear;
  logic [1:0]         run_ref_class;
  logic [4:0]         run_offset_eg;
  logic [4:0]         run_offset_tau;
  logic [4:0]         run_offset_jet;
  logic [4:0]         run_offset_mu;
  logic               status_running;
  logic               status_armed;
  logic [3:0]         status_marker_err;
  logic [3:0]         status_overflow_err;
  logic               load_start;
  logic [CHAIN_W-1:0] load_steps;
  logic               request_withdrawn;

  olr_cmd_sync u_cmd_sync (
    .core_clk           (core_clk),
    .rst_n              (core_rst_n_q),
    .request            (request),
    .request_command    (request_command),
    .step_settings      (step_settings),
    .ref_class          (ref_class),
    .offset_eg          (offset_eg),
    .offset_tau         (offset_tau),
    .offset_jet         (offset_jet),
    .offset_mu          (offset_mu),
    .apb_ready          (apb_ready),
    .acknowledge        (acknowledge),
    .refused            (refused),
    .core_status        (core_status),
    .core_ready         (core_ready),
    .cmd_run            (cmd_run),
    .cmd_stop           (cmd_stop),
    .cmd_clear          (cmd_clear),
    .run_ref_class      (run_ref_class),
    .run_offset_eg      (run_offset_eg),
    .run_offset_tau     (run_offset_tau),
    .run_offset_jet     (run_offset_jet),
    .run_offset_mu      (run_offset_mu),
    .status_running     (status_running),
    .status_armed       (status_armed),
    .status_marker_err  (status_marker_err),
    .status_overflow_err(status_overflow_err),
    .load_start         (load_start),
    .load_steps         (load_steps),
    .request_withdrawn  (request_withdrawn),
    .load_busy          (load_busy)
  );

  // CHAIN CONTROLLER
  logic cfg_data;
  logic cfg_shift;
  logic update_request;
  logic update_taken;
  logic update_done;

  olr_cfg_ctrl u_cfg_ctrl (
    .core_clk         (core_clk),
    .rst_n            (core_rst_n_q),
    .load_start       (load_start),
    .load_steps       (load_steps),
    .request_withdrawn(request_withdrawn),
    .load_busy        (load_busy),
    .cfg_data         (cfg_data),
    .cfg_shift        (cfg_shift),
    .update_request   (update_request),
    .update_taken     (update_taken),
    .update_done      (update_done)
  );

  // READ SEQUENCER
  logic [3:0] link_marker;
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
    .rst_n           (core_rst_n_q),
    .cmd_run         (cmd_run),
    .cmd_stop        (cmd_stop),
    .run_ref_class   (run_ref_class),
    .run_offset_eg   (run_offset_eg),
    .run_offset_tau  (run_offset_tau),
    .run_offset_jet  (run_offset_jet),
    .run_offset_mu   (run_offset_mu),
    .link_marker     (link_marker),
    .status_running  (status_running),
    .status_armed    (status_armed),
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

  // FEEDER AND MEMORY EG
  logic [3:0]  read_count_eg;
  logic        sram_read_eg;
  logic        sram_write_eg;
  logic [7:0]  sram_address_eg;
  logic [31:0] sram_write_data_eg;
  logic [31:0] read_data_eg;

  olr_feeder u_feeder_eg (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n_q),
    .scan_en         (scan_en),
    .in_valid        (in_eg_valid),
    .in_first        (in_eg_first),
    .in_record       (in_eg_record),
    .marker          (link_marker[0]),
    .run_start       (run_start),
    .running         (status_running),
    .link_crossing   (link_crossing),
    .first_window_end(first_window_end),
    .read_active     (read_active),
    .count_read      (count_read),
    .read_slot       (read_slot_eg),
    .read_record_slot(read_record_slot),
    .read_count      (read_count_eg),
    .sram_read       (sram_read_eg),
    .sram_write      (sram_write_eg),
    .sram_address    (sram_address_eg),
    .sram_write_data (sram_write_data_eg),
    .cmd_clear       (cmd_clear),
    .marker_error    (status_marker_err[0]),
    .overflow_error  (status_overflow_err[0])
  );

  olr_sram u_sram_eg (
    .core_clk    (core_clk),
    .read_enable (sram_read_eg),
    .write_enable(sram_write_eg),
    .address     (sram_address_eg),
    .write_data  (sram_write_data_eg),
    .read_data   (read_data_eg)
  );

  // FEEDER AND MEMORY TAU
  logic [3:0]  read_count_tau;
  logic        sram_read_tau;
  logic        sram_write_tau;
  logic [7:0]  sram_address_tau;
  logic [31:0] sram_write_data_tau;
  logic [31:0] read_data_tau;

  olr_feeder u_feeder_tau (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n_q),
    .scan_en         (scan_en),
    .in_valid        (in_tau_valid),
    .in_first        (in_tau_first),
    .in_record       (in_tau_record),
    .marker          (link_marker[1]),
    .run_start       (run_start),
    .running         (status_running),
    .link_crossing   (link_crossing),
    .first_window_end(first_window_end),
    .read_active     (read_active),
    .count_read      (count_read),
    .read_slot       (read_slot_tau),
    .read_record_slot(read_record_slot),
    .read_count      (read_count_tau),
    .sram_read       (sram_read_tau),
    .sram_write      (sram_write_tau),
    .sram_address    (sram_address_tau),
    .sram_write_data (sram_write_data_tau),
    .cmd_clear       (cmd_clear),
    .marker_error    (status_marker_err[1]),
    .overflow_error  (status_overflow_err[1])
  );

  olr_sram u_sram_tau (
    .core_clk    (core_clk),
    .read_enable (sram_read_tau),
    .write_enable(sram_write_tau),
    .address     (sram_address_tau),
    .write_data  (sram_write_data_tau),
    .read_data   (read_data_tau)
  );

  // FEEDER AND MEMORY JET
  logic [3:0]  read_count_jet;
  logic        sram_read_jet;
  logic        sram_write_jet;
  logic [7:0]  sram_address_jet;
  logic [31:0] sram_write_data_jet;
  logic [31:0] read_data_jet;

  olr_feeder u_feeder_jet (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n_q),
    .scan_en         (scan_en),
    .in_valid        (in_jet_valid),
    .in_first        (in_jet_first),
    .in_record       (in_jet_record),
    .marker          (link_marker[2]),
    .run_start       (run_start),
    .running         (status_running),
    .link_crossing   (link_crossing),
    .first_window_end(first_window_end),
    .read_active     (read_active),
    .count_read      (count_read),
    .read_slot       (read_slot_jet),
    .read_record_slot(read_record_slot),
    .read_count      (read_count_jet),
    .sram_read       (sram_read_jet),
    .sram_write      (sram_write_jet),
    .sram_address    (sram_address_jet),
    .sram_write_data (sram_write_data_jet),
    .cmd_clear       (cmd_clear),
    .marker_error    (status_marker_err[2]),
    .overflow_error  (status_overflow_err[2])
  );

  olr_sram u_sram_jet (
    .core_clk    (core_clk),
    .read_enable (sram_read_jet),
    .write_enable(sram_write_jet),
    .address     (sram_address_jet),
    .write_data  (sram_write_data_jet),
    .read_data   (read_data_jet)
  );

  // FEEDER AND MEMORY MU
  logic [3:0]  read_count_mu;
  logic        sram_read_mu;
  logic        sram_write_mu;
  logic [7:0]  sram_address_mu;
  logic [31:0] sram_write_data_mu;
  logic [31:0] read_data_mu;

  olr_feeder u_feeder_mu (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n_q),
    .scan_en         (scan_en),
    .in_valid        (in_mu_valid),
    .in_first        (in_mu_first),
    .in_record       (in_mu_record),
    .marker          (link_marker[3]),
    .run_start       (run_start),
    .running         (status_running),
    .link_crossing   (link_crossing),
    .first_window_end(first_window_end),
    .read_active     (read_active),
    .count_read      (count_read),
    .read_slot       (read_slot_mu),
    .read_record_slot(read_record_slot),
    .read_count      (read_count_mu),
    .sram_read       (sram_read_mu),
    .sram_write      (sram_write_mu),
    .sram_address    (sram_address_mu),
    .sram_write_data (sram_write_data_mu),
    .cmd_clear       (cmd_clear),
    .marker_error    (status_marker_err[3]),
    .overflow_error  (status_overflow_err[3])
  );

  olr_sram u_sram_mu (
    .core_clk    (core_clk),
    .read_enable (sram_read_mu),
    .write_enable(sram_write_mu),
    .address     (sram_address_mu),
    .write_data  (sram_write_data_mu),
    .read_data   (read_data_mu)
  );

  // ASSEMBLER
  logic [WORD_W-1:0] casc_word [NUM_TILE+1];
  logic              casc_valid [NUM_TILE+1];
  logic              casc_update [NUM_TILE+1];
  logic              side_valid;
  logic [3:0]        side_tag;
  logic [59:0]       side_data;

  olr_assembler u_assembler (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n_q),
    .scan_en         (scan_en),
    .running         (status_running),
    .read_active     (read_active),
    .read_record_slot(read_record_slot),
    .read_data_eg    (read_data_eg),
    .read_data_tau   (read_data_tau),
    .read_data_jet   (read_data_jet),
    .read_data_mu    (read_data_mu),
    .read_count_eg   (read_count_eg),
    .read_count_tau  (read_count_tau),
    .read_count_jet  (read_count_jet),
    .read_count_mu   (read_count_mu),
    .update_request  (update_request),
    .update_taken    (update_taken),
    .casc_word       (casc_word[0]),
    .casc_valid      (casc_valid[0]),
    .casc_update     (casc_update[0]),
    .side_valid      (side_valid),
    .side_tag        (side_tag),
    .side_data       (side_data)
  );

  // SIDE CHANNEL
  logic        side_out_valid;
  logic [3:0]  side_out_tag;
  logic [59:0] side_out_data;

  olr_side_channel u_side_channel (
    .core_clk (core_clk),
    .rst_n    (core_rst_n_q),
    .scan_en  (scan_en),
    .in_valid (side_valid),
    .in_tag   (side_tag),
    .in_data  (side_data),
    .out_valid(side_out_valid),
    .out_tag  (side_out_tag),
    .out_data (side_out_data)
  );

  // TILE ROW
  // Tile 7's chain and test outputs end at the row's east edge.
  // verilator lint_off UNUSEDSIGNAL
  logic [NUM_TILE:0] cfg_data_chain;
  logic [NUM_TILE:0] cfg_shift_chain;
  logic [NUM_TILE:0] scan_en_chain;
  logic [NUM_TILE:0] test_mode_chain;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]        scan_chain [NUM_TILE+1];

  assign cfg_data_chain[0] = cfg_data;
  assign cfg_shift_chain[0] = cfg_shift;
  assign scan_chain[0] = scan_in[7:0];
  assign scan_en_chain[0] = scan_en;
  assign test_mode_chain[0] = test_mode;

  olr_tile u_tile_0 (
    .core_clk       (core_clk),
    .rst_n          (tile_rst_n_q[0]),
    .casc_in        (casc_word[0]),
    .casc_in_valid  (casc_valid[0]),
    .casc_in_update (casc_update[0]),
    .casc_out       (casc_word[1]),
    .casc_out_valid (casc_valid[1]),
    .casc_out_update(casc_update[1]),
    .cfg_in_data    (cfg_data_chain[0]),
    .cfg_in_shift   (cfg_shift_chain[0]),
    .cfg_out_data   (cfg_data_chain[1]),
    .cfg_out_shift  (cfg_shift_chain[1]),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1]),
    .scan_en_in     (scan_en_chain[0]),
    .test_mode_in   (test_mode_chain[0]),
    .scan_en_out    (scan_en_chain[1]),
    .test_mode_out  (test_mode_chain[1])
  );

  olr_tile u_tile_1 (
    .core_clk       (core_clk),
    .rst_n          (tile_rst_n_q[1]),
    .casc_in        (casc_word[1]),
    .casc_in_valid  (casc_valid[1]),
    .casc_in_update (casc_update[1]),
    .casc_out       (casc_word[2]),
    .casc_out_valid (casc_valid[2]),
    .casc_out_update(casc_update[2]),
    .cfg_in_data    (cfg_data_chain[1]),
    .cfg_in_shift   (cfg_shift_chain[1]),
    .cfg_out_data   (cfg_data_chain[2]),
    .cfg_out_shift  (cfg_shift_chain[2]),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2]),
    .scan_en_in     (scan_en_chain[1]),
    .test_mode_in   (test_mode_chain[1]),
    .scan_en_out    (scan_en_chain[2]),
    .test_mode_out  (test_mode_chain[2])
  );

  olr_tile u_tile_2 (
    .core_clk       (core_clk),
    .rst_n          (tile_rst_n_q[2]),
    .casc_in        (casc_word[2]),
    .casc_in_valid  (casc_valid[2]),
    .casc_in_update (casc_update[2]),
    .casc_out       (casc_word[3]),
    .casc_out_valid (casc_valid[3]),
    .casc_out_update(casc_update[3]),
    .cfg_in_data    (cfg_data_chain[2]),
    .cfg_in_shift   (cfg_shift_chain[2]),
    .cfg_out_data   (cfg_data_chain[3]),
    .cfg_out_shift  (cfg_shift_chain[3]),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3]),
    .scan_en_in     (scan_en_chain[2]),
    .test_mode_in   (test_mode_chain[2]),
    .scan_en_out    (scan_en_chain[3]),
    .test_mode_out  (test_mode_chain[3])
  );

  olr_tile u_tile_3 (
    .core_clk       (core_clk),
    .rst_n          (tile_rst_n_q[3]),
    .casc_in        (casc_word[3]),
    .casc_in_valid  (casc_valid[3]),
    .casc_in_update (casc_update[3]),
    .casc_out       (casc_word[4]),
    .casc_out_valid (casc_valid[4]),
    .casc_out_update(casc_update[4]),
    .cfg_in_data    (cfg_data_chain[3]),
    .cfg_in_shift   (cfg_shift_chain[3]),
    .cfg_out_data   (cfg_data_chain[4]),
    .cfg_out_shift  (cfg_shift_chain[4]),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4]),
    .scan_en_in     (scan_en_chain[3]),
    .test_mode_in   (test_mode_chain[3]),
    .scan_en_out    (scan_en_chain[4]),
    .test_mode_out  (test_mode_chain[4])
  );

  olr_tile u_tile_4 (
    .core_clk       (core_clk),
    .rst_n          (tile_rst_n_q[4]),
    .casc_in        (casc_word[4]),
    .casc_in_valid  (casc_valid[4]),
    .casc_in_update (casc_update[4]),
    .casc_out       (casc_word[5]),
    .casc_out_valid (casc_valid[5]),
    .casc_out_update(casc_update[5]),
    .cfg_in_data    (cfg_data_chain[4]),
    .cfg_in_shift   (cfg_shift_chain[4]),
    .cfg_out_data   (cfg_data_chain[5]),
    .cfg_out_shift  (cfg_shift_chain[5]),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5]),
    .scan_en_in     (scan_en_chain[4]),
    .test_mode_in   (test_mode_chain[4]),
    .scan_en_out    (scan_en_chain[5]),
    .test_mode_out  (test_mode_chain[5])
  );

  olr_tile u_tile_5 (
    .core_clk       (core_clk),
    .rst_n          (tile_rst_n_q[5]),
    .casc_in        (casc_word[5]),
    .casc_in_valid  (casc_valid[5]),
    .casc_in_update (casc_update[5]),
    .casc_out       (casc_word[6]),
    .casc_out_valid (casc_valid[6]),
    .casc_out_update(casc_update[6]),
    .cfg_in_data    (cfg_data_chain[5]),
    .cfg_in_shift   (cfg_shift_chain[5]),
    .cfg_out_data   (cfg_data_chain[6]),
    .cfg_out_shift  (cfg_shift_chain[6]),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6]),
    .scan_en_in     (scan_en_chain[5]),
    .test_mode_in   (test_mode_chain[5]),
    .scan_en_out    (scan_en_chain[6]),
    .test_mode_out  (test_mode_chain[6])
  );

  olr_tile u_tile_6 (
    .core_clk       (core_clk),
    .rst_n          (tile_rst_n_q[6]),
    .casc_in        (casc_word[6]),
    .casc_in_valid  (casc_valid[6]),
    .casc_in_update (casc_update[6]),
    .casc_out       (casc_word[7]),
    .casc_out_valid (casc_valid[7]),
    .casc_out_update(casc_update[7]),
    .cfg_in_data    (cfg_data_chain[6]),
    .cfg_in_shift   (cfg_shift_chain[6]),
    .cfg_out_data   (cfg_data_chain[7]),
    .cfg_out_shift  (cfg_shift_chain[7]),
    .scan_in        (scan_chain[6]),
    .scan_out       (scan_chain[7]),
    .scan_en_in     (scan_en_chain[6]),
    .test_mode_in   (test_mode_chain[6]),
    .scan_en_out    (scan_en_chain[7]),
    .test_mode_out  (test_mode_chain[7])
  );

  olr_tile u_tile_7 (
    .core_clk       (core_clk),
    .rst_n          (tile_rst_n_q[7]),
    .casc_in        (casc_word[7]),
    .casc_in_valid  (casc_valid[7]),
    .casc_in_update (casc_update[7]),
    .casc_out       (casc_word[8]),
    .casc_out_valid (casc_valid[8]),
    .casc_out_update(casc_update[8]),
    .cfg_in_data    (cfg_data_chain[7]),
    .cfg_in_shift   (cfg_shift_chain[7]),
    .cfg_out_data   (cfg_data_chain[8]),
    .cfg_out_shift  (cfg_shift_chain[8]),
    .scan_in        (scan_chain[7]),
    .scan_out       (scan_chain[8]),
    .scan_en_in     (scan_en_chain[7]),
    .test_mode_in   (test_mode_chain[7]),
    .scan_en_out    (scan_en_chain[8]),
    .test_mode_out  (test_mode_chain[8])
  );

  // COMPACTION
  olr_compact u_compact (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .casc_word    (casc_word[NUM_TILE]),
    .casc_valid   (casc_valid[NUM_TILE]),
    .casc_update  (casc_update[NUM_TILE]),
    .side_valid   (side_out_valid),
    .side_tag     (side_out_tag),
    .side_data    (side_out_data),
    .update_done  (update_done),
    .out_valid    (out_valid),
    .out_eg_count (out_eg_count),
    .out_tau_count(out_tau_count),
    .out_jet_count(out_jet_count),
    .out_mu_count (out_mu_count),
    .out_eg_list  (out_eg_list),
    .out_tau_list (out_tau_list),
    .out_jet_list (out_jet_list),
    .out_mu_list  (out_mu_list)
  );

  // SCAN OUTPUTS
  // Chain 8 of the APB flops has no RTL path, and the stitch script drives its output.
  assign scan_out[7:0] = scan_chain[NUM_TILE];
  assign scan_out[8] = 1'b0;

endmodule
