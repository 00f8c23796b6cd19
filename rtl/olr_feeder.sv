// Link feeder that aligns one class's records into its SRAM.
module olr_feeder (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_record,
  output logic        marker,            // registered in_first
  input  logic        run_start,
  input  logic        running,
  input  logic [4:0]  link_crossing,
  input  logic        first_window_end,
  input  logic        read_active,
  input  logic        count_read,
  input  logic [4:0]  read_slot,
  input  logic [2:0]  read_record_slot,
  output logic [3:0]  read_count,
  output logic        sram_read,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [31:0] sram_write_data,
  input  logic        cmd_clear,
  output logic        marker_error,
  output logic        overflow_error
);

  localparam int WINDOW_LAST = 24;
  localparam int DEPTH = 9;
  localparam int ENTRY_W = 40;

  // INPUT REGISTER
  logic        valid_q;
  logic        first_q;
  logic [31:0] record_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      first_q <= in_first;
    end
  end

  always_ff @(posedge core_clk) begin
    record_q <= in_record;
  end

  assign marker = first_q;

  // WINDOW TIMER
  logic       enable;
  logic       locked;
  logic [4:0] timer;
  logic [4:0] pointer;
  logic [3:0] fill;
  logic       drop;
  logic       lock_now;
  logic       window_start;
  logic       window_missed;
  logic [4:0] pointer_now;
  logic [3:0] fill_now;
  logic       drop_now;

  assign enable = running || run_start;
  assign lock_now = enable && !locked && first_q;
  assign window_start = lock_now || (locked && (timer == 5'd0));
  assign window_missed = locked && (timer == 5'd0) && !first_q;

  always_comb begin
    if (lock_now) begin
      pointer_now = link_crossing;
    end else if (window_start) begin
      pointer_now = pointer + 5'd1;
    end else begin
      pointer_now = pointer;
    end
  end

  assign fill_now = window_start ? 4'd0 : fill;
  assign drop_now = window_start ? window_missed : drop;

  // RECORD ACCEPT
  logic       in_window;
  logic       accept;
  logic       excess;
  logic       push;
  logic       pop;
  logic       buffer_full;
  logic [3:0] level;

  assign in_window = enable && (locked || lock_now) && valid_q && !drop_now;
  assign accept = in_window && (fill_now != 4'd8);
  assign excess = in_window && (fill_now == 4'd8);
  assign buffer_full = (level == 4'(DEPTH));
  assign pop = running && !read_active && (level != 4'd0);
  assign push = accept && (!buffer_full || pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n || !enable) begin
      locked <= 1'b0;
      timer <= '0;
      pointer <= '0;
      fill <= '0;
      drop <= 1'b0;
    end else begin
      if (lock_now) begin
        locked <= 1'b1;
        timer <= 5'd1;
      end else if (!locked || timer == 5'(WINDOW_LAST)) begin
        timer <= 5'd0;
      end else begin
        timer <= timer + 5'd1;
      end
      pointer <= pointer_now;
      fill <= push ? fill_now + 4'd1 : fill_now;
      drop <= drop_now;
    end
  end

  // ERROR BITS
  logic marker_fault;
  logic overflow_fault;

  assign marker_fault = enable
                        && ((locked && (timer != 5'd0) && first_q)
                            || window_missed
                            || (first_window_end && !locked && !lock_now));
  assign overflow_fault = excess || (accept && !push);

  always_ff @(posedge core_clk) begin
    if (!rst_n || cmd_clear) begin
      marker_error <= 1'b0;
      overflow_error <= 1'b0;
    end else begin
      if (marker_fault) begin
        marker_error <= 1'b1;
      end
      if (overflow_fault) begin
        overflow_error <= 1'b1;
      end
    end
  end

  // COUNT UPDATE
  // Count writes are registered for one cycle to keep the window logic out of the count file
  // decode. The count of a window's last record is still final before the read in frame cycle 0
  // at the smallest supported offset.
  logic       count_write;
  logic [4:0] count_slot;
  logic [3:0] count_value;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_write <= 1'b0;
      count_slot <= '0;
      count_value <= '0;
    end else begin
      count_write <= enable && (push || window_start);
      count_slot <= pointer_now;
      count_value <= push ? fill_now + 4'd1 : 4'd0;
    end
  end

  // COUNT FILE
  logic [3:0] count [32];

  always_ff @(posedge core_clk) begin
    if (!rst_n || run_start) begin
      for (int i = 0; i < 32; i++) begin
        count[i] <= '0;
      end
    end else begin
      if (count_read) begin
        count[read_slot] <= '0;
      end

      // A write to the slot being read wins, which only an unsupported offset of 0 can cause.
      if (count_write) begin
        count[count_slot] <= count_value;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (count_read) begin
      read_count <= count[read_slot];
    end
  end

  // WRITE BUFFER
  logic [3:0]         write_index;
  logic [3:0]         read_index;
  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [ENTRY_W-1:0] head;

  always_ff @(posedge core_clk) begin
    if (!rst_n || !enable) begin
      write_index <= '0;
      read_index <= '0;
      level <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == 4'(DEPTH - 1)) ? 4'd0 : write_index + 4'd1;
      end
      if (pop) begin
        read_index <= (read_index == 4'(DEPTH - 1)) ? 4'd0 : read_index + 4'd1;
      end
      if (push && !pop) begin
        level <= level + 4'd1;
      end else if (pop && !push) begin
        level <= level - 4'd1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    olr_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (push && (write_index == 4'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {pointer_now, fill_now[2:0], record_q};
    end

    assign entry[i] = stored;
  end

  assign head = entry[read_index];

  // SRAM PORT
  assign sram_read = read_active;
  assign sram_write = pop;
  assign sram_address = read_active ? {read_slot, read_record_slot} : head[39:32];
  assign sram_write_data = head[31:0];

endmodule
