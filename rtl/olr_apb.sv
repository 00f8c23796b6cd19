// APB register block and the apb_clk side of the command handshake.
module olr_apb
  import olr_pkg::*;
(
  input  logic               apb_clk,
  input  logic               rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]        apb_paddr,         // word aligned, bits 1:0 ignored
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [31:0]        apb_pwdata,        // only the fields of the register map are kept
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,
  output logic               request,
  output logic [3:0]         request_command,   // {clear, stop, run, load}, zero fetches status only
  output logic [CHAIN_W-1:0] step_settings,
  output logic [1:0]         ref_class,
  output logic [4:0]         offset_eg,
  output logic [4:0]         offset_tau,
  output logic [4:0]         offset_jet,
  output logic [4:0]         offset_mu,
  output logic               apb_ready,
  input  logic               acknowledge,       // core_clk
  input  logic               refused,           // core_clk, held while acknowledge is high
  input  logic [9:0]         core_status,       // core_clk, held while acknowledge is high
  input  logic               core_ready,        // core_clk
  input  logic               load_busy          // core_clk
);

  localparam logic [9:0] WORD_CTRL   = 10'd0;
  localparam logic [9:0] WORD_STATUS = 10'd1;
  localparam logic [9:0] WORD_REF    = 10'd2;
  localparam logic [9:0] WORD_OFFSET = 10'd3;
  localparam logic [9:0] WORD_STEP   = 10'd4;

  localparam int CMD_LOAD  = 0;
  localparam int CMD_CLEAR = 3;

  // CORE SIGNAL SYNCHRONIZERS
  logic acknowledge_sync;
  logic core_ready_sync;
  logic load_busy_sync;

  olr_sync u_acknowledge_sync (
    .clk     (apb_clk),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  olr_sync u_core_ready_sync (
    .clk     (apb_clk),
    .data_in (core_ready),
    .data_out(core_ready_sync)
  );

  olr_sync u_load_busy_sync (
    .clk     (apb_clk),
    .data_in (load_busy),
    .data_out(load_busy_sync)
  );

  // ADDRESS DECODE
  logic [9:0] word;
  logic [2:0] step_index;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_ref;
  logic       hit_offset;
  logic       hit_step;

  assign word = apb_paddr[11:2];
  assign step_index = word[2:0] - WORD_STEP[2:0];
  assign hit_ctrl = word == WORD_CTRL;
  assign hit_status = word == WORD_STATUS;
  assign hit_ref = word == WORD_REF;
  assign hit_offset = word == WORD_OFFSET;
  assign hit_step = (word >= WORD_STEP) && (word < WORD_STEP + 10'(NUM_TILE));

  // WRITE CHECKS
  logic [3:0]       command;
  logic             command_none;
  logic             command_single;
  logic [THR_W-1:0] write_threshold;
  logic             threshold_legal;

  assign command = apb_pwdata[3:0];
  assign command_none = command == 4'd0;
  assign command_single = (command & (command - 4'd1)) == 4'd0;
  assign write_threshold = apb_pwdata[13:4];
  assign threshold_legal = write_threshold <= THR_W'(THR_MAX);

  // LOAD IN PROGRESS
  // The core's own load_busy arrives a few cycles after the LOAD transfer has completed, so the block
  // holds its own flag from that completion until the synchronized level takes over.
  logic load_started;
  logic load_in_progress;

  assign load_in_progress = load_started || load_busy_sync;

  // TRANSFER START
  // A transfer starts on the first cycle with PSEL high that belongs to no transfer yet. Normally that is the
  // setup phase, but a transfer whose setup phase fell inside the reset is still taken, one cycle late.
  logic start;
  logic active;
  logic transfer_done;
  logic immediate;
  logic immediate_error;
  logic start_handshake;
  logic write_ref;
  logic write_offset;
  logic write_step;

  assign start = apb_psel && !active;
  assign transfer_done = apb_psel && apb_penable && apb_pready;

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (transfer_done) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end
  end

  always_comb begin
    immediate = 1'b1;
    immediate_error = 1'b0;
    start_handshake = 1'b0;
    write_ref = 1'b0;
    write_offset = 1'b0;
    write_step = 1'b0;

    if (apb_pwrite) begin
      if (hit_ctrl) begin
        if (!command_none) begin
          if (!command_single || !core_ready_sync || (command[CMD_LOAD] && load_in_progress)) begin
            immediate_error = 1'b1;
          end else begin
            immediate = 1'b0;
            start_handshake = 1'b1;
          end
        end
      end else if (hit_ref) begin
        write_ref = 1'b1;
      end else if (hit_offset) begin
        write_offset = 1'b1;
      end else if (hit_step) begin
        if (!threshold_legal || load_in_progress) begin
          immediate_error = 1'b1;
        end else begin
          write_step = 1'b1;
        end
      end else begin
        immediate_error = 1'b1;
      end
    end else begin
      if (hit_status && core_ready_sync) begin
        immediate = 1'b0;
        start_handshake = 1'b1;
      end else if (!(hit_ctrl || hit_status || hit_ref || hit_offset || hit_step)) begin
        immediate_error = 1'b1;
      end
    end
  end

  // READ DATA
  logic [STEP_W-1:0] step_read;
  logic [31:0]       register_read;
  logic [31:0]       status_local;
  logic              core_reset_seen;

  assign step_read = step_settings[STEP_W * step_index +: STEP_W];
  assign status_local = {27'd0, core_reset_seen, !core_ready_sync, load_in_progress, 2'b00};

  always_comb begin
    register_read = '0;
    if (hit_status) begin
      register_read = status_local;
    end else if (hit_ref) begin
      register_read = {30'd0, ref_class};
    end else if (hit_offset) begin
      register_read = {3'd0, offset_mu, 3'd0, offset_jet, 3'd0, offset_tau, 3'd0, offset_eg};
    end else if (hit_step) begin
      register_read = {15'd0, step_read[STEP_EN_BIT], 2'b00, step_read[STEP_EN_BIT-1:0]};
    end
  end

  // SETTINGS
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      ref_class <= '0;
      offset_eg <= 5'd2;
      offset_tau <= 5'd2;
      offset_jet <= 5'd2;
      offset_mu <= 5'd2;
    end else if (start) begin
      if (write_ref) begin
        ref_class <= apb_pwdata[1:0];
      end
      if (write_offset) begin
        offset_eg <= apb_pwdata[4:0];
        offset_tau <= apb_pwdata[12:8];
        offset_jet <= apb_pwdata[20:16];
        offset_mu <= apb_pwdata[28:24];
      end
    end
  end

  // STEP REGISTERS
  // Every step has its own register and write enable. A write through a variable part-select of
  // step_settings is avoided because Yosys turns it into a part-select with a negative start, and
  // the netlist simulation then reads it as zero.
  for (genvar k = 0; k < NUM_TILE; k++) begin : g_step
    logic [STEP_W-1:0] step;

    always_ff @(posedge apb_clk) begin
      if (!rst_n) begin
        step <= '0;
      end else if (start && write_step && (step_index == 3'(k))) begin
        step <= {apb_pwdata[16], apb_pwdata[13:0]};
      end
    end

    assign step_settings[STEP_W * k +: STEP_W] = step;
  end

  // HANDSHAKE
  // A request is raised only after the previous acknowledge has fallen. The transfer ends with an error at
  // once when the core goes into reset, because the core cannot answer then.
  logic pending;
  logic fetch_status;
  logic answered;
  logic abandoned;

  assign answered = pending && request && acknowledge_sync;
  assign abandoned = pending && !core_ready_sync;

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      fetch_status <= 1'b0;
      request <= 1'b0;
      request_command <= '0;
    end else if (start && start_handshake) begin
      pending <= 1'b1;
      fetch_status <= !apb_pwrite;
      request <= !acknowledge_sync;
      request_command <= apb_pwrite ? command : 4'd0;
    end else if (abandoned || answered) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (pending && !request && !acknowledge_sync) begin
      request <= 1'b1;
    end
  end

  // RESPONSE
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (transfer_done) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (start && immediate) begin
      apb_pready <= 1'b1;
      apb_pslverr <= immediate_error;
      apb_prdata <= (apb_pwrite || immediate_error) ? 32'd0 : register_read;
    end else if (abandoned) begin
      apb_pready <= 1'b1;
      apb_pslverr <= !fetch_status;
      apb_prdata <= fetch_status ? status_local : 32'd0;
    end else if (answered) begin
      apb_pready <= 1'b1;
      apb_pslverr <= !fetch_status && refused;
      apb_prdata <= fetch_status ? (status_local | {16'd0, core_status[9:2], 6'd0, core_status[1:0]}) : 32'd0;
    end
  end

  // LOAD FLAG AND CORE RESET
  logic core_ready_last;

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      load_started <= 1'b0;
      core_ready_last <= 1'b0;
      core_reset_seen <= 1'b0;
      apb_ready <= 1'b0;
    end else begin
      apb_ready <= 1'b1;
      core_ready_last <= core_ready_sync;

      if (!core_ready_sync || load_busy_sync) begin
        load_started <= 1'b0;
      end else if (answered && !fetch_status && request_command[CMD_LOAD] && !refused) begin
        load_started <= 1'b1;
      end

      if (core_ready_last && !core_ready_sync) begin
        core_reset_seen <= 1'b1;
      end else if (answered && !fetch_status && request_command[CMD_CLEAR] && !refused) begin
        core_reset_seen <= 1'b0;
      end
    end
  end

endmodule
