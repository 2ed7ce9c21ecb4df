// ============================================================================
// wpc_reset_sync.sv    Reset synchronizer and clocked reset level
// ============================================================================

module wpc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_level_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // reset pin drives the design directly in scan
  assign rst_out_n = test_mode ? rst_in_n : stage2;

  // Logic of another domain takes the reset as data from these two flops,
  // never from rst_out_n: its asynchronous fall would reach registers of
  // different depth in different cycles.
  logic level1;
  logic level2;

  always_ff @(posedge clk) begin
    level1 <= stage2;
    level2 <= level1;
  end

  assign rst_level_n = level2;

endmodule
