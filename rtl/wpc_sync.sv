// ============================================================================
// wpc_sync.sv    Two-stage single-bit synchronizer
// ============================================================================

module wpc_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // First stage has no reset so scan leaves it out of the chains.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2 <= 1'b0;
    end else begin
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
