`timescale 1ns/1ps
module olr_top_fourstate_tb;

  // APB MAP
  localparam logic [11:0] CTRL     = 12'h000;
  localparam logic [11:0] STATUS   = 12'h004;
  localparam logic [11:0] STEP0    = 12'h010;
  localparam logic [11:0] UNMAPPED = 12'hffc;

  localparam int APB_TIMEOUT  = 200;      // apb_clk cycles
  localparam int LOAD_TIMEOUT = 100;      // STATUS reads
  localparam int CROSSINGS    = 12;

  // CLOCKS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #0.5 core_clk = !core_clk;
  always #5 apb_clk = !apb_clk;

  // DESIGN
  logic         core_rst_n;
  logic         apb_rst_n;
  logic [3:0]   link_valid;
  logic [3:0]   link_first;
  logic [31:0]  link_record [4];
  logic         out_valid;
  logic [3:0]   out_eg_count;
  logic [3:0]   out_tau_count;
  logic [3:0]   out_jet_count;
  logic [3:0]   out_mu_count;
  logic [255:0] out_eg_list;
  logic [255:0] out_tau_list;
  logic [255:0] out_jet_list;
  logic [255:0] out_mu_list;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  olr_top u_dut (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .in_eg_valid  (link_valid[0]),
    .in_tau_valid (link_valid[1]),
    .in_jet_valid (link_valid[2]),
    .in_mu_valid  (link_valid[3]),
    .in_eg_first  (link_first[0]),
    .in_tau_first (link_first[1]),
    .in_jet_first (link_first[2]),
    .in_mu_first  (link_first[3]),
    .in_eg_record (link_record[0]),
    .in_tau_record(link_record[1]),
    .in_jet_record(link_record[2]),
    .in_mu_record (link_record[3]),
    .out_valid    (out_valid),
    .out_eg_count (out_eg_count),
    .out_tau_count(out_tau_count),
    .out_jet_count(out_jet_count),
    .out_mu_count (out_mu_count),
    .out_eg_list  (out_eg_list),
    .out_tau_list (out_tau_list),
    .out_jet_list (out_jet_list),
    .out_mu_list  (out_mu_list),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // UNKNOWN CHECKS
  // Data inputs are driven to X whenever no valid or select qualifies them, so a control output that
  // depends on an unqualified data bit shows up as X as well.
  localparam int SIGNALS = 9;

  logic  checking = 1'b0;
  int    unknown_samples [SIGNALS];
  string signal_name [SIGNALS];
  int    out_valid_pulses = 0;

  task automatic check_known(input int index, input string name, input logic unknown, input string value);
    if (unknown) begin
      if (unknown_samples[index] == 0) begin
        $display("UNKNOWN %s = %s at %0t ps", name, value, $time);
      end
      unknown_samples[index]++;
      signal_name[index] = name;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_known(0, "out_valid", $isunknown(out_valid), $sformatf("%b", out_valid));
      check_known(1, "out_eg_count", $isunknown(out_eg_count), $sformatf("%b", out_eg_count));
      check_known(2, "out_tau_count", $isunknown(out_tau_count), $sformatf("%b", out_tau_count));
      check_known(3, "out_jet_count", $isunknown(out_jet_count), $sformatf("%b", out_jet_count));
      check_known(4, "out_mu_count", $isunknown(out_mu_count), $sformatf("%b", out_mu_count));
      check_known(5, "scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
      if (out_valid === 1'b1) out_valid_pulses++;
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      check_known(6, "apb_pready", $isunknown(apb_pready), $sformatf("%b", apb_pready));
      check_known(7, "apb_pslverr", $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
      check_known(8, "apb_prdata", $isunknown(apb_prdata), $sformatf("%h", apb_prdata));
    end
  end

  // LINK TRAFFIC
  // Every link sends a marker every 25 core cycles, phase 0, with three records per crossing.
  logic traffic = 1'b0;
  int   link_cycle = 0;

  always @(negedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      link_valid[c] = 1'b0;
      link_first[c] = 1'b0;
      link_record[c] = 'x;
    end
    if (traffic) begin
      for (int c = 0; c < 4; c++) begin
        link_first[c] = (link_cycle == 0);
        if (link_cycle < 3) begin
          link_valid[c] = 1'b1;
          link_record[c] = $urandom;
        end
      end
      link_cycle = (link_cycle == 24) ? 0 : link_cycle + 1;
    end
  end

  // APB TRANSFERS
  int failures = 0;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
      waits++;
      @(posedge apb_clk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (waits == APB_TIMEOUT) begin
      $display("ERROR APB transfer to 0x%03h did not complete", address);
      failures++;
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      $display("ERROR APB write to 0x%03h answered PSLVERR %b", address, error);
      failures++;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output logic error);
    apb_transfer(1'b0, address, 32'd0, read_data, error);
  endtask

  // SEQUENCE
  logic [31:0] read_data;
  logic        error;
  int          polls;
  int          unknown_total;

  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // reset
    repeat (20) @(posedge apb_clk);
    #2.2;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (10) @(posedge apb_clk);
    checking = 1'b1;
    traffic = 1'b1;

    // idle after reset
    repeat (10) @(posedge apb_clk);
    apb_read(STATUS, read_data, error);

    // step load
    apb_write(STEP0, 32'h0001_0641);     // enable, threshold 100, victim 0, killer 1
    apb_read(STEP0, read_data, error);
    apb_write(CTRL, 32'h1);
    polls = 0;
    do begin
      apb_read(STATUS, read_data, error);
      polls++;
    end while (read_data[2] !== 1'b0 && polls < LOAD_TIMEOUT);
    if (polls == LOAD_TIMEOUT) begin
      $display("ERROR load did not finish");
      failures++;
    end

    // run with traffic
    apb_write(CTRL, 32'h2);
    repeat (CROSSINGS * 25 + 60) @(posedge core_clk);
    apb_read(STATUS, read_data, error);

    // stop and drain
    apb_write(CTRL, 32'h4);
    repeat (100) @(posedge core_clk);
    apb_read(UNMAPPED, read_data, error);
    apb_transfer(1'b1, CTRL, 32'h3, read_data, error);
    repeat (5) @(posedge apb_clk);

    // verdict
    unknown_total = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_samples[i] > 0) begin
        $display("UNKNOWN %s in %0d samples", signal_name[i], unknown_samples[i]);
      end
      unknown_total += unknown_samples[i];
    end
    $display("four-state: %0d unknown samples, %0d out_valid pulses, %0d transfer errors",
             unknown_total, out_valid_pulses, failures);
    if (out_valid_pulses == 0) begin
      $display("ERROR no crossing reached the outputs, so the counts were not exercised");
      failures++;
    end
    if (unknown_total == 0 && failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
