// ============================================================================
// wpc_clock_gate.sv    Integrated clock gate from the ASAP7 kit
// ============================================================================

module wpc_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
