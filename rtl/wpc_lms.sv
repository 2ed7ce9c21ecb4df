// ============================================================================
// wpc_lms.sv    LMS candidate, coefficient update and table port control
// ============================================================================

module wpc_lms #(
  parameter int T = 20
) (
  input  logic          clk,
  input  logic          rst_n,

  // word in the E2-E3 cycle
  input  logic          s2_verify,
  input  logic          s2_bank,
  input  logic [3:0]    s2_trans,
  input  logic [15:0]   s2_down,
  input  logic [31:0]   s2_err,
  input  logic [T+2:0]  win1_s2,
  input  logic [T+2:0]  win2_s2,

  // configuration
  input  logic          cfg_lms_en,
  input  logic          cfg_lms_w_en,
  input  logic [3:0]    cfg_mu,
  input  logic [3:0]    cfg_mu_w,
  input  logic          cfg_restart,

  // table words of the four lanes, registered at E4
  input  logic [127:0]  table_half,

  // table write port, shared by the four copies
  output logic          table_write_enable,
  output logic [6:0]    table_write_address,
  output logic [63:0]   table_write_data,
  output logic [63:0]   table_write_mask,

  // firmware table write
  input  logic          tw_req,
  input  logic          tw_bank,
  input  logic [6:0]    tw_entry,
  input  logic [31:0]   tw_data,
  output logic          tw_done,

  // firmware table read
  input  logic          tr_req,
  input  logic [1:0]    tr_copy,
  output logic [3:0]    fw_read,
  output logic          tr_done,
  output logic [31:0]   tr_data,

  // weight update
  output logic          update_enable,
  output logic [13:0]   update_step,
  output logic [T-1:0]  update_sign1,
  output logic [T-1:0]  update_sign2
);

  // --------------------------------------------------------------------------
  // Candidate selection
  // --------------------------------------------------------------------------

  // The first verify word after a reset or restart is a candidate, then
  // every second one. The lane pointer steps at each candidate.
  logic       parity;
  logic [1:0] pointer;
  logic       candidate;

  assign candidate = s2_verify & parity;

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_restart) begin
      parity  <= 1'b1;
      pointer <= 2'd0;
    end else if (s2_verify) begin
      parity <= ~parity;
      if (parity) begin
        pointer <= pointer + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // E2-E3: lane fields and steps
  // --------------------------------------------------------------------------

  // fields of each lane
  logic [6:0]   lane_entry [4];
  logic [T-1:0] lane_taps1 [4];
  logic [T-1:0] lane_taps2 [4];

  for (genvar lane = 0; lane < 4; lane++) begin : lane_field
    assign lane_entry[lane] = {s2_down[4*lane +: 4],
                               win1_s2[lane + T/2 - 1],
                               win1_s2[lane + T/2],
                               win1_s2[lane + T/2 + 1]};
    assign lane_taps1[lane] = win1_s2[lane +: T];
    assign lane_taps2[lane] = win2_s2[lane +: T];
  end

  logic               transition;
  logic signed [7:0]  error;
  logic signed [12:0] error_scaled;
  logic signed [12:0] coef_step;
  logic signed [12:0] weight_step;

  assign transition = s2_trans[pointer];
  assign error      = s2_err[8 * pointer +: 8];

  // u = (e << 5) >>> MU on 13 bits, low bits dropped
  assign error_scaled = {error, 5'b0};
  assign coef_step    = error_scaled >>> cfg_mu;
  assign weight_step  = error_scaled >>> cfg_mu_w;

  logic               coef_enable_s3;
  logic [1:0]         lane_s3;
  logic [6:0]         entry_s3;
  logic               bank_s3;
  logic signed [12:0] coef_step_s3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_enable_s3 <= 1'b0;
      update_enable  <= 1'b0;
    end else begin
      coef_enable_s3 <= candidate & transition & cfg_lms_en;
      update_enable  <= candidate & transition & cfg_lms_w_en;
    end
  end

  always_ff @(posedge clk) begin
    lane_s3         <= pointer;
    entry_s3        <= lane_entry[pointer];
    bank_s3         <= s2_bank;
    coef_step_s3    <= coef_step;
    update_step     <= 14'(weight_step);
    update_sign1    <= lane_taps1[pointer];
    update_sign2    <= lane_taps2[pointer];
  end

  // --------------------------------------------------------------------------
  // E3-E4: bypass decision while the table is read
  // --------------------------------------------------------------------------

  // The previous update is written at its E6. A candidate two or three
  // cycles later looked its entry up at or before that edge and read the
  // old value, so it takes the new value from the write register instead.
  // In this cycle that update is either being written (lms_write) or was
  // written one cycle ago (made_e6). Only an update that was really written
  // counts.
  logic               write_pending;
  logic               write_bank;
  logic [6:0]         write_entry;
  logic signed [17:0] write_coef;
  logic               lms_write;
  logic               made_e6;

  logic               coef_enable_s4;
  logic [1:0]         lane_s4;
  logic [6:0]         entry_s4;
  logic               bank_s4;
  logic signed [12:0] coef_step_s4;
  logic               bypass_s4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_enable_s4 <= 1'b0;
    end else begin
      coef_enable_s4 <= coef_enable_s3;
    end
  end

  always_ff @(posedge clk) begin
    lane_s4      <= lane_s3;
    entry_s4     <= entry_s3;
    bank_s4      <= bank_s3;
    coef_step_s4 <= coef_step_s3;
    bypass_s4    <= (lms_write | made_e6)
                  & (write_bank == bank_s3)
                  & (write_entry == entry_s3);
  end

  // --------------------------------------------------------------------------
  // E4-E5: coefficient update
  // --------------------------------------------------------------------------

  logic signed [17:0] looked_up;
  logic signed [17:0] base;
  logic signed [18:0] difference;
  logic signed [17:0] updated;

  assign looked_up  = table_half[32 * lane_s4 + 14 +: 18];
  assign base       = bypass_s4 ? write_coef : looked_up;
  assign difference = 19'(base) - 19'(coef_step_s4);

  // sat18
  assign updated = (difference[18] == difference[17]) ? difference[17:0]
                 : difference[18] ? 18'sh20000 : 18'sh1ffff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= coef_enable_s4;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_enable_s4) begin
      write_bank  <= bank_s4;
      write_entry <= entry_s4;
      write_coef  <= updated;
    end
  end

  // --------------------------------------------------------------------------
  // E5-E6: table write port
  // --------------------------------------------------------------------------

  // An update is dropped when a bank switch has applied since its lookup.
  logic fw_write;
  logic tw_hold;

  assign lms_write = write_pending & (write_bank == s2_bank);
  assign fw_write  = tw_req & ~tw_hold & ~lms_write;

  assign table_write_enable = lms_write | fw_write;

  always_comb begin
    if (lms_write) begin
      table_write_address = write_entry;
      table_write_data    = {write_coef, 14'b0, write_coef, 14'b0};
      table_write_mask    = write_bank ? {18'h3ffff, 46'b0} : {32'b0, 18'h3ffff, 14'b0};
    end else begin
      table_write_address = tw_entry;
      table_write_data    = {tw_data, tw_data};
      table_write_mask    = tw_bank ? {32'hffffffff, 32'b0} : {32'b0, 32'hffffffff};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      made_e6 <= 1'b0;
    end else begin
      made_e6 <= lms_write;
    end
  end

  // The command drops tw_req one cycle after tw_done, so a served request
  // is held off until it has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_done <= 1'b0;
      tw_hold <= 1'b0;
    end else begin
      tw_done <= fw_write;
      tw_hold <= fw_write | (tw_hold & tw_req);
    end
  end

  // --------------------------------------------------------------------------
  // Firmware table read
  // --------------------------------------------------------------------------

  // The read takes the chosen copy's port in a cycle without a lookup. The
  // lane registers the bank half one edge later, in its E4 register.
  logic tr_issue;
  logic tr_pending;
  logic tr_hold;

  assign tr_issue = tr_req & ~tr_hold & ~s2_trans[tr_copy];
  assign fw_read  = tr_issue ? (4'b0001 << tr_copy) : 4'b0000;
  assign tr_data  = table_half[32 * tr_copy +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tr_pending <= 1'b0;
      tr_done    <= 1'b0;
      tr_hold    <= 1'b0;
    end else begin
      tr_pending <= tr_issue;
      tr_done    <= tr_pending;
      tr_hold    <= tr_issue | (tr_hold & tr_req);
    end
  end

endmodule
