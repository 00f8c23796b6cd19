// Run state, frame counter and read slots of the alignment memories.
module olr_read_seq (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       cmd_run,
  input  logic       cmd_stop,
  input  logic [1:0] run_ref_class,
  input  logic [4:0] run_offset_eg,
  input  logic [4:0] run_offset_tau,
  input  logic [4:0] run_offset_jet,
  input  logic [4:0] run_offset_mu,
  input  logic [3:0] link_marker,        // feeder markers, bit = class
  output logic       status_running,
  output logic       status_armed,
  output logic       run_start,
  output logic [4:0] link_crossing,
  output logic       first_window_end,
  output logic       read_active,
  output logic       count_read,
  output logic [2:0] read_record_slot,
  output logic [4:0] read_slot_eg,
  output logic [4:0] read_slot_tau,
  output logic [4:0] read_slot_jet,
  output logic [4:0] read_slot_mu
);

  localparam int LAST_CYCLE = 24;

  logic       arm_delay_first;
  logic       arm_delay_second;
  logic       armed;
  logic       running;
  logic       stop_pending;
  logic       first_frame;
  logic [4:0] frame_cycle;
  logic [4:0] crossing;
  logic       frame_end;
  logic       stopped;

  // RUN START
  // A run is armed two cycles after the command, so a reference marker counts only from the
  // port cycle two cycles after the core accepted RUN.
  assign stopped = !running && !armed && !arm_delay_first && !arm_delay_second;
  assign run_start = armed && link_marker[run_ref_class] && !cmd_stop;
  assign frame_end = running && (frame_cycle == 5'(LAST_CYCLE));

  // ARM AND RUN STATE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      arm_delay_first <= 1'b0;
      arm_delay_second <= 1'b0;
      armed <= 1'b0;
      running <= 1'b0;
      stop_pending <= 1'b0;
    end else begin
      arm_delay_first <= cmd_run && stopped && !cmd_stop;
      arm_delay_second <= arm_delay_first && !cmd_stop;

      if (cmd_stop || run_start) begin
        armed <= 1'b0;
      end else if (arm_delay_second) begin
        armed <= 1'b1;
      end

      if (run_start) begin
        running <= 1'b1;
      end else if (frame_end && (stop_pending || cmd_stop)) begin
        running <= 1'b0;
      end

      if (frame_end) begin
        stop_pending <= 1'b0;
      end else if (running && cmd_stop) begin
        stop_pending <= 1'b1;
      end
    end
  end

  // FRAME COUNTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_cycle <= '0;
      crossing <= '0;
      first_frame <= 1'b0;
    end else if (run_start) begin
      frame_cycle <= '0;
      crossing <= '0;
      first_frame <= 1'b1;
    end else if (frame_end) begin
      frame_cycle <= '0;
      crossing <= crossing + 5'd1;
      first_frame <= 1'b0;
    end else if (running) begin
      frame_cycle <= frame_cycle + 5'd1;
    end
  end

  // READ SLOTS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_slot_eg <= '0;
      read_slot_tau <= '0;
      read_slot_jet <= '0;
      read_slot_mu <= '0;
    end else if (run_start) begin
      read_slot_eg <= 5'd0 - run_offset_eg;
      read_slot_tau <= 5'd0 - run_offset_tau;
      read_slot_jet <= 5'd0 - run_offset_jet;
      read_slot_mu <= 5'd0 - run_offset_mu;
    end else if (frame_end) begin
      read_slot_eg <= read_slot_eg + 5'd1;
      read_slot_tau <= read_slot_tau + 5'd1;
      read_slot_jet <= read_slot_jet + 5'd1;
      read_slot_mu <= read_slot_mu + 5'd1;
    end
  end

  // FEEDER TIMING
  // A registered marker seen in frame cycle 24 belongs to the next crossing, because the port
  // cycle before it is the first of that crossing's window.
  always_comb begin
    if (run_start) begin
      link_crossing = '0;
    end else if (frame_cycle == 5'(LAST_CYCLE)) begin
      link_crossing = crossing + 5'd1;
    end else begin
      link_crossing = crossing;
    end
  end

  assign first_window_end = running && first_frame && (frame_cycle == 5'(LAST_CYCLE - 1));

  // READS
  assign read_active = running && (frame_cycle < 5'd8);
  assign count_read = running && (frame_cycle == 5'd0);
  assign read_record_slot = frame_cycle[2:0];

  // STATUS
  assign status_running = running;
  assign status_armed = armed || arm_delay_first || arm_delay_second;

endmodule
