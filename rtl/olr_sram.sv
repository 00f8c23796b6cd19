// Alignment memory of one class around the kit's 256 x 32 macro.
module olr_sram (
  input  logic        core_clk,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // MACRO
  // Chip enable is high only for an access because the kit's model drives X on rd_out
  // otherwise. A read always wins a shared cycle.
  fakeram7_256x32 u_macro (
    .clk    (core_clk),
    .ce_in  (read_enable || write_enable),
    .we_in  (write_enable && !read_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
