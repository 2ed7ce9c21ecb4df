// ============================================================================
// wpc_ring_ram.sv    Ring memory of 256 words by 64 bits
// ============================================================================

module wpc_ring_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // memory disabled in test mode
  logic chip_enable;

  assign chip_enable = enable & ~test_mode;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
