// ============================================================================
// pangani_wpc.sv    Write precompensation and ATI estimator, top level
// ============================================================================

module pangani_wpc #(
  parameter int T = 20
) (
  // compute clock, reset and strap
  input  logic        cclk,
  input  logic        crst_n,
  input  logic        id_strap,

  // write data
  input  logic        wr_valid,
  input  logic        wr_sos,
  input  logic [3:0]  wr_nrz,

  // readback error
  input  logic        rb_valid,
  input  logic [31:0] rb_err,

  // track-image stream
  input  logic [63:0] ts_tdata,
  input  logic        ts_tvalid,
  input  logic        ts_tlast,
  input  logic        ts_tdest,
  output logic        ts_tready,

  // timing codes
  output logic [23:0] tc_code,
  output logic [3:0]  tc_valid,

  // AHB-Lite, south
  input  logic        s_hclk,
  input  logic        s_hresetn,
  input  logic        s_hsel,
  input  logic [12:0] s_haddr,
  input  logic [1:0]  s_htrans,
  input  logic        s_hwrite,
  input  logic [2:0]  s_hsize,
  input  logic [31:0] s_hwdata,
  input  logic        s_hready,
  output logic [31:0] s_hrdata,
  output logic        s_hreadyout,
  output logic        s_hresp,
  output logic        s_irq,

  // AHB-Lite, north
  output logic        n_hclk,
  output logic        n_hresetn,
  output logic        n_hsel,
  output logic [12:0] n_haddr,
  output logic [1:0]  n_htrans,
  output logic        n_hwrite,
  output logic [2:0]  n_hsize,
  output logic [31:0] n_hwdata,
  output logic        n_hready,
  input  logic [31:0] n_hrdata,
  input  logic        n_hreadyout,
  input  logic        n_hresp,
  input  logic        n_irq,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int WB = 4 * T * 12;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each domain takes the other's reset as data from the clocked level of
  // its synchronizer, so that every register sees it in the same cycle.
  logic crst_sync_n;
  logic crst_seen_h_n;
  logic crst_level_h_n;
  logic hrst_level_c_n;

  /* verilator lint_off PINCONNECTEMPTY */
  wpc_reset_sync u_crst_sync_c (
    .clk         (cclk),
    .rst_in_n    (crst_n),
    .test_mode   (test_mode),
    .rst_out_n   (crst_sync_n),
    .rst_level_n ()
  );

  wpc_reset_sync u_crst_sync_h (
    .clk         (s_hclk),
    .rst_in_n    (crst_n),
    .test_mode   (test_mode),
    .rst_out_n   (crst_seen_h_n),
    .rst_level_n (crst_level_h_n)
  );

  wpc_reset_sync u_hrst_sync_c (
    .clk         (cclk),
    .rst_in_n    (s_hresetn),
    .test_mode   (test_mode),
    .rst_out_n   (),
    .rst_level_n (hrst_level_c_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Fabric domain: AHB slave, registers, feedthrough
  // --------------------------------------------------------------------------

  logic            cmd_req;
  logic            cmd_ack;
  logic            cmd_armed;
  logic            link_hold;
  logic [31:0]     cmd_word;
  logic [31:0]     cmd_data;
  logic [15:0]     ctrl_word;
  logic [13:0]     offset_word;
  logic [WB-1:0]   shadow_weights;
  logic [31:0]     cmd_result;
  logic            cmd_error;
  logic            pub_req;
  logic            pub_ack;
  logic [31:0]     pub_total;
  logic            lost_req;
  logic            lost_ack;
  logic            bank_active;
  logic            lms_en;
  logic            lms_w_en;
  logic            underrun1;
  logic            underrun2;

  wpc_ahb #(.T(T)) u_ahb (
    .hclk           (s_hclk),
    .hresetn        (s_hresetn),
    .crst_seen_n    (crst_seen_h_n),
    .crst_level_n   (crst_level_h_n),
    .id_strap       (id_strap),
    .s_hsel         (s_hsel),
    .s_haddr        (s_haddr),
    .s_htrans       (s_htrans),
    .s_hwrite       (s_hwrite),
    .s_hsize        (s_hsize),
    .s_hwdata       (s_hwdata),
    .s_hready       (s_hready),
    .s_hrdata       (s_hrdata),
    .s_hreadyout    (s_hreadyout),
    .s_hresp        (s_hresp),
    .s_irq          (s_irq),
    .n_hclk         (n_hclk),
    .n_hresetn      (n_hresetn),
    .n_hsel         (n_hsel),
    .n_haddr        (n_haddr),
    .n_htrans       (n_htrans),
    .n_hwrite       (n_hwrite),
    .n_hsize        (n_hsize),
    .n_hwdata       (n_hwdata),
    .n_hready       (n_hready),
    .n_hrdata       (n_hrdata),
    .n_hreadyout    (n_hreadyout),
    .n_hresp        (n_hresp),
    .n_irq          (n_irq),
    .scan_en        (scan_en),
    .cmd_req        (cmd_req),
    .cmd_ack        (cmd_ack),
    .cmd_armed      (cmd_armed),
    .link_hold      (link_hold),
    .cmd_word       (cmd_word),
    .cmd_data       (cmd_data),
    .ctrl_word      (ctrl_word),
    .offset_word    (offset_word),
    .shadow_weights (shadow_weights),
    .cmd_result     (cmd_result),
    .cmd_error      (cmd_error),
    .pub_req        (pub_req),
    .pub_ack        (pub_ack),
    .pub_total      (pub_total),
    .lost_req       (lost_req),
    .lost_ack       (lost_ack),
    .bank_active    (bank_active),
    .lms_en         (lms_en),
    .lms_w_en       (lms_w_en),
    .underrun1      (underrun1),
    .underrun2      (underrun2)
  );

  // --------------------------------------------------------------------------
  // Compute domain: command end
  // --------------------------------------------------------------------------

  logic        cfg_restart;
  logic [3:0]  cfg_mu;
  logic [3:0]  cfg_mu_w;
  logic        trk_start;
  logic [5:0]  trk_offset1;
  logic [5:0]  trk_offset2;
  logic        trk_discard1;
  logic        trk_discard2;
  logic        sw_pending;
  logic        sw_commit;
  logic        sw_bank_en;
  logic        sw_bank;
  logic        sw_applied;
  logic        tw_req;
  logic        tw_bank;
  logic [6:0]  tw_entry;
  logic [31:0] tw_data;
  logic        tw_done;
  logic        tr_req;
  logic        tr_bank;
  logic [1:0]  tr_copy;
  logic [6:0]  tr_entry;
  logic        tr_done;
  logic [31:0] tr_data;
  logic [6:0]  wrd_index;
  logic [11:0] wrd_value;
  logic        ati_flush;

  wpc_command #(.T(T)) u_command (
    .clk          (cclk),
    .rst_n        (crst_sync_n),
    .hrst_level_n (hrst_level_c_n),
    .cmd_req      (cmd_req),
    .cmd_ack      (cmd_ack),
    .cmd_armed    (cmd_armed),
    .link_hold    (link_hold),
    .cmd_word     (cmd_word),
    .cmd_data     (cmd_data),
    .ctrl_word    (ctrl_word),
    .offset_word  (offset_word),
    .cmd_result   (cmd_result),
    .cmd_error    (cmd_error),
    .bank_active  (bank_active),
    .cfg_lms_en   (lms_en),
    .cfg_lms_w_en (lms_w_en),
    .cfg_mu       (cfg_mu),
    .cfg_mu_w     (cfg_mu_w),
    .cfg_restart  (cfg_restart),
    .trk_start    (trk_start),
    .trk_offset1  (trk_offset1),
    .trk_offset2  (trk_offset2),
    .trk_discard1 (trk_discard1),
    .trk_discard2 (trk_discard2),
    .sw_pending   (sw_pending),
    .sw_commit    (sw_commit),
    .sw_bank_en   (sw_bank_en),
    .sw_bank      (sw_bank),
    .sw_applied   (sw_applied),
    .tw_req       (tw_req),
    .tw_bank      (tw_bank),
    .tw_entry     (tw_entry),
    .tw_data      (tw_data),
    .tw_done      (tw_done),
    .tr_req       (tr_req),
    .tr_bank      (tr_bank),
    .tr_copy      (tr_copy),
    .tr_entry     (tr_entry),
    .tr_done      (tr_done),
    .tr_data      (tr_data),
    .wrd_index    (wrd_index),
    .wrd_value    (wrd_value),
    .ati_flush    (ati_flush)
  );

  // --------------------------------------------------------------------------
  // Compute domain: input and pattern stage
  // --------------------------------------------------------------------------

  logic        s1_valid;
  logic        s2_valid;
  logic        s2_write;
  logic        s2_verify;
  logic        s2_sos;
  logic        s2_commit;
  logic        s2_bank;
  logic [3:0]  s2_trans;
  logic [15:0] s2_down;
  logic [31:0] s2_err;

  wpc_input u_input (
    .clk         (cclk),
    .rst_n       (crst_sync_n),
    .wr_valid    (wr_valid),
    .wr_sos      (wr_sos),
    .wr_nrz      (wr_nrz),
    .rb_valid    (rb_valid),
    .rb_err      (rb_err),
    .sw_pending  (sw_pending),
    .sw_commit   (sw_commit),
    .sw_bank_en  (sw_bank_en),
    .sw_bank     (sw_bank),
    .sw_applied  (sw_applied),
    .bank_active (bank_active),
    .s1_valid    (s1_valid),
    .s2_valid    (s2_valid),
    .s2_write    (s2_write),
    .s2_verify   (s2_verify),
    .s2_sos      (s2_sos),
    .s2_commit   (s2_commit),
    .s2_bank     (s2_bank),
    .s2_trans    (s2_trans),
    .s2_down     (s2_down),
    .s2_err      (s2_err)
  );

  // --------------------------------------------------------------------------
  // Compute domain: track fetch and aligner
  // --------------------------------------------------------------------------

  logic [T+2:0] win1_s2;
  logic [T+2:0] win2_s2;

  wpc_track #(.T(T)) u_track (
    .clk          (cclk),
    .rst_n        (crst_sync_n),
    .test_mode    (test_mode),
    .ts_tdata     (ts_tdata),
    .ts_tvalid    (ts_tvalid),
    .ts_tlast     (ts_tlast),
    .ts_tdest     (ts_tdest),
    .ts_tready    (ts_tready),
    .trk_start    (trk_start),
    .trk_offset1  (trk_offset1),
    .trk_offset2  (trk_offset2),
    .trk_discard1 (trk_discard1),
    .trk_discard2 (trk_discard2),
    .s1_valid     (s1_valid),
    .win1_s2      (win1_s2),
    .win2_s2      (win2_s2),
    .underrun1    (underrun1),
    .underrun2    (underrun2)
  );

  // --------------------------------------------------------------------------
  // Compute domain: lanes, weights, LMS and ATI
  // --------------------------------------------------------------------------

  wpc_core #(.T(T)) u_core (
    .clk            (cclk),
    .rst_n          (crst_sync_n),
    .hrst_level_n   (hrst_level_c_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .s2_valid       (s2_valid),
    .s2_write       (s2_write),
    .s2_verify      (s2_verify),
    .s2_sos         (s2_sos),
    .s2_commit      (s2_commit),
    .s2_bank        (s2_bank),
    .s2_trans       (s2_trans),
    .s2_down        (s2_down),
    .s2_err         (s2_err),
    .win1_s2        (win1_s2),
    .win2_s2        (win2_s2),
    .shadow_weights (shadow_weights),
    .cfg_lms_en     (lms_en),
    .cfg_lms_w_en   (lms_w_en),
    .cfg_mu         (cfg_mu),
    .cfg_mu_w       (cfg_mu_w),
    .cfg_restart    (cfg_restart),
    .tw_req         (tw_req),
    .tw_bank        (tw_bank),
    .tw_entry       (tw_entry),
    .tw_data        (tw_data),
    .tw_done        (tw_done),
    .tr_req         (tr_req),
    .tr_bank        (tr_bank),
    .tr_copy        (tr_copy),
    .tr_entry       (tr_entry),
    .tr_done        (tr_done),
    .tr_data        (tr_data),
    .wrd_index      (wrd_index),
    .wrd_value      (wrd_value),
    .ati_flush      (ati_flush),
    .pub_req        (pub_req),
    .pub_ack        (pub_ack),
    .pub_total      (pub_total),
    .lost_req       (lost_req),
    .lost_ack       (lost_ack),
    .tc_code        (tc_code),
    .tc_valid       (tc_valid)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
