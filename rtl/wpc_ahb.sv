// ============================================================================
// wpc_ahb.sv    AHB-Lite slave, registers, crossings and feedthrough
// ============================================================================

module wpc_ahb #(
  parameter int T = 20
) (
  // fabric clock and resets
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                crst_seen_n,
  input  logic                crst_level_n,
  input  logic                id_strap,

  // AHB-Lite, south
  input  logic                s_hsel,
  input  logic [12:0]         s_haddr,
  input  logic [1:0]          s_htrans,
  input  logic                s_hwrite,
  input  logic [2:0]          s_hsize,
  input  logic [31:0]         s_hwdata,
  input  logic                s_hready,
  output logic [31:0]         s_hrdata,
  output logic                s_hreadyout,
  output logic                s_hresp,
  output logic                s_irq,

  // AHB-Lite, north
  output logic                n_hclk,
  output logic                n_hresetn,
  output logic                n_hsel,
  output logic [12:0]         n_haddr,
  output logic [1:0]          n_htrans,
  output logic                n_hwrite,
  output logic [2:0]          n_hsize,
  output logic [31:0]         n_hwdata,
  output logic                n_hready,
  input  logic [31:0]         n_hrdata,
  input  logic                n_hreadyout,
  input  logic                n_hresp,
  input  logic                n_irq,

  // test
  input  logic                scan_en,

  // command crossing
  output logic                cmd_req,
  output logic                link_hold,
  input  logic                cmd_ack,
  input  logic                cmd_armed,
  output logic [31:0]         cmd_word,
  output logic [31:0]         cmd_data,
  output logic [15:0]         ctrl_word,
  output logic [13:0]         offset_word,
  output logic [4*T*12-1:0]   shadow_weights,
  input  logic [31:0]         cmd_result,
  input  logic                cmd_error,

  // publication crossing
  input  logic                pub_req,
  output logic                pub_ack,
  input  logic [31:0]         pub_total,
  input  logic                lost_req,
  output logic                lost_ack,

  // compute status
  input  logic                bank_active,
  input  logic                lms_en,
  input  logic                lms_w_en,
  input  logic                underrun1,
  input  logic                underrun2
);

  localparam int         WEIGHTS = 4 * T;
  localparam logic [6:0] TAPS    = 7'(T);

  // word addresses
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_OFFSET     = 10'h002;
  localparam logic [9:0] ADDR_THRESHOLD  = 10'h003;
  localparam logic [9:0] ADDR_CMD        = 10'h004;
  localparam logic [9:0] ADDR_CMD_DATA   = 10'h005;
  localparam logic [9:0] ADDR_CMD_RESULT = 10'h006;
  localparam logic [9:0] ADDR_STATUS     = 10'h007;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h008;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h009;
  localparam logic [9:0] ADDR_ATI_TOTAL  = 10'h00A;
  localparam logic [9:0] ADDR_ATI_COUNT  = 10'h00B;

  localparam logic [3:0] OP_TABLE_READ  = 4'd5;
  localparam logic [3:0] OP_WEIGHT_READ = 4'd6;

  // IRQ_STATUS bits
  localparam int IRQ_ATI_OVER      = 0;
  localparam int IRQ_ATI_LOST      = 1;
  localparam int IRQ_UNDERRUN      = 2;
  localparam int IRQ_COMPUTE_RESET = 3;

  // --------------------------------------------------------------------------
  // Feedthrough
  // --------------------------------------------------------------------------

  assign n_hclk    = hclk;
  assign n_hresetn = hresetn;
  assign n_hsel    = s_hsel;
  assign n_haddr   = s_haddr;
  assign n_htrans  = s_htrans;
  assign n_hwrite  = s_hwrite;
  assign n_hsize   = s_hsize;
  assign n_hwdata  = s_hwdata;
  assign n_hready  = s_hready;

  // --------------------------------------------------------------------------
  // Synchronizers from the compute domain
  // --------------------------------------------------------------------------

  logic ack_sync;
  logic armed_sync;
  logic pub_req_sync;
  logic lost_req_sync;
  logic bank_sync;
  logic lms_en_sync;
  logic lms_w_en_sync;
  logic underrun1_sync;
  logic underrun2_sync;

  wpc_sync u_sync_ack       (.clk(hclk), .rst_n(hresetn), .d(cmd_ack),     .q(ack_sync));
  wpc_sync u_sync_armed     (.clk(hclk), .rst_n(hresetn), .d(cmd_armed),   .q(armed_sync));
  wpc_sync u_sync_pub_req   (.clk(hclk), .rst_n(hresetn), .d(pub_req),     .q(pub_req_sync));
  wpc_sync u_sync_lost_req  (.clk(hclk), .rst_n(hresetn), .d(lost_req),    .q(lost_req_sync));
  wpc_sync u_sync_bank      (.clk(hclk), .rst_n(hresetn), .d(bank_active), .q(bank_sync));
  wpc_sync u_sync_lms_en    (.clk(hclk), .rst_n(hresetn), .d(lms_en),      .q(lms_en_sync));
  wpc_sync u_sync_lms_w_en  (.clk(hclk), .rst_n(hresetn), .d(lms_w_en),    .q(lms_w_en_sync));
  wpc_sync u_sync_underrun1 (.clk(hclk), .rst_n(hresetn), .d(underrun1),   .q(underrun1_sync));
  wpc_sync u_sync_underrun2 (.clk(hclk), .rst_n(hresetn), .d(underrun2),   .q(underrun2_sync));

  // After a reset of either domain the synchronizer outputs are not trusted
  // at once. settle[0] marks real samples, because the second stage shows its
  // reset value for one cycle. The compute reset is taken here as
  // crst_level_n, which changes on hclk; crst_seen_n falls asynchronously and
  // only sets link_hold, which goes to the compute end alone.
  logic [2:0] settle;

  always_ff @(posedge hclk) begin
    if (!hresetn | !crst_level_n) begin
      settle <= 3'b000;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  // hsettle[2] enables the underrun edge detectors after a fabric reset,
  // once their last-value flops hold a real sample. The compute reset does
  // not restart it: it clears the underrun flags, so the detectors stay on
  // and take every rise that follows it.
  logic [2:0] hsettle;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hsettle <= 3'b000;
    end else begin
      hsettle <= {hsettle[1:0], 1'b1};
    end
  end

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic        own;
  logic        ready_q;
  logic        resp_q;
  logic [31:0] rdata_q;
  logic        read_pending;
  logic        write_pending;
  logic [9:0]  addr_q;

  logic        busy;
  logic        status_ready;
  logic        cmd_post;

  logic        select;
  logic [9:0]  addr_word;
  logic        size_ok;
  logic        hit_weight;
  logic        hit_guarded;
  logic        refuse;

  assign select    = s_hsel & (s_haddr[12] == id_strap) & s_htrans[1] & s_hready;
  assign addr_word = s_haddr[11:2];
  assign size_ok   = (s_hsize == 3'd2);

  assign hit_weight = (addr_word[9:5] >= 5'd2) & (addr_word[9:5] <= 5'd5) & (addr_word[4:0] < 5'(T));

  assign hit_guarded = (addr_word == ADDR_CMD)
                     | (addr_word == ADDR_CMD_DATA)
                     | (addr_word == ADDR_CTRL)
                     | (addr_word == ADDR_OFFSET)
                     | hit_weight;

  // A CMD write still in its data phase counts as busy for the next transfer.
  assign refuse = !size_ok
                | (s_hwrite & hit_guarded & (busy | cmd_post))
                | (s_hwrite & (addr_word == ADDR_CMD) & !status_ready);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      own           <= 1'b0;
      ready_q       <= 1'b1;
      resp_q        <= 1'b0;
      read_pending  <= 1'b0;
      write_pending <= 1'b0;
      addr_q        <= '0;
    end else if (own & !ready_q) begin
      ready_q       <= 1'b1;
      read_pending  <= 1'b0;
      write_pending <= 1'b0;
    end else if (s_hready) begin
      own           <= select;
      ready_q       <= !(select & (refuse | !s_hwrite));
      resp_q        <= select & refuse;
      read_pending  <= select & !refuse & !s_hwrite;
      write_pending <= select & !refuse & s_hwrite;
      addr_q        <= addr_word;
    end else begin
      write_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Response merge
  // --------------------------------------------------------------------------

  // The registered response reaches the pins through this multiplexer alone,
  // because it is timed at a late output delay that leaves room for the
  // instance above.
  assign s_hrdata    = own ? rdata_q : n_hrdata;
  assign s_hreadyout = own ? ready_q : n_hreadyout;
  assign s_hresp     = own ? resp_q  : n_hresp;

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  logic        write_ctrl;
  logic        write_offset;
  logic        write_threshold;
  logic        write_cmd_data;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_weight;

  assign write_ctrl       = write_pending & (addr_q == ADDR_CTRL);
  assign write_offset     = write_pending & (addr_q == ADDR_OFFSET);
  assign write_threshold  = write_pending & (addr_q == ADDR_THRESHOLD);
  assign cmd_post         = write_pending & (addr_q == ADDR_CMD);
  assign write_cmd_data   = write_pending & (addr_q == ADDR_CMD_DATA);
  assign write_irq_status = write_pending & (addr_q == ADDR_IRQ_STATUS);
  assign write_irq_enable = write_pending & (addr_q == ADDR_IRQ_ENABLE);
  // The shadow weights have no reset, so a write cut short by a fabric
  // reset must not land in them.
  assign write_weight     = write_pending & hresetn & (addr_q[9:5] >= 5'd2) & (addr_q[9:5] <= 5'd5);

  logic [31:0] threshold;
  logic [3:0]  irq_enable;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_word   <= '0;
      offset_word <= '0;
      threshold   <= '1;
      cmd_word    <= '0;
      irq_enable  <= '0;
    end else begin
      if (write_ctrl) begin
        ctrl_word <= {s_hwdata[15:8], 6'b0, s_hwdata[1:0]};
      end
      if (write_offset) begin
        offset_word <= {s_hwdata[13:8], 2'b0, s_hwdata[5:0]};
      end
      if (write_threshold) begin
        threshold <= s_hwdata;
      end
      if (cmd_post) begin
        cmd_word <= {9'b0, s_hwdata[22:16], 1'b0, s_hwdata[14:8], 1'b0, s_hwdata[6:0]};
      end
      if (write_irq_enable) begin
        irq_enable <= s_hwdata[3:0];
      end
    end
  end

  // command data, clock gated
  logic cmd_data_clk;

  wpc_clock_gate u_gate_cmd_data (
    .clk     (hclk),
    .en      (write_cmd_data | !hresetn),
    .scan_en (scan_en),
    .gclk    (cmd_data_clk)
  );

  always_ff @(posedge cmd_data_clk) begin
    if (!hresetn) begin
      cmd_data <= '0;
    end else begin
      cmd_data <= s_hwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Shadow weights
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < WEIGHTS; k++) begin : g_shadow
    localparam int GROUP = k / T;
    localparam int TAP   = k % T;

    logic        weight_clk;
    logic        weight_en;
    logic [11:0] weight;

    assign weight_en = write_weight & (addr_q[9:5] == 5'(GROUP + 2)) & (addr_q[4:0] == 5'(TAP));

    wpc_clock_gate u_gate (
      .clk     (hclk),
      .en      (weight_en),
      .scan_en (scan_en),
      .gclk    (weight_clk)
    );

    // Held data with no reset. A SWITCH already applied at edge 2 of its
    // wr_sos word loads these at edge 3, and a fabric reset in between must
    // not change them under the load.
    always_ff @(posedge weight_clk) begin
      weight <= s_hwdata[11:0];
    end

    assign shadow_weights[k*12 +: 12] = weight;
  end

  // --------------------------------------------------------------------------
  // Command crossing, fabric end
  // --------------------------------------------------------------------------

  logic        hold_clear;
  logic        hold_h;
  logic        req_waiting;
  logic        status_error;
  logic [31:0] result_q;
  logic        result_take;

  // After either reset the compute end must be seen disarmed before a command
  // is posted. A stopped cclk leaves cmd_armed and cmd_ack at stale values,
  // and a command posted against them would never be taken or would complete
  // at once.
  // link_settle[2] marks samples of cmd_armed taken wholly after a reset
  // of either domain.
  logic [2:0] link_settle;

  always_ff @(posedge hclk) begin
    if (!hresetn | !crst_level_n) begin
      link_settle <= 3'b000;
    end else begin
      link_settle <= {link_settle[1:0], 1'b1};
    end
  end

  // link_hold keeps the compute end disarmed until this end has seen it
  // disarmed in a settled sample. crst_seen_n sets it at the fall of crst_n,
  // with no hclk edge, so that the compute end, which arms only with the
  // hold low, cannot leave a short reset and arm before the hold is up.
  // crst_level_n sets it again, so that a release taken from a sample of
  // cmd_armed from before the reset is undone. Its output goes only to the
  // compute end's synchronizer: the logic here that answers a transfer
  // takes the hold from hold_h, which the compute reset reaches only
  // through crst_level_n, on an hclk edge.
  assign hold_clear = link_settle[2] & !armed_sync;

  always_ff @(posedge hclk or negedge crst_seen_n) begin
    if (!crst_seen_n) begin
      link_hold <= 1'b1;
    end else if (!hresetn | !crst_level_n) begin
      link_hold <= 1'b1;
    end else if (hold_clear) begin
      link_hold <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn | !crst_level_n) begin
      hold_h <= 1'b1;
    end else if (hold_clear) begin
      hold_h <= 1'b0;
    end
  end

  assign status_ready = crst_level_n & !hold_h & armed_sync & !busy;

  // A command ends at the first hclk edge at which this end sees the
  // acknowledge. The compute end holds cmd_error and cmd_result while the
  // request is high, and its reset clears neither, so a sampled acknowledge
  // carries the command's own outcome. A command not done when crst_n falls
  // sends no acknowledge, and crst_level_n, which has priority at every
  // edge, ends it with STATUS.error. A command posted while the previous
  // acknowledge is still falling waits for it before raising the request,
  // so that firmware polling busy alone is never refused.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cmd_req      <= 1'b0;
      req_waiting  <= 1'b0;
      busy         <= 1'b0;
      status_error <= 1'b0;
    end else if (!crst_level_n) begin
      cmd_req     <= 1'b0;
      req_waiting <= 1'b0;
      busy        <= 1'b0;
      if (busy | cmd_post) begin
        status_error <= 1'b1;
      end
    end else if (cmd_post) begin
      cmd_req      <= !ack_sync;
      req_waiting  <= ack_sync;
      busy         <= 1'b1;
      status_error <= 1'b0;
    end else if (req_waiting) begin
      if (!ack_sync) begin
        cmd_req     <= 1'b1;
        req_waiting <= 1'b0;
      end
    end else if (cmd_req & ack_sync) begin
      cmd_req      <= 1'b0;
      busy         <= 1'b0;
      status_error <= cmd_error;
    end
  end

  // Only the read commands change CMD_RESULT.
  assign result_take = crst_level_n & cmd_req & ack_sync
                     & ((cmd_word[3:0] == OP_TABLE_READ) | (cmd_word[3:0] == OP_WEIGHT_READ));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      result_q <= '0;
    end else if (result_take) begin
      result_q <= cmd_result;
    end
  end

  // --------------------------------------------------------------------------
  // Publication crossing, fabric end
  // --------------------------------------------------------------------------

  logic        pub_seen_low;
  logic        pub_take;
  logic [31:0] ati_total;
  logic [15:0] ati_count;
  logic        compare_pending;

  // A request left high by a compute domain with a stopped clock must not be
  // taken twice, so the request is first seen low after every reset.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pub_seen_low <= 1'b0;
    end else if (!crst_level_n) begin
      pub_seen_low <= 1'b0;
    end else if (settle[0] & !pub_req_sync) begin
      pub_seen_low <= 1'b1;
    end
  end

  assign pub_take = pub_seen_low & pub_req_sync & !pub_ack;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pub_ack <= 1'b0;
    end else if (!crst_level_n) begin
      pub_ack <= 1'b0;
    end else if (pub_take) begin
      pub_ack <= 1'b1;
    end else if (!pub_req_sync) begin
      pub_ack <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ati_total       <= '0;
      ati_count       <= '0;
      compare_pending <= 1'b0;
    end else begin
      compare_pending <= pub_take;
      if (pub_take) begin
        ati_total <= pub_total;
        ati_count <= ati_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Loss crossing, fabric end
  // --------------------------------------------------------------------------

  // As for the publication, a request left high across a reset is first seen
  // low, so that no loss is taken twice.
  logic lost_seen_low;
  logic lost_take;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      lost_seen_low <= 1'b0;
    end else if (!crst_level_n) begin
      lost_seen_low <= 1'b0;
    end else if (settle[0] & !lost_req_sync) begin
      lost_seen_low <= 1'b1;
    end
  end

  assign lost_take = lost_seen_low & lost_req_sync & !lost_ack;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      lost_ack <= 1'b0;
    end else if (!crst_level_n) begin
      lost_ack <= 1'b0;
    end else if (lost_take) begin
      lost_ack <= 1'b1;
    end else if (!lost_req_sync) begin
      lost_ack <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------------------

  logic       underrun1_last;
  logic       underrun2_last;
  logic [3:0] irq_set;
  logic [3:0] irq_status;

  // The compute reset clears both flags, asynchronously at the compute end,
  // so every rise after it is real: the last values are cleared while this
  // end sees the reset, and a flag high after it is taken as a rise even if
  // its low was too short to be sampled. The detectors are off while the
  // reset is seen, when the synchronizers may still show a flag from before
  // the fall of crst_n.
  always_ff @(posedge hclk) begin
    if (!hresetn | !crst_level_n) begin
      underrun1_last <= 1'b0;
      underrun2_last <= 1'b0;
    end else begin
      underrun1_last <= underrun1_sync;
      underrun2_last <= underrun2_sync;
    end
  end

  assign irq_set[IRQ_ATI_OVER]      = compare_pending & (ati_total > threshold);
  assign irq_set[IRQ_ATI_LOST]      = lost_take;
  assign irq_set[IRQ_UNDERRUN]      = hsettle[2] & crst_level_n & ((underrun1_sync & !underrun1_last) | (underrun2_sync & !underrun2_last));
  assign irq_set[IRQ_COMPUTE_RESET] = !crst_level_n;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_status <= '0;
    end else if (write_irq_status) begin
      irq_status <= (irq_status & ~s_hwdata[3:0]) | irq_set;
    end else begin
      irq_status <= irq_status | irq_set;
    end
  end

  assign s_irq = (|(irq_status & irq_enable)) | n_irq;

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------

  logic [31:0] status_word;
  logic [31:0] weight_read;
  logic [31:0] read_value;
  logic [1:0]  read_group;
  logic [6:0]  read_index;
  logic [11:0] read_weight;
  logic        read_mapped;

  assign status_word = {22'b0, underrun2_sync, underrun1_sync, 2'b0,
                        lms_w_en_sync, lms_en_sync, bank_sync,
                        status_ready, status_error, busy};

  assign read_group = 2'(addr_q[9:5] - 5'd2);
  assign read_index = {5'b0, read_group} * TAPS + {2'b0, addr_q[4:0]};

  assign read_weight = shadow_weights[read_index*12 +: 12];

  assign read_mapped = (addr_q[9:5] >= 5'd2) & (addr_q[9:5] <= 5'd5) & (addr_q[4:0] < 5'(T));
  assign weight_read = read_mapped ? {{20{read_weight[11]}}, read_weight} : 32'd0;

  always_comb begin
    case (addr_q)
      ADDR_ID:         read_value = {16'h5750, 8'd1, 8'(T)};
      ADDR_CTRL:       read_value = {16'b0, ctrl_word};
      ADDR_OFFSET:     read_value = {18'b0, offset_word};
      ADDR_THRESHOLD:  read_value = threshold;
      ADDR_CMD:        read_value = cmd_word;
      ADDR_CMD_DATA:   read_value = cmd_data;
      ADDR_CMD_RESULT: read_value = result_q;
      ADDR_STATUS:     read_value = status_word;
      ADDR_IRQ_STATUS: read_value = {28'b0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {28'b0, irq_enable};
      ADDR_ATI_TOTAL:  read_value = ati_total;
      ADDR_ATI_COUNT:  read_value = {16'b0, ati_count};
      default:         read_value = weight_read;
    endcase
  end

  // Reads take one wait state, so the data register is loaded after every
  // earlier write has completed.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      rdata_q <= '0;
    end else if (read_pending) begin
      rdata_q <= read_value;
    end
  end

endmodule
