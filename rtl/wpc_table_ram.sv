// ============================================================================
// wpc_table_ram.sv    Lane table macro wrapper with masked write port
// ============================================================================

module wpc_table_ram (
  input  logic        clk,
  input  logic        test_mode,

  // read port
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,

  // write port with bit mask
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // enables held low in test mode
  logic read_enable_gated;
  logic write_enable_gated;

  assign read_enable_gated  = read_enable & ~test_mode;
  assign write_enable_gated = write_enable & ~test_mode;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable_gated),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable_gated),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
