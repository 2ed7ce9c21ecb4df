// ============================================================================
// wpc_core.sv    Compute core: lanes, tables, weights, LMS and ATI
// ============================================================================

module wpc_core #(
  parameter int T = 20
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hrst_level_n,
  input  logic              test_mode,
  input  logic              scan_en,

  // word in the E2-E3 cycle
  /* verilator lint_off UNUSEDSIGNAL */
  // every qualifier below already includes the valid bit
  input  logic              s2_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              s2_write,
  input  logic              s2_verify,
  input  logic              s2_sos,
  input  logic              s2_commit,
  input  logic              s2_bank,
  input  logic [3:0]        s2_trans,
  input  logic [15:0]       s2_down,
  input  logic [31:0]       s2_err,
  input  logic [T+2:0]      win1_s2,
  input  logic [T+2:0]      win2_s2,

  // shadow weights
  input  logic [4*T*12-1:0] shadow_weights,

  // configuration
  input  logic              cfg_lms_en,
  input  logic              cfg_lms_w_en,
  input  logic [3:0]        cfg_mu,
  input  logic [3:0]        cfg_mu_w,
  input  logic              cfg_restart,

  // firmware table write
  input  logic              tw_req,
  input  logic              tw_bank,
  input  logic [6:0]        tw_entry,
  input  logic [31:0]       tw_data,
  output logic              tw_done,

  // firmware table read
  input  logic              tr_req,
  input  logic              tr_bank,
  input  logic [1:0]        tr_copy,
  input  logic [6:0]        tr_entry,
  output logic              tr_done,
  output logic [31:0]       tr_data,

  // firmware weight read
  input  logic [6:0]        wrd_index,
  output logic [11:0]       wrd_value,

  // ATI publication
  input  logic              ati_flush,
  output logic              pub_req,
  input  logic              pub_ack,
  output logic [31:0]       pub_total,
  output logic              lost_req,
  input  logic              lost_ack,

  // timing codes
  output logic [23:0]       tc_code,
  output logic [3:0]        tc_valid
);

  logic [4*T*12-1:0] weights;

  logic              update_enable;
  logic [13:0]       update_step;
  logic [T-1:0]      update_sign1;
  logic [T-1:0]      update_sign2;

  logic              table_write_enable;
  logic [6:0]        table_write_address;
  logic [63:0]       table_write_data;
  logic [63:0]       table_write_mask;

  logic [3:0]        fw_read;
  logic [127:0]      table_half;
  logic [67:0]       ati_term;

  // --------------------------------------------------------------------------
  // Lanes and their table copies
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : lane_slice
    logic        ram_read_enable;
    logic [6:0]  ram_read_address;
    logic [63:0] ram_read_data;

    wpc_lane #(
      .T    (T),
      .LANE (lane)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .s2_write         (s2_write),
      .s2_bank          (s2_bank),
      .s2_trans         (s2_trans),
      .s2_down          (s2_down),
      .win1_s2          (win1_s2),
      .win2_s2          (win2_s2),
      .weights          (weights),
      .fw_read          (fw_read[lane]),
      .fw_bank          (tr_bank),
      .fw_entry         (tr_entry),
      .ram_read_enable  (ram_read_enable),
      .ram_read_address (ram_read_address),
      .ram_read_data    (ram_read_data),
      .table_half       (table_half[32*lane +: 32]),
      .ati_term         (ati_term[17*lane +: 17]),
      .code             (tc_code[6*lane +: 6]),
      .code_valid       (tc_valid[lane])
    );

    wpc_table_ram u_table (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (ram_read_enable),
      .read_address  (ram_read_address),
      .read_data     (ram_read_data),
      .write_enable  (table_write_enable),
      .write_address (table_write_address),
      .write_data    (table_write_data),
      .write_mask    (table_write_mask)
    );
  end

  // --------------------------------------------------------------------------
  // Active weights
  // --------------------------------------------------------------------------

  wpc_weights #(.T(T)) u_weights (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .s2_commit       (s2_commit),
    .shadow_weights  (shadow_weights),
    .update_enable   (update_enable),
    .update_step     (update_step),
    .update_sign1    (update_sign1),
    .update_sign2    (update_sign2),
    .weights         (weights),
    .wrd_index       (wrd_index),
    .wrd_value       (wrd_value)
  );

  // --------------------------------------------------------------------------
  // LMS and table port control
  // --------------------------------------------------------------------------

  wpc_lms #(.T(T)) u_lms (
    .clk                 (clk),
    .rst_n               (rst_n),
    .s2_verify           (s2_verify),
    .s2_bank             (s2_bank),
    .s2_trans            (s2_trans),
    .s2_down             (s2_down),
    .s2_err              (s2_err),
    .win1_s2             (win1_s2),
    .win2_s2             (win2_s2),
    .cfg_lms_en          (cfg_lms_en),
    .cfg_lms_w_en        (cfg_lms_w_en),
    .cfg_mu              (cfg_mu),
    .cfg_mu_w            (cfg_mu_w),
    .cfg_restart         (cfg_restart),
    .table_half          (table_half),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_mask    (table_write_mask),
    .tw_req              (tw_req),
    .tw_bank             (tw_bank),
    .tw_entry            (tw_entry),
    .tw_data             (tw_data),
    .tw_done             (tw_done),
    .tr_req              (tr_req),
    .tr_copy             (tr_copy),
    .fw_read             (fw_read),
    .tr_done             (tr_done),
    .tr_data             (tr_data),
    .update_enable       (update_enable),
    .update_step         (update_step),
    .update_sign1        (update_sign1),
    .update_sign2        (update_sign2)
  );

  // --------------------------------------------------------------------------
  // ATI estimate
  // --------------------------------------------------------------------------

  wpc_ati u_ati (
    .clk          (clk),
    .rst_n        (rst_n),
    .hrst_level_n (hrst_level_n),
    .s2_write     (s2_write),
    .s2_sos       (s2_sos),
    .ati_term     (ati_term),
    .ati_flush    (ati_flush),
    .pub_req      (pub_req),
    .pub_ack      (pub_ack),
    .pub_total    (pub_total),
    .lost_req     (lost_req),
    .lost_ack     (lost_ack)
  );

endmodule
