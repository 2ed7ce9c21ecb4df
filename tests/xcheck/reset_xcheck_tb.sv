// ============================================================================
// reset_xcheck_tb.sv    Four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  logic        cclk = 1'b0;
  logic        s_hclk = 1'b0;
  logic        crst_n = 1'b0;
  logic        s_hresetn = 1'b0;
  logic [23:0] tc_code;
  logic [3:0]  tc_valid;
  logic        ts_tready;
  logic [31:0] s_hrdata;
  logic        s_hreadyout;
  logic        s_hresp;
  logic        s_irq;
  logic        n_hclk;
  logic        n_hresetn;
  logic        n_hsel;
  logic [12:0] n_haddr;
  logic [1:0]  n_htrans;
  logic        n_hwrite;
  logic [2:0]  n_hsize;
  logic [31:0] n_hwdata;
  logic        n_hready;
  logic [7:0]  scan_out;
  integer      unknown = 0;
  integer      cycle;

  always #0.5 cclk = ~cclk;
  always #1.25 s_hclk = ~s_hclk;

  pangani_wpc dut (
    .cclk        (cclk),
    .crst_n      (crst_n),
    .id_strap    (1'b0),
    .wr_valid    (1'b0),
    .wr_sos      (1'b0),
    .wr_nrz      (4'h0),
    .rb_valid    (1'b0),
    .rb_err      (32'h0),
    .ts_tdata    (64'h0),
    .ts_tvalid   (1'b0),
    .ts_tlast    (1'b0),
    .ts_tdest    (1'b0),
    .ts_tready   (ts_tready),
    .tc_code     (tc_code),
    .tc_valid    (tc_valid),
    .s_hclk      (s_hclk),
    .s_hresetn   (s_hresetn),
    .s_hsel      (1'b0),
    .s_haddr     (13'h0),
    .s_htrans    (2'b00),
    .s_hwrite    (1'b0),
    .s_hsize     (3'b010),
    .s_hwdata    (32'h0),
    .s_hready    (1'b1),
    .s_hrdata    (s_hrdata),
    .s_hreadyout (s_hreadyout),
    .s_hresp     (s_hresp),
    .s_irq       (s_irq),
    .n_hclk      (n_hclk),
    .n_hresetn   (n_hresetn),
    .n_hsel      (n_hsel),
    .n_haddr     (n_haddr),
    .n_htrans    (n_htrans),
    .n_hwrite    (n_hwrite),
    .n_hsize     (n_hsize),
    .n_hwdata    (n_hwdata),
    .n_hready    (n_hready),
    .n_hrdata    (32'h0),
    .n_hreadyout (1'b1),
    .n_hresp     (1'b0),
    .n_irq       (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // report one output that holds X or Z
  task automatic check(input string name, input logic [63:0] value, input integer width);
    integer bit_index;
    for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        $display("XCHECK unknown %s[%0d] = %b at %0t", name, bit_index, value[bit_index], $time);
        unknown = unknown + 1;
      end
    end
  endtask

  initial begin
    // +skip_reset leaves both resets high from the start: the check must fail then
    if ($test$plusargs("skip_reset")) begin
      crst_n = 1'b1;
      s_hresetn = 1'b1;
    end
    repeat (20) @(posedge s_hclk);
    crst_n = 1'b1;
    @(posedge s_hclk);
    s_hresetn = 1'b1;

    // every output is known in each of the next cycles
    for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
      @(negedge cclk);
      check("ts_tready", {63'h0, ts_tready}, 1);
      check("tc_valid", {60'h0, tc_valid}, 4);
      check("tc_code", {40'h0, tc_code}, 24);
      check("s_hrdata", {32'h0, s_hrdata}, 32);
      check("s_hreadyout", {63'h0, s_hreadyout}, 1);
      check("s_hresp", {63'h0, s_hresp}, 1);
      check("s_irq", {63'h0, s_irq}, 1);
      check("n_hclk", {63'h0, n_hclk}, 1);
      check("n_hresetn", {63'h0, n_hresetn}, 1);
      check("n_hsel", {63'h0, n_hsel}, 1);
      check("n_haddr", {51'h0, n_haddr}, 13);
      check("n_htrans", {62'h0, n_htrans}, 2);
      check("n_hwrite", {63'h0, n_hwrite}, 1);
      check("n_hsize", {61'h0, n_hsize}, 3);
      check("n_hwdata", {32'h0, n_hwdata}, 32);
      check("n_hready", {63'h0, n_hready}, 1);
      check("scan_out", {56'h0, scan_out}, 8);
    end

    if (unknown == 0) begin
      $display("XCHECK PASS: every output is known after reset");
    end else begin
      $display("XCHECK FAIL: %0d unknown output bits after reset", unknown);
    end
    $finish;
  end

endmodule
