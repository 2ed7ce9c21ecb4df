// ============================================================================
// wpc_input.sv    Write-word port registers, transitions and bank switch
// ============================================================================

module wpc_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_valid,
  input  logic        wr_sos,
  input  logic [3:0]  wr_nrz,
  input  logic        rb_valid,
  input  logic [31:0] rb_err,

  input  logic        sw_pending,
  input  logic        sw_commit,
  input  logic        sw_bank_en,
  input  logic        sw_bank,
  output logic        sw_applied,
  output logic        bank_active,

  output logic        s1_valid,
  output logic        s2_valid,
  output logic        s2_write,
  output logic        s2_verify,
  output logic        s2_sos,
  output logic        s2_commit,
  output logic        s2_bank,
  output logic [3:0]  s2_trans,
  output logic [15:0] s2_down,
  output logic [31:0] s2_err
);

  // --------------------------------------------------------------------------
  // Port registers (E1)
  // --------------------------------------------------------------------------

  logic        s1_sos;
  logic        s1_verify;
  logic [3:0]  s1_nrz;
  logic [31:0] s1_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_sos    <= wr_sos;
    s1_verify <= rb_valid;
    s1_nrz    <= wr_nrz;
    s1_err    <= rb_err;
  end

  // --------------------------------------------------------------------------
  // Bit history
  // --------------------------------------------------------------------------

  // Bits 3 and 2 of the last valid word. A gap leaves them alone, and the
  // first cell after a gap is compared with the last bit before it.
  logic [3:2] history;
  logic [3:0] transition;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= 2'b00;
    end else if (s1_valid) begin
      history <= s1_nrz[3:2];
    end
  end

  assign transition[0] = s1_nrz[0] ^ history[3];
  assign transition[1] = s1_nrz[1] ^ s1_nrz[0];
  assign transition[2] = s1_nrz[2] ^ s1_nrz[1];
  assign transition[3] = s1_nrz[3] ^ s1_nrz[2];

  // --------------------------------------------------------------------------
  // Word registers (E2)
  // --------------------------------------------------------------------------

  logic [3:0] s2_nrz;
  logic [3:2] s2_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid  <= 1'b0;
      s2_write  <= 1'b0;
      s2_verify <= 1'b0;
      s2_sos    <= 1'b0;
      s2_trans  <= 4'b0000;
    end else begin
      s2_valid  <= s1_valid;
      s2_write  <= s1_valid & ~s1_verify;
      s2_verify <= s1_valid & s1_verify;
      s2_sos    <= s1_valid & s1_sos;
      s2_trans  <= {4{s1_valid}} & transition;
    end
  end

  always_ff @(posedge clk) begin
    s2_nrz     <= s1_nrz;
    s2_history <= history;
    s2_err     <= s1_err;
  end

  // --------------------------------------------------------------------------
  // Down-track bits
  // --------------------------------------------------------------------------

  // The word now in the port registers is the next cycle's word and
  // supplies the lookahead of cell 3 when valid.
  logic lookahead;

  assign lookahead = s1_valid ? s1_nrz[0] : s2_nrz[3];

  assign s2_down[3:0]   = {s2_history[2], s2_history[3], s2_nrz[0], s2_nrz[1]};
  assign s2_down[7:4]   = {s2_history[3], s2_nrz[0], s2_nrz[1], s2_nrz[2]};
  assign s2_down[11:8]  = {s2_nrz[0], s2_nrz[1], s2_nrz[2], s2_nrz[3]};
  assign s2_down[15:12] = {s2_nrz[1], s2_nrz[2], s2_nrz[3], lookahead};

  // --------------------------------------------------------------------------
  // Bank switch and weight commit
  // --------------------------------------------------------------------------

  logic apply_switch;

  assign apply_switch = s1_valid & s1_sos & sw_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_active <= 1'b0;
      s2_commit   <= 1'b0;
      sw_applied  <= 1'b0;
    end else begin
      s2_commit  <= apply_switch & sw_commit;
      sw_applied <= apply_switch;
      if (apply_switch && sw_bank_en) begin
        bank_active <= sw_bank;
      end
    end
  end

  assign s2_bank = bank_active;

endmodule
