// ============================================================================
// wpc_track.sv    Track fetch and the two neighbor-track aligners
// ============================================================================

module wpc_track #(
  parameter int T = 20
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [63:0]  ts_tdata,
  input  logic         ts_tvalid,
  input  logic         ts_tlast,
  input  logic         ts_tdest,
  output logic         ts_tready,

  input  logic         trk_start,
  input  logic [5:0]   trk_offset1,
  input  logic [5:0]   trk_offset2,
  input  logic         trk_discard1,
  input  logic         trk_discard2,

  input  logic         s1_valid,
  output logic [T+2:0] win1_s2,
  output logic [T+2:0] win2_s2,
  output logic         underrun1,
  output logic         underrun2
);

  logic        read_request1;
  logic        read_slot1;
  logic [8:0]  read_index1;
  logic        read_grant1;
  logic [63:0] read_data1;
  logic        advance1;
  logic        missing1;

  logic        read_request2;
  logic        read_slot2;
  logic [8:0]  read_index2;
  logic        read_grant2;
  logic [63:0] read_data2;
  logic        advance2;
  logic        missing2;

  // --------------------------------------------------------------------------
  // Stream and rings
  // --------------------------------------------------------------------------

  wpc_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .ts_tdata      (ts_tdata),
    .ts_tvalid     (ts_tvalid),
    .ts_tlast      (ts_tlast),
    .ts_tdest      (ts_tdest),
    .ts_tready     (ts_tready),
    .trk_start     (trk_start),
    .trk_discard1  (trk_discard1),
    .trk_discard2  (trk_discard2),
    .read_request1 (read_request1),
    .read_slot1    (read_slot1),
    .read_index1   (read_index1),
    .read_grant1   (read_grant1),
    .read_data1    (read_data1),
    .advance1      (advance1),
    .missing1      (missing1),
    .read_request2 (read_request2),
    .read_slot2    (read_slot2),
    .read_index2   (read_index2),
    .read_grant2   (read_grant2),
    .read_data2    (read_data2),
    .advance2      (advance2),
    .missing2      (missing2),
    .underrun1     (underrun1),
    .underrun2     (underrun2)
  );

  // --------------------------------------------------------------------------
  // Track n-1
  // --------------------------------------------------------------------------

  wpc_aligner #(.T(T)) u_align1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .trk_start    (trk_start),
    .trk_offset   (trk_offset1),
    .s1_valid     (s1_valid),
    .read_request (read_request1),
    .read_slot    (read_slot1),
    .read_index   (read_index1),
    .read_grant   (read_grant1),
    .read_data    (read_data1),
    .advance      (advance1),
    .missing      (missing1),
    .win_s2       (win1_s2)
  );

  // --------------------------------------------------------------------------
  // Track n-2
  // --------------------------------------------------------------------------

  wpc_aligner #(.T(T)) u_align2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .trk_start    (trk_start),
    .trk_offset   (trk_offset2),
    .s1_valid     (s1_valid),
    .read_request (read_request2),
    .read_slot    (read_slot2),
    .read_index   (read_index2),
    .read_grant   (read_grant2),
    .read_data    (read_data2),
    .advance      (advance2),
    .missing      (missing2),
    .win_s2       (win2_s2)
  );

endmodule
