// ============================================================================
// wpc_lane.sv    Table lookup, linear sums and rounding for one lane
// ============================================================================

module wpc_lane #(
  parameter int T    = 20,
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst_n,

  // word in the E2-E3 cycle
  input  logic              s2_write,
  input  logic              s2_bank,
  /* verilator lint_off UNUSEDSIGNAL */
  // shared buses, the lane takes its own slice
  input  logic [3:0]        s2_trans,
  input  logic [15:0]       s2_down,
  input  logic [T+2:0]      win1_s2,
  input  logic [T+2:0]      win2_s2,
  /* verilator lint_on UNUSEDSIGNAL */

  // active weights
  input  logic [4*T*12-1:0] weights,

  // firmware table read
  input  logic              fw_read,
  input  logic              fw_bank,
  input  logic [6:0]        fw_entry,

  // table read port
  output logic              ram_read_enable,
  output logic [6:0]        ram_read_address,
  input  logic [63:0]       ram_read_data,

  // results
  output logic [31:0]       table_half,
  output logic [16:0]       ati_term,
  output logic [5:0]        code,
  output logic              code_valid
);

  // Sum widths hold the worst case of the table term plus 2T weights, and
  // the rounding constant for the shift sum. Both stay within 19 and 18 bits
  // for every legal T, so the 17-bit ATI term port covers T up to 20.
  localparam int SHIFT_W = $clog2(2**17 + 2 * T * 2**11 + 64) + 1;
  localparam int ATI_W   = $clog2(2**13 + 2 * T * 2**11) + 1;

  // carry-save levels before the E4 register
  localparam int SPLIT = 5;

  // --------------------------------------------------------------------------
  // Carry-save tree shape
  // --------------------------------------------------------------------------

  // Level 0 holds the 2T tap terms. The table term and the count operand
  // join at level SPLIT, which is the E4 register.
  function automatic int operand_count(input int level);
    int count;
    count = 2 * T;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + count % 3;
      if (step + 1 == SPLIT) begin
        count = count + 2;
      end
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int depth;
    depth = SPLIT;
    for (int level = SPLIT; level < 32; level++) begin
      if (operand_count(level) > 2) begin
        depth = level + 1;
      end
    end
    return depth;
  endfunction

  localparam int DEPTH = tree_depth();

  // Each tap with a zero bit enters as ~w instead of -w, so the number of
  // zero bits is added back as one operand.
  function automatic logic [5:0] count_zeros(input logic [2*T-1:0] bits);
    logic [5:0] partial [64];
    for (int j = 0; j < 64; j++) begin
      partial[j] = '0;
    end
    for (int j = 0; j < 2 * T; j++) begin
      partial[j] = {5'b0, ~bits[j]};
    end
    for (int span = 32; span > 0; span = span / 2) begin
      for (int j = 0; j < span; j++) begin
        partial[j] = partial[2 * j] + partial[2 * j + 1];
      end
    end
    return partial[0];
  endfunction

  // --------------------------------------------------------------------------
  // E2-E3: index, table read, taps
  // --------------------------------------------------------------------------

  logic       lookup;
  logic [6:0] index;

  assign lookup = s2_trans[LANE];

  assign index = {s2_down[4*LANE +: 4],
                  win1_s2[LANE + T/2 - 1],
                  win1_s2[LANE + T/2],
                  win1_s2[LANE + T/2 + 1]};

  // a lookup has the read port, a firmware read only takes an idle cycle
  assign ram_read_enable  = lookup | fw_read;
  assign ram_read_address = lookup ? index : fw_entry;

  logic           read_bank_s3;
  logic [T-1:0]   taps1_s3;
  logic [T-1:0]   taps2_s3;
  logic           valid_s3;

  always_ff @(posedge clk) begin
    read_bank_s3 <= lookup ? s2_bank : fw_bank;
    taps1_s3     <= win1_s2[LANE +: T];
    taps2_s3     <= win2_s2[LANE +: T];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= s2_write & lookup;
    end
  end

  // --------------------------------------------------------------------------
  // E3-E4: bank half of the table word, zero count
  // --------------------------------------------------------------------------

  logic [17:0] coef_s4;
  logic [13:0] atiw_s4;
  logic [5:0]  zero_count_s4;
  logic        valid_s4;

  always_ff @(posedge clk) begin
    table_half    <= read_bank_s3 ? ram_read_data[63:32] : ram_read_data[31:0];
    zero_count_s4 <= count_zeros({taps2_s3, taps1_s3});
  end

  assign coef_s4 = table_half[31:14];
  assign atiw_s4 = table_half[13:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s4 <= 1'b0;
    end else begin
      valid_s4 <= valid_s3;
    end
  end

  // --------------------------------------------------------------------------
  // E3-E5: shift and ATI sums
  // --------------------------------------------------------------------------

  // Sum 0 is the shift sum over w1 and w2 with the table coefficient and the
  // rounding constant 64. Sum 1 is the ATI sum over v1 and v2 with the table
  // ATI weight. Every tap term is formed from the weight registers as they
  // are in the E3-E4 cycle, and the first SPLIT levels are registered at E4.
  // The zero count is formed beside the tree in E3-E4 and joins at E4.

  logic [SHIFT_W-1:0] shift_total;
  logic [ATI_W-1:0]   ati_total;

  // the seven fraction bits below the code only feed carries
  logic [SHIFT_W-8:0] shift_rounded;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]         shift_fraction;
  /* verilator lint_on UNUSEDSIGNAL */

  assign {shift_rounded, shift_fraction} = shift_total;

  for (genvar kind = 0; kind < 2; kind++) begin : sum
    localparam int W     = (kind == 0) ? SHIFT_W : ATI_W;
    localparam int GROUP = 2 * kind;

    for (genvar level = 0; level <= DEPTH; level++) begin : tree
      localparam int N = operand_count(level);

      logic [W-1:0] operand [N];

      if (level == 0) begin : terms

        // conditional negation
        for (genvar t = 0; t < T; t++) begin : tap
          logic [11:0] weight1;
          logic [11:0] weight2;

          assign weight1 = weights[(GROUP * T + t) * 12 +: 12] ^ {12{~taps1_s3[t]}};
          assign weight2 = weights[((GROUP + 1) * T + t) * 12 +: 12] ^ {12{~taps2_s3[t]}};

          assign operand[t]     = W'($signed(weight1));
          assign operand[T + t] = W'($signed(weight2));
        end

      end else begin : compress
        localparam int NP     = operand_count(level - 1);
        localparam int GROUPS = NP / 3;

        logic [W-1:0] result [2 * GROUPS + NP % 3];

        // 3:2 compressors
        for (genvar g = 0; g < GROUPS; g++) begin : csa
          logic [W-1:0] a;
          logic [W-1:0] b;
          logic [W-1:0] c;

          assign a = tree[level - 1].operand[3 * g];
          assign b = tree[level - 1].operand[3 * g + 1];
          assign c = tree[level - 1].operand[3 * g + 2];

          assign result[2 * g]     = a ^ b ^ c;
          assign result[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        // leftover operands
        for (genvar r = 0; r < NP % 3; r++) begin : pass
          assign result[2 * GROUPS + r] = tree[level - 1].operand[3 * GROUPS + r];
        end

        if (level == SPLIT) begin : stage
          logic [W-1:0] partial [N - 2];

          always_ff @(posedge clk) begin
            for (int j = 0; j < N - 2; j++) begin
              partial[j] <= result[j];
            end
          end

          for (genvar j = 0; j < N - 2; j++) begin : hold
            assign operand[j] = partial[j];
          end

          if (kind == 0) begin : coefficient
            assign operand[N - 2] = W'($signed(coef_s4));
            assign operand[N - 1] = W'({1'b1, zero_count_s4});
          end else begin : ati_weight
            assign operand[N - 2] = W'($signed(atiw_s4));
            assign operand[N - 1] = W'(zero_count_s4);
          end

        end else begin : direct
          for (genvar j = 0; j < N; j++) begin : wire_through
            assign operand[j] = result[j];
          end
        end
      end
    end

    // carry-propagate adder
    if (kind == 0) begin : shift_out
      assign shift_total = tree[DEPTH].operand[0] + tree[DEPTH].operand[1];
    end else begin : ati_out
      assign ati_total = tree[DEPTH].operand[0] + tree[DEPTH].operand[1];
    end
  end

  logic [SHIFT_W-8:0] shift_s5;
  logic [ATI_W-2:0]   ati_s5;
  logic               ati_keep_s5;
  logic               valid_s5;

  always_ff @(posedge clk) begin
    shift_s5 <= shift_rounded;
    ati_s5   <= ati_total[ATI_W-2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s5    <= 1'b0;
      ati_keep_s5 <= 1'b0;
    end else begin
      valid_s5    <= valid_s4;
      ati_keep_s5 <= valid_s4 & ~ati_total[ATI_W-1];
    end
  end

  // ATI term clipped at zero, only for transitions of write words. The clip
  // follows the E5 register to keep the sign bit's fan-out out of the adder
  // stage.
  assign ati_term = ati_keep_s5 ? 17'(ati_s5) : 17'd0;

  // --------------------------------------------------------------------------
  // E5-E6: rounding, saturation, code register
  // --------------------------------------------------------------------------

  // The shift sum already holds +64, so the code is the low six bits of the
  // rounded sum when every bit above agrees with its bit 5.
  logic       in_range;
  logic [5:0] clamped;

  assign in_range = (&shift_s5[SHIFT_W-8:5]) | ~(|shift_s5[SHIFT_W-8:5]);
  assign clamped  = in_range ? shift_s5[5:0] : (shift_s5[SHIFT_W-8] ? 6'b100000 : 6'b011111);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code       <= '0;
      code_valid <= 1'b0;
    end else begin
      code       <= valid_s5 ? clamped : 6'b0;
      code_valid <= valid_s5;
    end
  end

endmodule
