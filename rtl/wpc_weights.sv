// ============================================================================
// wpc_weights.sv    Active weights with commit, LMS update and read
// ============================================================================

module wpc_weights #(
  parameter int T = 20
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // commit from the shadow set, at E3 of the committing word
  input  logic              s2_commit,
  input  logic [4*T*12-1:0] shadow_weights,

  // LMS update, registered at E3 of the candidate
  input  logic              update_enable,
  input  logic [13:0]       update_step,
  input  logic [T-1:0]      update_sign1,
  input  logic [T-1:0]      update_sign2,

  // active set, straight from the registers
  output logic [4*T*12-1:0] weights,

  // firmware weight read
  input  logic [6:0]        wrd_index,
  output logic [11:0]       wrd_value
);

  // --------------------------------------------------------------------------
  // Weight registers
  // --------------------------------------------------------------------------

  // Group 0 is w1, 1 is w2, 2 is v1 and 3 is v2. A commit loads at the same
  // edge as an update of the word before it and wins, so that update is lost.

  for (genvar group = 0; group < 4; group++) begin : weight_group
    for (genvar t = 0; t < T; t++) begin : tap
      localparam int BASE = (group * T + t) * 12;

      logic        enable;
      logic        gclk;
      logic [11:0] value;
      logic [11:0] updated;

      if (group < 2) begin : adaptive
        logic        sign;
        logic [13:0] addend;
        logic [13:0] sum;
        logic        overflow;

        assign sign = (group == 0) ? update_sign1[t] : update_sign2[t];

        // w - s(p) * uw, with s(1) = +1 and s(0) = -1. The negation of uw
        // is folded into the adder as an inverted operand and a carry in.
        assign addend = sign ? ~update_step : update_step;
        assign sum    = {{2{value[11]}}, value} + addend + 14'(sign);

        // sat12
        assign overflow = (sum[13:11] != 3'b000) && (sum[13:11] != 3'b111);
        assign updated  = overflow ? (sum[13] ? 12'h800 : 12'h7ff) : sum[11:0];

        assign enable = !rst_n | s2_commit | update_enable;

      end else begin : fixed
        assign updated = value;
        assign enable  = !rst_n | s2_commit;
      end

      wpc_clock_gate u_gate (
        .clk     (clk),
        .en      (enable),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          value <= '0;
        end else if (s2_commit) begin
          value <= shadow_weights[BASE +: 12];
        end else begin
          value <= updated;
        end
      end

      assign weights[BASE +: 12] = value;
    end
  end

  // --------------------------------------------------------------------------
  // Weight read
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (int'(wrd_index) < 4 * T) begin
      wrd_value <= weights[wrd_index * 12 +: 12];
    end else begin
      wrd_value <= '0;
    end
  end

endmodule
