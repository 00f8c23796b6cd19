// Scan shift testbench that plays a stimulus file into the chains and records every chain output.
module scan_tb;

`ifdef OLR_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_CYCLES = 1 << 16;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];

  string stimulus_file;
  string response_file;
  int    cycles;
  int    response;

  // DEVICE UNDER TEST
  // Resets stay released and every functional input stays low. In shift every flop takes SI.
`ifdef OLR_TOP
  olr_top dut (
    .core_clk      (clock),
    .apb_clk       (clock),
    .core_rst_n    (1'b1),
    .apb_rst_n     (1'b1),
    .in_eg_valid   (1'b0),
    .in_tau_valid  (1'b0),
    .in_jet_valid  (1'b0),
    .in_mu_valid   (1'b0),
    .in_eg_first   (1'b0),
    .in_tau_first  (1'b0),
    .in_jet_first  (1'b0),
    .in_mu_first   (1'b0),
    .in_eg_record  (32'd0),
    .in_tau_record (32'd0),
    .in_jet_record (32'd0),
    .in_mu_record  (32'd0),
    .out_valid     (),
    .out_eg_count  (),
    .out_tau_count (),
    .out_jet_count (),
    .out_mu_count  (),
    .out_eg_list   (),
    .out_tau_list  (),
    .out_jet_list  (),
    .out_mu_list   (),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  olr_tile dut (
    .core_clk        (clock),
    .rst_n           (1'b1),
    .casc_in         (576'd0),
    .casc_in_valid   (1'b0),
    .casc_in_update  (1'b0),
    .casc_out        (),
    .casc_out_valid  (),
    .casc_out_update (),
    .cfg_in_data     (1'b0),
    .cfg_in_shift    (1'b0),
    .cfg_out_data    (),
    .cfg_out_shift   (),
    .scan_en_in      (1'b1),
    .test_mode_in    (1'b1),
    .scan_en_out     (),
    .test_mode_out   (),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // SHIFT
  // 100 MHz shift clock. Each output is sampled 2 ns before the rising edge that takes the next input bit.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR missing +stimulus, +response or +cycles");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR cycle count %0d out of range", cycles);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("SCAN ERROR cannot write %s", response_file);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #3;
      $fdisplay(response, "%b", scan_out);
      #2 clock = 1'b1;
      #5 clock = 1'b0;
    end

    $fclose(response);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
