// ============================================================================
// wpc_ati.sv    ATI sector total and its publication crossing
// ============================================================================

module wpc_ati (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hrst_level_n,

  // word in the E2-E3 cycle
  input  logic        s2_write,
  input  logic        s2_sos,

  // lane terms from the E5 registers, lane i in bits 17i+16:17i
  input  logic [67:0] ati_term,

  // firmware flush
  input  logic        ati_flush,

  // publication crossing
  output logic        pub_req,
  input  logic        pub_ack,
  output logic [31:0] pub_total,
  output logic        lost_req,
  input  logic        lost_ack
);

  // --------------------------------------------------------------------------
  // Word flags to E5
  // --------------------------------------------------------------------------

  logic [2:0] write_pipe;
  logic [2:0] sos_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pipe <= '0;
      sos_pipe   <= '0;
    end else begin
      write_pipe <= {write_pipe[1:0], s2_write};
      sos_pipe   <= {sos_pipe[1:0], s2_sos};
    end
  end

  // --------------------------------------------------------------------------
  // E5-E6: sum of the four lanes
  // --------------------------------------------------------------------------

  logic [18:0] word_sum;
  logic        write_e6;
  logic        sos_e6;

  always_ff @(posedge clk) begin
    word_sum <= (19'(ati_term[16:0]) + 19'(ati_term[33:17]))
              + (19'(ati_term[50:34]) + 19'(ati_term[67:51]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_e6 <= 1'b0;
      sos_e6   <= 1'b0;
    end else begin
      write_e6 <= write_pipe[2];
      sos_e6   <= sos_pipe[2];
    end
  end

  // --------------------------------------------------------------------------
  // Sector total
  // --------------------------------------------------------------------------

  // A wr_sos word or a flush closes the open total, and the word itself
  // opens the next one. The total is zero whenever it is not open.
  logic [31:0] total;
  logic        open;
  logic        close;
  logic        publish;

  assign close   = sos_e6 | ati_flush;
  assign publish = close & open;

  // Carry-select accumulate: the upper bits only take the carry of the low
  // 20-bit sum, so their increment is formed in parallel.
  logic [20:0] low_sum;
  logic [11:0] high_next;
  logic        saturate;
  logic [31:0] accumulated;

  assign low_sum     = {1'b0, total[19:0]} + 21'(word_sum);
  assign high_next   = total[31:20] + 12'd1;
  assign saturate    = low_sum[20] & (&total[31:20]);
  assign accumulated = low_sum[20] ? {high_next, low_sum[19:0]} : {total[31:20], low_sum[19:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
      open  <= 1'b0;
    end else if (close) begin
      total <= write_e6 ? 32'(word_sum) : 32'd0;
      open  <= write_e6;
    end else if (write_e6) begin
      total <= saturate ? 32'hffffffff : accumulated;
      open  <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Publication crossing
  // --------------------------------------------------------------------------

  // A new total goes out only when request and synchronized acknowledge are
  // both low. Otherwise it is lost.
  logic ack_seen;
  logic channel_busy;
  logic lost;

  wpc_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pub_ack),
    .q     (ack_seen)
  );

  assign channel_busy = pub_req | ack_seen;
  assign lost         = publish & channel_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || !hrst_level_n) begin
      pub_req <= 1'b0;
    end else if (publish && !channel_busy) begin
      pub_req <= 1'b1;
    end else if (ack_seen) begin
      pub_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (publish && !channel_busy) begin
      pub_total <= total;
    end
  end

  // --------------------------------------------------------------------------
  // Loss crossing
  // --------------------------------------------------------------------------

  // Losses go out as a four-phase handshake of their own, whose ends stay in
  // step through a reset of either domain. A loss while the handshake is
  // busy waits and is sent once it is idle.
  logic lost_ack_seen;
  logic lost_idle;
  logic lost_pending;

  wpc_sync u_lost_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lost_ack),
    .q     (lost_ack_seen)
  );

  assign lost_idle = !lost_req & !lost_ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || !hrst_level_n) begin
      lost_req     <= 1'b0;
      lost_pending <= 1'b0;
    end else if (lost_idle) begin
      lost_req     <= lost_pending | lost;
      lost_pending <= 1'b0;
    end else begin
      if (lost_ack_seen) begin
        lost_req <= 1'b0;
      end
      lost_pending <= lost_pending | lost;
    end
  end

endmodule
