// ============================================================================
// scan_flush_tb.sv    Pattern shifted through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;

  logic             cclk = 1'b0;
  logic             s_hclk = 1'b0;
  logic [7:0]       scan_in = 8'h00;
  wire  [7:0]       scan_out;
  int               length [CHAINS];
  logic [CHAINS-1:0] pattern [0:4095];
  int               checked [CHAINS];
  int               wrong [CHAINS];
  int               cycles;
  int               longest;
  int               flops;
  int               failed;

  // Both clocks shift at 100 MHz, in phase, with rising edge k at
  // 10k + 5 ns. Chains 0 to 5 run on cclk and chains 6 and 7 on s_hclk.
  always #5 cclk = ~cclk;
  always #5 s_hclk = ~s_hclk;

  pangani_wpc dut (
    .cclk        (cclk),
    .crst_n      (1'b1),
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
    .ts_tready   (),
    .tc_code     (),
    .tc_valid    (),
    .s_hclk      (s_hclk),
    .s_hresetn   (1'b1),
    .s_hsel      (1'b0),
    .s_haddr     (13'h0),
    .s_htrans    (2'b00),
    .s_hwrite    (1'b0),
    .s_hsize     (3'b010),
    .s_hwdata    (32'h0),
    .s_hready    (1'b1),
    .s_hrdata    (),
    .s_hreadyout (),
    .s_hresp     (),
    .s_irq       (),
    .n_hclk      (),
    .n_hresetn   (),
    .n_hsel      (),
    .n_haddr     (),
    .n_htrans    (),
    .n_hwrite    (),
    .n_hsize     (),
    .n_hwdata    (),
    .n_hready    (),
    .n_hrdata    (32'h0),
    .n_hreadyout (1'b1),
    .n_hresp     (1'b0),
    .n_irq       (1'b0),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------

  initial begin
    int given;
    longest = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("FAIL scan_flush: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      longest = (length[chain] > longest) ? length[chain] : longest;
      flops += length[chain];
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    cycles = 2 * longest + 32;
    if (cycles > 4096) begin
      $display("FAIL scan_flush: chains of %0d flops exceed the pattern store", longest);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // A bit driven before edge k reaches scan_out after edge k + length - 1,
  // so scan_out before edge k shows the bit of cycle k - length. Every flop
  // has only QN, so a chain of odd length inverts. Bits are driven 1 ns
  // into each cycle and scan_out is sampled 1 ns before the edge.
  initial begin
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] sent;
    logic              expected;
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      bits = $urandom;
      pattern[cycle] = bits;
      scan_in = bits;
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          sent = pattern[cycle - length[chain]];
          expected = sent[chain] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            wrong[chain]++;
          end
        end
      end
      #7;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  %4d flops  %4d bits checked  %4d wrong", chain, length[chain], checked[chain], wrong[chain]);
      failed += (wrong[chain] > 0);
    end
    if (failed > 0) begin
      $display("FAIL scan_flush: %0d of %0d chains lost or changed bits", failed, CHAINS);
    end else begin
      $display("PASS scan_flush: %0d chains, %0d flops, %0d bits shifted through each", CHAINS, flops, cycles);
    end
    $finish;
  end

endmodule
