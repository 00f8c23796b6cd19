// Core side of the APB command handshake.
module olr_cmd_sync
  import olr_pkg::*;
(
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               request,             // apb_clk
  input  logic [3:0]         request_command,     // apb_clk, held while request is high
  input  logic [CHAIN_W-1:0] step_settings,       // apb_clk, held while request is high
  input  logic [1:0]         ref_class,           // apb_clk, held while request is high
  input  logic [4:0]         offset_eg,           // apb_clk, held while request is high
  input  logic [4:0]         offset_tau,          // apb_clk, held while request is high
  input  logic [4:0]         offset_jet,          // apb_clk, held while request is high
  input  logic [4:0]         offset_mu,           // apb_clk, held while request is high
  input  logic               apb_ready,           // apb_clk
  output logic               acknowledge,
  output logic               refused,
  output logic [9:0]         core_status,         // {overflow[3:0], marker[3:0], armed, running}
  output logic               core_ready,
  output logic               cmd_run,
  output logic               cmd_stop,
  output logic               cmd_clear,
  output logic [1:0]         run_ref_class,
  output logic [4:0]         run_offset_eg,
  output logic [4:0]         run_offset_tau,
  output logic [4:0]         run_offset_jet,
  output logic [4:0]         run_offset_mu,
  input  logic               status_running,
  input  logic               status_armed,
  input  logic [3:0]         status_marker_err,
  input  logic [3:0]         status_overflow_err,
  output logic               load_start,
  output logic [CHAIN_W-1:0] load_steps,
  output logic               request_withdrawn,
  input  logic               load_busy
);

  localparam int CMD_LOAD  = 0;
  localparam int CMD_RUN   = 1;
  localparam int CMD_STOP  = 2;
  localparam int CMD_CLEAR = 3;

  // The copy is kept only if the request is still seen three cycles later, which proves that the APB
  // side held its data past the copy edge. An APB reset drops the request and the data in the same edge.
  localparam logic [1:0] CONFIRM_LAST = 2'd2;

  // READY DELAY
  // core_ready stays low for 32 cycles after reset, so the APB clock sees even the shortest core reset.
  logic [4:0] ready_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_count <= '0;
      core_ready <= 1'b0;
    end else begin
      if (!core_ready) begin
        ready_count <= ready_count + 5'd1;
      end
      core_ready <= core_ready || (ready_count == 5'd31);
    end
  end

  // APB SIGNAL SYNCHRONIZERS
  logic request_sync;
  logic apb_ready_sync;

  olr_sync u_request_sync (
    .clk     (core_clk),
    .data_in (request),
    .data_out(request_sync)
  );

  olr_sync u_apb_ready_sync (
    .clk     (core_clk),
    .data_in (apb_ready),
    .data_out(apb_ready_sync)
  );

  assign request_withdrawn = !apb_ready_sync;

  // HANDSHAKE STATE
  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    CONFIRM,
    ACKNOWLEDGE
  } state_t;

  state_t     state;
  logic [1:0] confirm_count;
  logic       capture;
  logic       withdrawn;
  logic       commit;

  assign capture = (state == IDLE) && request_sync;
  assign withdrawn = !request_sync || !apb_ready_sync;
  assign commit = (state == CONFIRM) && !withdrawn && (confirm_count == CONFIRM_LAST);

  // A request still high after a core reset belongs to a transfer that the APB side has already ended, so
  // the core waits for it to fall before it accepts another. It also waits for core_ready: until the APB side
  // has seen the reset, a new request may come from a transfer that it is about to refuse.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      confirm_count <= '0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_sync && core_ready) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          confirm_count <= '0;
          if (capture) begin
            state <= CONFIRM;
          end
        end
        CONFIRM: begin
          confirm_count <= confirm_count + 2'd1;
          if (withdrawn) begin
            state <= WAIT_LOW;
          end else if (commit) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // REQUEST COPY
  logic [3:0] command;
  logic [1:0] ref_copy;
  logic [4:0] offset_eg_copy;
  logic [4:0] offset_tau_copy;
  logic [4:0] offset_jet_copy;
  logic [4:0] offset_mu_copy;

  always_ff @(posedge core_clk) begin
    if (capture) begin
      command <= request_command;
      load_steps <= step_settings;
      ref_copy <= ref_class;
      offset_eg_copy <= offset_eg;
      offset_tau_copy <= offset_tau;
      offset_jet_copy <= offset_jet;
      offset_mu_copy <= offset_mu;
    end
  end

  // COMMANDS
  logic load_refused;

  assign load_refused = command[CMD_LOAD] && load_busy;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cmd_run <= 1'b0;
      cmd_stop <= 1'b0;
      cmd_clear <= 1'b0;
      load_start <= 1'b0;
      refused <= 1'b0;
      core_status <= '0;
    end else begin
      cmd_run <= commit && command[CMD_RUN];
      cmd_stop <= commit && command[CMD_STOP];
      cmd_clear <= commit && command[CMD_CLEAR];
      load_start <= commit && command[CMD_LOAD] && !load_busy;
      if (commit) begin
        refused <= load_refused;
        core_status <= {status_overflow_err, status_marker_err, status_armed, status_running};
      end
    end
  end

  // RUN SETTINGS
  // A RUN while armed or running has no effect, so it must not replace the settings of the run in hand.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      run_ref_class <= '0;
      run_offset_eg <= 5'd2;
      run_offset_tau <= 5'd2;
      run_offset_jet <= 5'd2;
      run_offset_mu <= 5'd2;
    end else if (commit && command[CMD_RUN] && !status_running && !status_armed) begin
      run_ref_class <= ref_copy;
      run_offset_eg <= offset_eg_copy;
      run_offset_tau <= offset_tau_copy;
      run_offset_jet <= offset_jet_copy;
      run_offset_mu <= offset_mu_copy;
    end
  end

endmodule
