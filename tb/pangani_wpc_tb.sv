// ============================================================================
// pangani_wpc_tb.sv    Self-checking top-level testbench of Pangani-WPC
// ============================================================================

`timescale 1ns/1ps

module pangani_wpc_tb;

  import wpc_ref_pkg::*;

  // ==========================================================================
  // Register map and commands
  // ==========================================================================

  localparam int REG_ID            = 'h000;
  localparam int REG_CTRL          = 'h004;
  localparam int REG_OFFSET        = 'h008;
  localparam int REG_ATI_THRESHOLD = 'h00C;
  localparam int REG_CMD           = 'h010;
  localparam int REG_CMD_DATA      = 'h014;
  localparam int REG_CMD_RESULT    = 'h018;
  localparam int REG_STATUS        = 'h01C;
  localparam int REG_IRQ_STATUS    = 'h020;
  localparam int REG_IRQ_ENABLE    = 'h024;
  localparam int REG_ATI_TOTAL     = 'h028;
  localparam int REG_ATI_COUNT     = 'h02C;
  localparam int REG_W1            = 'h100;
  localparam int REG_W2            = 'h180;
  localparam int REG_V1            = 'h200;
  localparam int REG_V2            = 'h280;

  localparam int OP_CONFIG      = 1;
  localparam int OP_TRACK_START = 2;
  localparam int OP_SWITCH      = 3;
  localparam int OP_TABLE_WRITE = 4;
  localparam int OP_TABLE_READ  = 5;
  localparam int OP_WEIGHT_READ = 6;
  localparam int OP_ATI_FLUSH   = 7;

  localparam logic [31:0] CMD_MASK    = 32'h007F_7F7F;
  localparam logic [31:0] CTRL_MASK   = 32'h0000_FF03;
  localparam logic [31:0] OFFSET_MASK = 32'h0000_3F3F;

  localparam int IRQ_ATI_OVER      = 0;
  localparam int IRQ_ATI_LOST      = 1;
  localparam int IRQ_UNDERRUN      = 2;
  localparam int IRQ_COMPUTE_RESET = 3;

  // word and image kinds
  localparam int DATA_RANDOM = 0;
  localparam int DATA_TOGGLE = 1;
  localparam int DATA_NINE   = 2;
  localparam int DATA_ONES   = 3;
  localparam int DATA_ZEROS  = 4;

  // table and weight kinds
  localparam int LOAD_MODERATE = 0;
  localparam int LOAD_SMALL    = 1;
  localparam int LOAD_ZERO     = 2;
  localparam int LOAD_ATI_MAX  = 3;
  localparam int LOAD_EDGES    = 4;
  localparam int LOAD_NEAR_MAX = 5;

  localparam real     HCLK_PERIOD = 2.5;
  localparam real     HSAMPLE     = 0.3;
  localparam realtime NEVER       = 1.0e12;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic        cclk;
  logic        crst_n;
  logic        id_strap;
  logic        wr_valid;
  logic        wr_sos;
  logic [3:0]  wr_nrz;
  logic        rb_valid;
  logic [31:0] rb_err;
  logic [63:0] ts_tdata;
  logic        ts_tvalid;
  logic        ts_tlast;
  logic        ts_tdest;
  wire         ts_tready;
  wire  [23:0] tc_code;
  wire  [3:0]  tc_valid;

  logic        s_hclk;
  logic        s_hresetn;
  logic        s_hsel;
  logic [12:0] s_haddr;
  logic [1:0]  s_htrans;
  logic        s_hwrite;
  logic [2:0]  s_hsize;
  logic [31:0] s_hwdata;
  wire         s_hready;
  wire  [31:0] s_hrdata;
  wire         s_hreadyout;
  wire         s_hresp;
  wire         s_irq;

  wire         n_hclk;
  wire         n_hresetn;
  wire         n_hsel;
  wire  [12:0] n_haddr;
  wire  [1:0]  n_htrans;
  wire         n_hwrite;
  wire  [2:0]  n_hsize;
  wire  [31:0] n_hwdata;
  wire         n_hready;
  logic [31:0] n_hrdata;
  logic        n_hreadyout;
  logic        n_hresp;
  logic        n_irq;

  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  // the bus ready is the merged response of the abutted pair
  assign s_hready = s_hreadyout;

  pangani_wpc dut (
    .cclk        (cclk),
    .crst_n      (crst_n),
    .id_strap    (id_strap),
    .wr_valid    (wr_valid),
    .wr_sos      (wr_sos),
    .wr_nrz      (wr_nrz),
    .rb_valid    (rb_valid),
    .rb_err      (rb_err),
    .ts_tdata    (ts_tdata),
    .ts_tvalid   (ts_tvalid),
    .ts_tlast    (ts_tlast),
    .ts_tdest    (ts_tdest),
    .ts_tready   (ts_tready),
    .tc_code     (tc_code),
    .tc_valid    (tc_valid),
    .s_hclk      (s_hclk),
    .s_hresetn   (s_hresetn),
    .s_hsel      (s_hsel),
    .s_haddr     (s_haddr),
    .s_htrans    (s_htrans),
    .s_hwrite    (s_hwrite),
    .s_hsize     (s_hsize),
    .s_hwdata    (s_hwdata),
    .s_hready    (s_hready),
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
    .n_hrdata    (n_hrdata),
    .n_hreadyout (n_hreadyout),
    .n_hresp     (n_hresp),
    .n_irq       (n_irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run settings and verdict
  // ==========================================================================

  string        test_name;
  int           seed         = 1;
  real          cclk_period  = 1.0;
  real          hclk_period  = HCLK_PERIOD;
  real          sample_delay = 0.2;
  real          hclk_phase   = 0.137;
  int           taps         = 16;
  wpc_ref_model model;

  int errors      = 0;
  int error_limit = 20;
  bit verbose     = 0;
  bit finished    = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit) $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  task automatic finish_bench();
    if (finished) return;
    finished = 1;
    $display("%s: %0d cclk cycles, %0d errors", test_name, edge_count, errors);
    if (errors > 0) $display("BENCH FAIL (%0d errors)", errors);
    else $display("BENCH PASS");
    $finish;
  endtask

  always @(negedge s_hclk) begin
    if (errors >= error_limit && !finished) finish_bench();
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit cclk_run = 1;

  // The high half takes the odd picosecond of a period such as 0.909 ns.
  task automatic drive_cclk();
    forever begin
      real low;
      low = $floor(500.0 * cclk_period + 1.0e-6) / 1000.0;
      #(cclk ? cclk_period - low : low);
      if (cclk || cclk_run) cclk = !cclk;
    end
  endtask

  // A stretch set during the high half lengthens the low half that follows
  // it, once.
  real hclk_stretch = 0.0;

  task automatic drive_hclk();
    #(hclk_phase);
    forever begin
      real half;
      s_hclk = !s_hclk;
      half   = hclk_period / 2.0;
      if (!s_hclk) begin
        half         = half + hclk_stretch;
        hclk_stretch = 0.0;
      end
      #(half);
    end
  endtask

  // The new period takes effect from the next edge of s_hclk.
  task automatic set_hclk_period(real period);
    hclk_period = period;
    hcycles(2);
  endtask

  int      edge_count      = 0;
  int      crst_rise_edge  = 1 << 30;
  int      crst_fall_edge  = 0;
  bit      crst_fell       = 0;
  realtime cclk_rise_at    = 0;
  int      hclk_edges      = 0;
  int      crst_fall_hedge = -1000;
  int      crst_falls      = 0;

  always @(posedge cclk) begin
    edge_count++;
    cclk_rise_at = $realtime;
  end

  realtime hclk_rise_at [128];

  always @(posedge s_hclk) begin
    hclk_edges++;
    hclk_rise_at[hclk_edges % 128] = $realtime;
  end

  always @(posedge crst_n) crst_rise_edge = edge_count;
  always @(negedge crst_n) begin
    crst_fall_edge  = edge_count;
    crst_fell       = 1;
    crst_fall_hedge = hclk_edges;
    crst_falls++;
  end

  task automatic cycles(int count);
    repeat (count) @(negedge cclk);
  endtask

  task automatic hcycles(int count);
    repeat (count) @(negedge s_hclk);
  endtask

  // ==========================================================================
  // Write words
  // ==========================================================================

  typedef struct {
    bit          valid;
    bit          sos;
    logic [3:0]  nrz;
    bit          verify;
    logic [31:0] err;
  } word_t;

  word_t word_queue [$];
  word_t word_record [$];
  bit    record_words  = 0;
  int    nine_position = 0;

  localparam logic [8:0] NINE_PATTERN = 9'b011010011;

  always @(negedge cclk) begin
    if (word_queue.size() > 0) begin
      word_t word;
      word = word_queue.pop_front();
      wr_valid = word.valid;
      wr_sos   = word.valid ? word.sos : 1'($urandom);
      wr_nrz   = word.valid ? word.nrz : 4'($urandom);
      rb_valid = word.valid ? word.verify : 1'($urandom);
      rb_err   = word.err;
    end else begin
      wr_valid = 0;
      wr_sos   = 1'($urandom);
      wr_nrz   = 4'($urandom);
      rb_valid = 1'($urandom);
      rb_err   = $urandom;
    end
  end

  function automatic logic [3:0] make_nrz(int kind);
    logic [3:0] nrz;
    case (kind)
      DATA_TOGGLE: nrz = 4'b1010;
      DATA_ONES:   nrz = 4'b1111;
      DATA_ZEROS:  nrz = 4'b0000;
      DATA_NINE: begin
        for (int i = 0; i < 4; i++) nrz[i] = NINE_PATTERN[(nine_position + i) % 9];
        nine_position = (nine_position + 4) % 9;
      end
      default:     nrz = 4'($urandom);
    endcase
    return nrz;
  endfunction

  function automatic logic [31:0] make_error(int kind);
    case (kind)
      1:       return 32'h8080_8080;
      2:       return 32'h7F7F_7F7F;
      default: return $urandom;
    endcase
  endfunction

  function automatic void push_word(bit valid, bit sos, logic [3:0] nrz, bit verify, logic [31:0] err);
    word_t word;
    word.valid  = valid;
    word.sos    = sos;
    word.nrz    = nrz;
    word.verify = verify;
    word.err    = err;
    word_queue.push_back(word);
    if (record_words) word_record.push_back(word);
  endfunction

  function automatic void push_gap(int count);
    for (int i = 0; i < count; i++) push_word(0, 0, 4'($urandom), 0, $urandom);
  endfunction

  // Sector of words, with gaps and verify words mixed in at the given
  // percentages.
  function automatic void push_sector(int length, int kind, bit verify, int error_kind,
                                      int gap_percent = 0, int verify_percent = 0);
    for (int i = 0; i < length; i++) begin
      bit is_verify;
      if (i > 0 && gap_percent > 0 && $urandom_range(99) < gap_percent) push_gap($urandom_range(3, 1));
      is_verify = verify || (verify_percent > 0 && $urandom_range(99) < verify_percent);
      push_word(1, i == 0, make_nrz(kind), is_verify, make_error(error_kind));
    end
  endfunction

  task automatic wait_words();
    int guard;
    guard = 0;
    while (word_queue.size() > 0) begin
      @(negedge cclk);
      guard++;
      if (guard > 200000) begin
        fail("word queue never drained");
        return;
      end
    end
    cycles(16);
  endtask

  // ==========================================================================
  // Track-image stream
  // ==========================================================================

  typedef struct {
    logic [63:0] data;
    bit          last;
  } beat_t;

  beat_t beats0 [$];
  beat_t beats1 [$];
  bit    stream_on       = 0;
  bit    stream_withdraw = 0;
  int    stall_percent   = 0;
  int    stall_max       = 0;
  int    stall_left      = 0;
  bit    beat_held       = 0;
  beat_t beat_now;
  bit    beat_ring     = 0;
  bit    ring_turn     = 0;
  bit    beat_accepted = 0;

  always @(negedge cclk) begin
    if (beat_held && beat_accepted) beat_held = 0;
    if (beat_held && stream_withdraw) begin
      if (beat_ring) beats1.push_front(beat_now);
      else beats0.push_front(beat_now);
      beat_held = 0;
    end
    stream_withdraw = 0;

    if (!beat_held && stream_on) begin
      if (stall_left > 0) begin
        stall_left--;
      end else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
        stall_left = $urandom_range(stall_max, 0);
      end else if (beats0.size() > 0 && (ring_turn == 0 || beats1.size() == 0)) begin
        beat_now  = beats0.pop_front();
        beat_ring = 0;
        beat_held = 1;
        ring_turn = 1;
      end else if (beats1.size() > 0) begin
        beat_now  = beats1.pop_front();
        beat_ring = 1;
        beat_held = 1;
        ring_turn = 0;
      end
    end

    if (beat_held) begin
      ts_tvalid = 1;
      ts_tdata  = beat_now.data;
      ts_tlast  = beat_now.last;
      ts_tdest  = beat_ring;
    end else begin
      ts_tvalid = 0;
      ts_tdata  = {$urandom, $urandom};
      ts_tlast  = 1'($urandom);
      ts_tdest  = 1'($urandom);
    end
  end

  function automatic logic [63:0] make_image_word(int kind);
    case (kind)
      DATA_ONES:   return '1;
      DATA_ZEROS:  return '0;
      DATA_TOGGLE: return 64'h5555_5555_5555_5555;
      default:     return {$urandom, $urandom};
    endcase
  endfunction

  function automatic void push_image(bit ring, int words, int kind, bit with_last = 1);
    for (int i = 0; i < words; i++) begin
      beat_t beat;
      beat.data = make_image_word(kind);
      beat.last = with_last && (i == words - 1);
      if (ring) beats1.push_back(beat);
      else beats0.push_back(beat);
    end
  endfunction

  function automatic bit stream_has_beats();
    return beat_held || beats0.size() > 0 || beats1.size() > 0;
  endfunction

  // Stop offering beats; a beat still offered after a while is taken back.
  task automatic stream_pause();
    int waited;
    stream_on = 0;
    waited    = 0;
    while (beat_held && waited < 40) begin
      @(negedge cclk);
      waited++;
    end
    if (beat_held) begin
      stream_withdraw = 1;
      @(negedge cclk);
    end
    @(negedge cclk);
  endtask

  // Image words an image needs for a write of the given length.
  function automatic int image_words_for(int offset, int words);
    return (offset + 4 * words + taps + 2) / 64 + 8;
  endfunction

  task automatic wait_prefill(int words);
    int guard;
    guard = 0;
    while (model.image_count[0] < words || model.image_count[1] < words) begin
      @(negedge cclk);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("stream did not fill the rings (%0d and %0d words)",
                       model.image_count[0], model.image_count[1]));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Fabric expectations
  // ==========================================================================

  logic [31:0] fab_ctrl                  = 0;
  logic [31:0] fab_offset                = 0;
  logic [31:0] fab_threshold             = '1;
  logic [31:0] fab_cmd                   = 0;
  logic [31:0] fab_cmd_data              = 0;
  logic [31:0] fab_cmd_result            = 0;
  logic [3:0]  fab_irq_enable            = 0;
  int          shadow_w1 [MAX_TAPS]      = '{default: 0};
  int          shadow_w2 [MAX_TAPS]      = '{default: 0};
  int          shadow_v1 [MAX_TAPS]      = '{default: 0};
  int          shadow_v2 [MAX_TAPS]      = '{default: 0};
  logic [3:0]  fab_irq                   = 0;
  realtime     irq_unsure_until [4]      = '{default: 0};
  realtime     irq_lag_until             = 0;
  longint      fab_ati_total             = 0;
  int          fab_ati_count             = 0;
  bit          fab_ati_known             = 1;
  realtime     ati_unsure_until          = 0;
  realtime     last_publication          = -1000.0;
  bit          publication_close_allowed = 0;
  bit          fab_error                 = 0;
  bit          fab_ready                 = 0;
  realtime     ready_unsure_until        = NEVER;
  bit          cmd_open                  = 0;
  bit          cmd_aborting              = 0;
  logic [31:0] cmd_word                  = 0;
  int          cmd_count                 = 0;
  bit          track_cmd_pending         = 0;
  realtime     status_unsure_until       = NEVER;
  bit          underrun_seen [2]         = '{default: 0};
  bit          underrun_unknown          = 0;
  int          switch_seen_cycle         = -1;
  int          stimulus_seen             = 0;

  // The shadow weights have no reset, so each one is unknown until written.
  bit shadow_written [4][MAX_TAPS] = '{default: '{default: 0}};

  function automatic realtime event_window();
    return 40.0 * cclk_period + 80.0;
  endfunction

  function automatic realtime later(realtime a, realtime b);
    return a > b ? a : b;
  endfunction

  function automatic void irq_event(int index, realtime deadline);
    fab_irq[index]          = 1;
    irq_unsure_until[index] = later(irq_unsure_until[index], deadline);
  endfunction

  function automatic void fabric_reset_values();
    fab_ctrl       = 0;
    fab_offset     = 0;
    fab_threshold  = '1;
    fab_cmd        = 0;
    fab_cmd_data   = 0;
    fab_cmd_result = 0;
    fab_irq_enable = 0;
    fab_irq        = 0;
    for (int i = 0; i < 4; i++) irq_unsure_until[i] = 0;
    irq_lag_until  = $realtime + 3 * hclk_period;
    fab_ati_total      = 0;
    fab_ati_count      = 0;
    fab_ati_known      = 1;
    ati_unsure_until   = 0;
    fab_error          = 0;
    fab_ready          = 0;
    ready_unsure_until = NEVER;
    cmd_open           = 0;
    cmd_aborting       = 0;
  endfunction

  function automatic int shadow_value(int group, int t);
    case (group)
      0:       return shadow_w1[t];
      1:       return shadow_w2[t];
      2:       return shadow_v1[t];
      default: return shadow_v2[t];
    endcase
  endfunction

  function automatic bit shadow_all_written();
    for (int group = 0; group < 4; group++) begin
      for (int t = 0; t < taps; t++) if (!shadow_written[group][t]) return 0;
    end
    return 1;
  endfunction

  function automatic void publication_seen(publication_t item);
    realtime now;
    now = $realtime;
    if (now - last_publication < 100.0 && !publication_close_allowed) begin
      fail("stimulus: two ATI publications within 100 ns");
    end
    last_publication = now;
    fab_ati_count++;
    fab_ati_total    = item.total;
    fab_ati_known    = item.known;
    ati_unsure_until = now + event_window();
    if (!item.known) begin
      if (fab_threshold != '1) irq_unsure_until[IRQ_ATI_OVER] = NEVER;
    end else if (item.total > longint'(fab_threshold)) begin
      irq_event(IRQ_ATI_OVER, now + event_window());
    end
  endfunction

  function automatic void status_changed();
    status_unsure_until = later(status_unsure_until, $realtime + event_window());
  endfunction

  // ==========================================================================
  // Compute-domain monitor
  // ==========================================================================

  bit checks_on            = 0;
  bit hchecks_on           = 0;
  int latency              = -1;
  int first_code_word      = -1;
  bit compute_in_reset     = 0;
  int ready_low_cycles     = 0;
  int burst_of [OUT_DEPTH] = '{default: -1};
  int burst_length [int];
  int burst_matched [int];
  int burst_count     = 0;
  bit previous_write  = 0;
  int codes_checked   = 0;
  bit monitor_started = 0;
  int codes_at_max    = 0;
  int codes_at_min    = 0;

  always begin
    @(negedge cclk);
    #(sample_delay);
    cclk_monitor();
  end

  function automatic void check_twins();
    if (n_hclk !== s_hclk || n_hresetn !== s_hresetn || n_hsel !== s_hsel || n_haddr !== s_haddr
        || n_htrans !== s_htrans || n_hwrite !== s_hwrite || n_hsize !== s_hsize
        || n_hwdata !== s_hwdata || n_hready !== s_hready) begin
      fail($sformatf("north request differs: hclk %b/%b hresetn %b/%b hsel %b/%b haddr %h/%h htrans %b/%b hwrite %b/%b hsize %h/%h hwdata %h/%h hready %b/%b",
                     n_hclk, s_hclk, n_hresetn, s_hresetn, n_hsel, s_hsel, n_haddr, s_haddr,
                     n_htrans, s_htrans, n_hwrite, s_hwrite, n_hsize, s_hsize, n_hwdata, s_hwdata,
                     n_hready, s_hready));
    end
  endfunction

  function automatic void check_codes(int cycle);
    int          word;
    int          slot;
    int          matched;
    logic [3:0]  expected_valid;
    logic [23:0] expected_code;
    logic [3:0]  expected_known;

    if (latency < 0) begin
      if (tc_valid !== 4'b0000) begin
        if (first_code_word < 0) begin
          fail($sformatf("tc_valid %b with no write word before it", tc_valid));
          return;
        end
        latency       = cycle - first_code_word;
        model.latency = latency;
        if (latency != 6) fail($sformatf("code latency is %0d cycles, specified 6", latency));
      end else begin
        if (tc_code !== 24'h0) fail($sformatf("tc_code %h with tc_valid low", tc_code));
        if (first_code_word >= 0 && cycle - first_code_word > 12) begin
          fail("no code within 12 cycles of the first write transition");
          latency       = 6;
          model.latency = 6;
        end
        return;
      end
    end

    word = cycle - latency;
    if (word < 0) return;
    slot           = word % OUT_DEPTH;
    expected_valid = model.out_valid[slot];
    expected_code  = model.out_code[slot];
    expected_known = model.out_known[slot];
    matched        = 0;
    for (int i = 0; i < 4; i++) begin
      bit         good;
      logic [5:0] got;
      got  = tc_code[6*i +: 6];
      good = tc_valid[i] === expected_valid[i];
      if (!good) begin
        fail($sformatf("cycle %0d lane %0d: tc_valid %b, expected %b (word of cycle %0d)",
                       cycle, i, tc_valid[i], expected_valid[i], word));
      end
      if (tc_valid[i] !== 1'b1 && got !== 6'h00) begin
        fail($sformatf("cycle %0d lane %0d: tc_code %h with tc_valid low", cycle, i, got));
        good = 0;
      end
      if (expected_valid[i] && expected_known[i] && got !== expected_code[6*i +: 6]) begin
        fail($sformatf("cycle %0d lane %0d: tc_code %0d, expected %0d (word of cycle %0d)",
                       cycle, i, $signed(got), $signed(expected_code[6*i +: 6]), word));
        good = 0;
      end
      if (good) matched++;
      if (good && expected_valid[i] && expected_known[i] && got == 6'h1F) codes_at_max++;
      if (good && expected_valid[i] && expected_known[i] && got == 6'h20) codes_at_min++;
    end
    if (model.out_write[slot]) begin
      codes_checked++;
      if (burst_of[slot] >= 0) burst_matched[burst_of[slot]] += matched;
    end
  endfunction

  function automatic void check_stream_ready();
    if (crst_n !== 1'b1) begin
      if (ts_tready !== 1'b0) fail("ts_tready high in compute reset");
      ready_low_cycles = 0;
      return;
    end
    if (!model.track_started && !track_cmd_pending) begin
      if (ts_tready !== 1'b0) fail("ts_tready high before the first TRACK_START");
      ready_low_cycles = 0;
      return;
    end
    // The model frees a word one cycle after the design can, hence 509.
    if (ts_tready === 1'b1 && (model.ring_fill(0) > RING_WORDS - 3 || model.ring_fill(1) > RING_WORDS - 3)) begin
      fail($sformatf("ts_tready high with a ring nearly full (%0d, %0d words held)",
                     model.ring_fill(0), model.ring_fill(1)));
    end
    if (track_cmd_pending || !stream_has_beats() || compute_in_reset) begin
      ready_low_cycles = 0;
      return;
    end
    if (ts_tready !== 1'b1 && model.ring_fill(0) < 480 && model.ring_fill(1) < 480) begin
      ready_low_cycles++;
      if (ready_low_cycles == 4) begin
        fail($sformatf("ts_tready low for 4 cycles with room in both rings (%0d, %0d words)",
                       model.ring_fill(0), model.ring_fill(1)));
      end
    end else begin
      ready_low_cycles = 0;
    end
  endfunction

  function automatic void process_model_events();
    while (model.publications.size() > 0) publication_seen(model.publications.pop_front());
    for (int r = 0; r < 2; r++) begin
      if (model.underrun[r] && !underrun_seen[r]) begin
        underrun_seen[r] = 1;
        irq_event(IRQ_UNDERRUN, $realtime + event_window());
        status_changed();
      end
    end
    if (model.underrun_maybe && !underrun_unknown) begin
      underrun_unknown               = 1;
      irq_unsure_until[IRQ_UNDERRUN] = NEVER;
      status_unsure_until            = NEVER;
    end
    if (model.switch_cycle != switch_seen_cycle) begin
      switch_seen_cycle = model.switch_cycle;
      status_changed();
    end
    if (model.stimulus_errors != stimulus_seen) begin
      stimulus_seen = model.stimulus_errors;
      fail($sformatf("stimulus: %s", model.stimulus_text));
    end
  endfunction

  task automatic cclk_monitor();
    int cycle;
    bit taken;
    bit accept;
    bit is_write;

    cycle = edge_count;
    if (!monitor_started) begin
      model.cycle     = cycle;
      monitor_started = 1;
    end
    if (model.cycle != cycle) begin
      fail($sformatf("model at cycle %0d, pins at %0d", model.cycle, cycle));
      model.cycle = cycle;
    end

    // A pulse of crst_n shorter than a cycle can fall between two samples.
    if ((crst_n !== 1'b1 || crst_fell) && !compute_in_reset) begin
      compute_in_reset = 1;
      model.compute_reset(crst_fall_edge + 1);
    end
    crst_fell = 0;
    taken = crst_n === 1'b1 && edge_count >= crst_rise_edge + 2;
    if (taken) compute_in_reset = 0;

    check_twins();
    if (checks_on) begin
      check_codes(cycle);
      check_stream_ready();
    end

    accept   = ts_tvalid === 1'b1 && ts_tready === 1'b1 && crst_n === 1'b1;
    is_write = taken && wr_valid && !rb_valid;
    if (is_write) begin
      if (!previous_write) begin
        burst_count++;
        burst_length[burst_count]  = 0;
        burst_matched[burst_count] = 0;
      end
      burst_length[burst_count]++;
      burst_of[cycle % OUT_DEPTH] = burst_count;
    end else begin
      burst_of[cycle % OUT_DEPTH] = -1;
    end
    previous_write = is_write;

    model.step(taken, wr_valid, wr_sos, wr_nrz, rb_valid, rb_err, accept, ts_tdata, ts_tlast, ts_tdest);
    beat_accepted = accept;

    if (checks_on && first_code_word < 0 && cycle > 0) begin
      int slot;
      slot = (cycle - 1) % OUT_DEPTH;
      if (model.out_write[slot] && model.out_valid[slot] != 0) first_code_word = cycle - 1;
    end
    process_model_events();
  endtask

  // ==========================================================================
  // Fabric-domain monitor
  // ==========================================================================

  bit owned       = 0;
  bit owned_idle  = 0;
  bit error_first = 0;
  int own_waits   = 0;

  always begin
    @(negedge s_hclk);
    #(HSAMPLE);
    hclk_monitor();
  end

  bit north_quiet = 0;

  always @(negedge s_hclk) begin
    n_hrdata    = $urandom;
    n_hreadyout = north_quiet || $urandom_range(3) != 0;
    n_hresp     = !north_quiet && $urandom_range(7) == 0;
    n_irq       = $urandom_range(3) == 0;
  end

  function automatic void check_irq();
    bit      expected;
    bit      unsure;
    realtime now;
    now      = $realtime;
    expected = |(fab_irq & fab_irq_enable);
    unsure   = now < irq_lag_until;
    for (int i = 0; i < 4; i++) begin
      if (fab_irq_enable[i] && now < irq_unsure_until[i]) unsure = 1;
    end
    if (n_irq === 1'b1) begin
      if (s_irq !== 1'b1) fail("s_irq low while n_irq is high");
    end else if (!unsure && s_irq !== expected) begin
      fail($sformatf("s_irq %b, expected %b (IRQ_STATUS %b, IRQ_ENABLE %b)", s_irq, expected,
                     fab_irq, fab_irq_enable));
    end
  endfunction

  task automatic hclk_monitor();
    check_twins();
    if (hchecks_on) begin
      if (!owned) begin
        bit north;
        north = s_hrdata === n_hrdata && s_hreadyout === n_hreadyout && s_hresp === n_hresp;
        if (owned_idle) begin
          if (!north && !(s_hreadyout === 1'b1 && s_hresp === 1'b0)) begin
            fail("response to an IDLE transfer is neither OKAY nor the north response");
          end
        end else if (!north) begin
          fail($sformatf("merged response %h/%b/%b differs from north %h/%b/%b",
                         s_hrdata, s_hreadyout, s_hresp, n_hrdata, n_hreadyout, n_hresp));
        end
      end else begin
        if (s_hreadyout !== 1'b0 && s_hreadyout !== 1'b1) fail("s_hreadyout unknown in a data phase");
        if (s_hresp === 1'b1 && s_hreadyout === 1'b1 && !error_first) fail("ERROR response without its first cycle");
        if (error_first && s_hresp !== 1'b1) fail("ERROR response dropped in its second cycle");
        if (s_hresp === 1'b1 && s_hreadyout === 1'b0) error_first = 1;
        if (s_hreadyout !== 1'b1) begin
          own_waits++;
          if (own_waits == 16) fail("data phase held for 16 wait states");
        end
      end
      check_irq();
    end

    if (s_hready === 1'b1) begin
      owned       = s_hresetn === 1'b1 && s_hsel === 1'b1 && s_haddr[12] === id_strap && s_htrans[1] === 1'b1;
      owned_idle  = s_hresetn === 1'b1 && s_hsel === 1'b1 && s_haddr[12] === id_strap && s_htrans[1] !== 1'b1;
      error_first = 0;
      own_waits   = 0;
    end
    if (s_hresetn !== 1'b1) begin
      owned      = 0;
      owned_idle = 0;
    end
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [12:0] addr;
    logic [2:0]  size;
    bit          sel;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          resp;
    int          addr_edge;
    int          end_edge;
  } transfer_t;

  transfer_t transfers [$];
  bit        master_busy     = 0;
  int        foreign_percent = 0;

  // hclk_edges at the address phase and at the end of the data phase of
  // the last own transfer
  int last_addr_edge = 0;
  int last_end_edge  = 0;

  function automatic void drive_idle_bus();
    s_htrans = 2'b00;
    s_hsel   = 1'($urandom);
    s_haddr  = 13'($urandom);
    if (s_hsel && $urandom_range(3) != 0) s_haddr[12] = !id_strap;
    s_hwrite = 1'($urandom);
    s_hsize  = 3'($urandom);
  endfunction

  always @(negedge s_hclk) begin
    if (!master_busy) begin
      drive_idle_bus();
      s_hwdata = $urandom;
    end
  end

  task automatic ahb_run();
    int issued;
    int active;
    int completed;
    int waits;
    issued      = 0;
    active      = -1;
    completed   = 0;
    waits       = 0;
    master_busy = 1;
    while (completed < transfers.size()) begin
      @(negedge s_hclk);
      if (issued < transfers.size()) begin
        bit sequential;
        sequential = issued > 0 && active == issued - 1 && transfers[issued].sel && transfers[issued - 1].sel
                     && transfers[issued].addr == transfers[issued - 1].addr + 13'd4
                     && transfers[issued].write == transfers[issued - 1].write
                     && transfers[issued].size == transfers[issued - 1].size;
        s_hsel   = transfers[issued].sel;
        s_haddr  = transfers[issued].addr;
        s_htrans = sequential ? 2'b11 : 2'b10;
        s_hwrite = transfers[issued].write;
        s_hsize  = transfers[issued].size;
      end else begin
        drive_idle_bus();
      end
      s_hwdata = (active >= 0 && transfers[active].write) ? transfers[active].wdata : $urandom;
      #(HSAMPLE);
      if (active >= 0) begin
        if (s_hready === 1'b1) begin
          transfers[active].resp     = s_hresp;
          transfers[active].rdata    = s_hrdata;
          transfers[active].end_edge = hclk_edges + 1;
          if (verbose && (!transfers[active].sel || transfers[active].addr[12] !== id_strap)) begin
            $display("[%0.1f ns] AHB foreign %s hsel %b haddr %h", $realtime,
                     transfers[active].write ? "write" : "read", transfers[active].sel, transfers[active].addr);
          end
          completed++;
          active = -1;
        end
      end
      if (s_hready === 1'b1 && issued < transfers.size()) begin
        transfers[issued].addr_edge = hclk_edges + 1;
        active = issued;
        issued++;
      end
      waits++;
      if (waits > 400 + 40 * transfers.size()) begin
        fail("AHB transfers never completed");
        break;
      end
    end
    master_busy = 0;
  endtask

  function automatic transfer_t make_transfer(bit write, int offset, logic [31:0] data, logic [2:0] size);
    transfer_t item;
    item.write     = write;
    item.addr      = {id_strap, 12'(offset)};
    item.size      = size;
    item.sel       = 1;
    item.wdata     = data;
    item.rdata     = 0;
    item.resp      = 0;
    item.addr_edge = 0;
    item.end_edge  = 0;
    return item;
  endfunction

  // Transfer that the block must ignore, to the other window or another slave
  function automatic transfer_t make_foreign();
    transfer_t item;
    int        offsets [8];
    offsets = '{REG_CTRL, REG_OFFSET, REG_ATI_THRESHOLD, REG_CMD, REG_CMD_DATA, REG_IRQ_ENABLE, REG_IRQ_STATUS, REG_W1};
    item = make_transfer(1'($urandom), offsets[$urandom_range(7)], $urandom, 3'd2);
    if ($urandom_range(1)) item.addr[12] = !id_strap;
    else item.sel = 0;
    return item;
  endfunction

  task automatic serve_transfer(bit write, int offset, logic [31:0] data, logic [2:0] size,
                                output logic [31:0] rdata, output bit resp);
    int own;
    transfers.delete();
    if (foreign_percent > 0 && $urandom_range(99) < foreign_percent) transfers.push_back(make_foreign());
    own = transfers.size();
    transfers.push_back(make_transfer(write, offset, data, size));
    if (foreign_percent > 0 && $urandom_range(99) < foreign_percent) transfers.push_back(make_foreign());

    // the interrupt may follow the write before the trailing transfer ends
    if (write && (offset == REG_IRQ_ENABLE || offset == REG_IRQ_STATUS)) irq_lag_until = NEVER;
    ahb_run();
    if (irq_lag_until == NEVER) irq_lag_until = $realtime + 3 * hclk_period;
    rdata          = transfers[own].rdata;
    resp           = transfers[own].resp;
    last_addr_edge = transfers[own].addr_edge;
    last_end_edge  = transfers[own].end_edge;
    if (verbose) begin
      $display("[%0.1f ns] AHB %s %s size %0d: %h %s", $realtime, write ? "write" : "read",
               register_name(offset), size, write ? data : rdata, resp ? "ERROR" : "OKAY");
    end
  endtask

  // ==========================================================================
  // Register access against the expectations
  // ==========================================================================

  function automatic string register_name(int offset);
    case (offset)
      REG_ID:            return "ID";
      REG_CTRL:          return "CTRL";
      REG_OFFSET:        return "OFFSET";
      REG_ATI_THRESHOLD: return "ATI_THRESHOLD";
      REG_CMD:           return "CMD";
      REG_CMD_DATA:      return "CMD_DATA";
      REG_CMD_RESULT:    return "CMD_RESULT";
      REG_STATUS:        return "STATUS";
      REG_IRQ_STATUS:    return "IRQ_STATUS";
      REG_IRQ_ENABLE:    return "IRQ_ENABLE";
      REG_ATI_TOTAL:     return "ATI_TOTAL";
      REG_ATI_COUNT:     return "ATI_COUNT";
      default:           return $sformatf("offset 0x%03h", offset);
    endcase
  endfunction

  function automatic int weight_group(int offset);
    if (offset >= REG_W1 && offset < REG_V2 + 128 && ((offset - REG_W1) % 128) / 4 < taps) return (offset - REG_W1) / 128;
    return -1;
  endfunction

  function automatic bit busy_guarded(int offset);
    return offset == REG_CMD || offset == REG_CMD_DATA || offset == REG_CTRL || offset == REG_OFFSET
           || weight_group(offset) >= 0;
  endfunction

  // The fabric end sees a fall of crst_n through a synchronizer, so a read
  // that ends within 3 s_hclk cycles of the fall can still show STATUS.ready
  // from before it. The read that takes STATUS at the third edge cannot.
  function automatic bit ready_stale(int end_edge);
    return end_edge - crst_fall_hedge >= 1 && end_edge - crst_fall_hedge <= 3;
  endfunction

  function automatic void expected_status(output logic [31:0] value, output logic [31:0] mask);
    realtime now;
    now   = $realtime;
    value = 0;
    mask  = 32'h0000_033F;
    value[0] = cmd_open;
    value[1] = fab_error;
    value[2] = fab_ready && !cmd_open;
    value[3] = model.bank;
    value[4] = model.lms_en;
    value[5] = model.lms_w_en;
    value[8] = model.underrun[0];
    value[9] = model.underrun[1];
    if (cmd_open || cmd_aborting) mask[2:0] = 3'b000;
    if (cmd_open && (cmd_word[3:0] == OP_CONFIG || cmd_word[3:0] == OP_TRACK_START)) mask[9:3] = 7'h00;
    if (now < ready_unsure_until || ready_stale(last_end_edge)) mask[2] = 0;
    if (now < status_unsure_until || compute_in_reset) mask[9:8] = 2'b00;
    if (now < status_unsure_until || compute_in_reset) mask[5:3] = 3'b000;
    if (underrun_unknown) mask[9:8] = 2'b00;
  endfunction

  function automatic void expected_read(int offset, output logic [31:0] value, output logic [31:0] mask);
    int group;
    mask  = '1;
    value = 0;
    group = weight_group(offset);
    if (group >= 0) begin
      int t;
      t     = ((offset - REG_W1) % 128) / 4;
      value = 32'(shadow_value(group, t));
      if (!shadow_written[group][t]) begin
        fail($sformatf("stimulus: shadow weight at offset 0x%03h read before it was written", offset));
        mask = 0;
      end
      return;
    end
    case (offset)
      REG_ID:            value = {16'h5750, 8'h01, 8'(taps)};
      REG_CTRL:          value = fab_ctrl;
      REG_OFFSET:        value = fab_offset;
      REG_ATI_THRESHOLD: value = fab_threshold;
      REG_CMD:           value = fab_cmd;
      REG_CMD_DATA:      value = fab_cmd_data;
      REG_CMD_RESULT: begin
        value = fab_cmd_result;
        if (cmd_open && (cmd_word[3:0] == OP_TABLE_READ || cmd_word[3:0] == OP_WEIGHT_READ)) mask = 0;
      end
      REG_STATUS:        expected_status(value, mask);
      REG_IRQ_STATUS: begin
        value = {28'h0, fab_irq};
        for (int i = 0; i < 4; i++) if ($realtime < irq_unsure_until[i]) mask[i] = 0;
      end
      REG_IRQ_ENABLE:    value = {28'h0, fab_irq_enable};
      REG_ATI_TOTAL: begin
        value = fab_ati_total[31:0];
        if ($realtime < ati_unsure_until || !fab_ati_known) mask = 0;
      end
      REG_ATI_COUNT: begin
        value = 32'(fab_ati_count & 'hFFFF);
        if ($realtime < ati_unsure_until) mask = 0;
      end
      default:           value = 0;
    endcase
  endfunction

  function automatic bit write_refused(int offset);
    if (offset == REG_CMD && !fab_ready) return 1;
    if (busy_guarded(offset) && cmd_open) return 1;
    return 0;
  endfunction

  function automatic void apply_write(int offset, logic [31:0] data);
    int group;
    group = weight_group(offset);
    if (group >= 0) begin
      int t;
      int value;
      t     = ((offset - REG_W1) % 128) / 4;
      value = int'($signed(data[11:0]));
      case (group)
        0:       shadow_w1[t] = value;
        1:       shadow_w2[t] = value;
        2:       shadow_v1[t] = value;
        default: shadow_v2[t] = value;
      endcase
      shadow_written[group][t] = 1;
      return;
    end
    case (offset)
      REG_CTRL:          fab_ctrl = data & CTRL_MASK;
      REG_OFFSET:        fab_offset = data & OFFSET_MASK;
      REG_ATI_THRESHOLD: fab_threshold = data;
      REG_CMD_DATA:      fab_cmd_data = data;
      REG_IRQ_ENABLE: begin
        fab_irq_enable = data[3:0];
        irq_lag_until  = $realtime + 3 * hclk_period;
      end
      REG_IRQ_STATUS: begin
        for (int i = 0; i < 4; i++) begin
          if (data[i] && $realtime >= irq_unsure_until[i]) fab_irq[i] = 0;
        end
        irq_lag_until = $realtime + 3 * hclk_period;
      end
      REG_CMD: begin
        fab_cmd   = data & CMD_MASK;
        cmd_word  = data;
        cmd_open  = 1;
        fab_error = 0;
        cmd_count++;
        if (data[3:0] == OP_SWITCH) begin
          if (data[16] && !shadow_all_written()) fail("stimulus: SWITCH commits shadow weights that were never written");
          model.post_switch(data[16], data[17], data[4], shadow_w1, shadow_w2, shadow_v1, shadow_v2);
        end
        if (data[3:0] == OP_TRACK_START) track_cmd_pending = 1;
        if (data[3:0] == OP_ATI_FLUSH) begin
          irq_unsure_until[IRQ_ATI_OVER] = NEVER;
          irq_unsure_until[IRQ_ATI_LOST] = NEVER;
          ati_unsure_until               = NEVER;
        end
      end
      default: ;
    endcase
  endfunction

  task automatic serve_write(int offset, logic [31:0] data, bit expect_error);
    logic [31:0] rdata;
    bit          resp;
    serve_transfer(1, offset, data, 3'd2, rdata, resp);
    if (resp !== expect_error) begin
      fail($sformatf("write of %h to %s: %s response, expected %s", data, register_name(offset),
                     resp ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
    if (resp === 1'b0) apply_write(offset, data);
  endtask

  task automatic serve_checked_write(int offset, logic [31:0] data);
    if (offset == REG_CMD && ($realtime < ready_unsure_until || hclk_edges + 1 - crst_fall_hedge <= 2)) begin
      fail("stimulus: CMD written while STATUS.ready is unsettled");
    end
    serve_write(offset, data, write_refused(offset));
  endtask

  task automatic serve_read(int offset, output logic [31:0] data);
    bit resp;
    serve_transfer(0, offset, 0, 3'd2, data, resp);
    if (resp !== 1'b0) fail($sformatf("read of %s: ERROR response", register_name(offset)));
    if (offset == REG_STATUS && last_end_edge - crst_fall_hedge == 4 && data[2] !== 1'b0) begin
      fail($sformatf("STATUS %h: ready taken high at the third s_hclk edge after crst_n fell", data));
    end
  endtask

  task automatic serve_check(int offset);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    serve_read(offset, data);
    expected_read(offset, value, mask);
    if (((data ^ value) & mask) != 0 || $isunknown(data & mask)) begin
      fail($sformatf("%s reads %h, expected %h (mask %h)", register_name(offset), data, value, mask));
    end
  endtask

  // ==========================================================================
  // Register server
  // ==========================================================================

  // A task with timing is copied into every caller when the bench is
  // compiled, so the register and command procedures run once, in this
  // process, and the tests queue requests to it.

  localparam int DO_WRITE        = 0;
  localparam int DO_WRITE_EXPECT = 1;
  localparam int DO_READ         = 2;
  localparam int DO_CHECK        = 3;
  localparam int DO_TRANSFER     = 4;
  localparam int DO_POST         = 5;
  localparam int DO_WAIT         = 6;
  localparam int DO_RUN          = 7;
  localparam int DO_ABORT        = 8;
  localparam int DO_READY        = 9;
  localparam int DO_PIPELINE     = 10;

  typedef struct {
    int          kind;
    int          offset;
    logic [31:0] data;
    bit          flag;
    bit          write;
    logic [2:0]  size;
  } request_t;

  request_t    requests [$];
  int          requests_posted = 0;
  int          requests_served = 0;
  logic [31:0] served_data     = 0;
  bit          served_resp     = 0;

  always begin
    request_t item;
    wait (requests_served != requests_posted);
    item = requests.pop_front();
    case (item.kind)
      DO_WRITE:        serve_checked_write(item.offset, item.data);
      DO_WRITE_EXPECT: serve_write(item.offset, item.data, item.flag);
      DO_READ:         serve_read(item.offset, served_data);
      DO_CHECK:        serve_check(item.offset);
      DO_TRANSFER:     serve_transfer(item.write, item.offset, item.data, item.size, served_data, served_resp);
      DO_POST:         serve_checked_write(REG_CMD, item.data);
      DO_WAIT:         serve_wait(item.offset);
      DO_RUN:          serve_run(item.data);
      DO_ABORT:        serve_abort();
      DO_READY:        serve_ready(item.offset);
      DO_PIPELINE:     ahb_run();
      default:         fail("unknown register request");
    endcase
    requests_served++;
  end

  task automatic serve(int kind, int offset = 0, logic [31:0] data = 0, bit flag = 0, bit write = 0,
                       logic [2:0] size = 3'd2);
    request_t item;
    item.kind   = kind;
    item.offset = offset;
    item.data   = data;
    item.flag   = flag;
    item.write  = write;
    item.size   = size;
    requests.push_back(item);
    requests_posted++;
    wait (requests_served == requests_posted);
  endtask

  task automatic reg_write(int offset, logic [31:0] data);
    serve(DO_WRITE, offset, data);
  endtask

  task automatic reg_write_expect(int offset, logic [31:0] data, bit expect_error);
    serve(DO_WRITE_EXPECT, offset, data, expect_error);
  endtask

  task automatic reg_read(int offset, output logic [31:0] data);
    serve(DO_READ, offset);
    data = served_data;
  endtask

  task automatic reg_check(int offset);
    serve(DO_CHECK, offset);
  endtask

  task automatic own_transfer(bit write, int offset, logic [31:0] data, logic [2:0] size,
                              output logic [31:0] rdata, output bit resp);
    serve(DO_TRANSFER, offset, data, 0, write, size);
    rdata = served_data;
    resp  = served_resp;
  endtask

  task automatic post_cmd(logic [31:0] word);
    serve(DO_POST, 0, word);
  endtask

  task automatic wait_cmd(int limit_ns = 4000);
    serve(DO_WAIT, limit_ns);
  endtask

  task automatic run_cmd(logic [31:0] word);
    serve(DO_RUN, 0, word);
  endtask

  task automatic wait_cmd_abort();
    serve(DO_ABORT);
  endtask

  task automatic wait_ready(int limit_ns = 2000);
    serve(DO_READY, limit_ns);
  endtask

  task automatic ahb_pipeline();
    serve(DO_PIPELINE);
  endtask

  task automatic check_weight_registers();
    for (int group = 0; group < 4; group++) begin
      for (int t = 0; t < taps; t++) reg_check(REG_W1 + 128 * group + 4 * t);
    end
  endtask

  task automatic check_fabric_registers();
    reg_check(REG_CTRL);
    reg_check(REG_OFFSET);
    reg_check(REG_ATI_THRESHOLD);
    reg_check(REG_CMD);
    reg_check(REG_CMD_DATA);
    reg_check(REG_CMD_RESULT);
    reg_check(REG_IRQ_ENABLE);
    reg_check(REG_IRQ_STATUS);
    reg_check(REG_ATI_TOTAL);
    reg_check(REG_ATI_COUNT);
    reg_check(REG_STATUS);
  endtask

  // ==========================================================================
  // Commands
  // ==========================================================================

  function automatic void complete_cmd();
    logic [31:0] word;
    word = cmd_word;
    case (word[3:0])
      OP_CONFIG: begin
        model.configure(fab_ctrl[0], fab_ctrl[1], int'(fab_ctrl[11:8]), int'(fab_ctrl[15:12]));
        status_changed();
      end
      OP_TRACK_START: begin
        model.track_start(int'(fab_offset[5:0]), int'(fab_offset[13:8]), word[16], word[17]);
        track_cmd_pending = 0;
        underrun_seen[0]  = 0;
        underrun_seen[1]  = 0;
        if (underrun_unknown) begin
          underrun_unknown               = 0;
          irq_unsure_until[IRQ_UNDERRUN] = $realtime + event_window();
        end
        status_unsure_until = $realtime + event_window();
      end
      OP_SWITCH: begin
        if (model.switch_pending) fail("SWITCH completed before its wr_sos word");
      end
      OP_TABLE_WRITE: begin
        if (word[4] == model.bank && model.lms_en) fab_error = 1;
        else if (test_mode !== 1'b1) model.table_write(word[4], int'(word[14:8]), fab_cmd_data);
      end
      OP_TABLE_READ: fab_cmd_result = model.table_read(word[4], int'(word[14:8]));
      OP_WEIGHT_READ: fab_cmd_result = 32'(model.weight_value(int'(word[22:16])));
      OP_ATI_FLUSH: begin
        model.flush();
        process_model_events();
        if (irq_unsure_until[IRQ_ATI_OVER] == NEVER) irq_unsure_until[IRQ_ATI_OVER] = $realtime + event_window();
        if (irq_unsure_until[IRQ_ATI_LOST] == NEVER) irq_unsure_until[IRQ_ATI_LOST] = $realtime + event_window();
        if (ati_unsure_until == NEVER) ati_unsure_until = $realtime + event_window();
      end
      default: fab_error = 1;
    endcase
  endfunction

  task automatic serve_wait(int limit_ns);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    realtime     start;
    start = $realtime;
    forever begin
      serve_read(REG_STATUS, data);
      if (data[0] === 1'b0) break;
      expected_status(value, mask);
      mask[2:0]  = 3'b111;
      value[1:0] = 2'b01;
      if (((data ^ value) & mask) != 0) fail($sformatf("STATUS %h while busy, expected %h (mask %h)", data, value, mask));
      if ($realtime - start > limit_ns) begin
        fail($sformatf("command %h still busy after %0d ns", cmd_word, limit_ns));
        break;
      end
    end
    complete_cmd();
    cmd_open = 0;
    expected_status(value, mask);
    if (((data ^ value) & mask) != 0) fail($sformatf("STATUS %h after command %h, expected %h (mask %h)", data, cmd_word, value, mask));
  endtask

  task automatic serve_run(logic [31:0] word);
    int posted;
    posted = cmd_count;
    serve_checked_write(REG_CMD, word);
    if (cmd_count != posted) serve_wait(4000);
  endtask

  // Wait for a command that a reset ends, and check that it ended with an error.
  task automatic serve_abort();
    logic [31:0] data;
    realtime     start;
    start = $realtime;
    forever begin
      serve_read(REG_STATUS, data);
      if (data[0] === 1'b0) break;
      if ($realtime - start > 2000) begin
        fail("open command not ended by the compute reset");
        break;
      end
    end
    if (data[1] !== 1'b1) fail($sformatf("STATUS %h: error not set for the command ended by the reset", data));
    cmd_open     = 0;
    cmd_aborting = 0;
    fab_error    = 1;
    if (cmd_word[3:0] == OP_SWITCH) model.cancel_switch();
    if (cmd_word[3:0] == OP_TRACK_START) track_cmd_pending = 0;
  endtask

  task automatic serve_ready(int limit_ns);
    logic [31:0] data;
    realtime     start;
    start = $realtime;
    forever begin
      serve_read(REG_STATUS, data);
      if (data[2] === 1'b1 && !ready_stale(last_end_edge)) break;
      if ($realtime - start > limit_ns) begin
        fail("STATUS.ready never rose");
        break;
      end
    end
    fab_ready          = 1;
    ready_unsure_until = 0;
  endtask

  function automatic logic [31:0] table_word(int kind, int entry);
    int coef;
    int atiw;
    int edges [16];
    edges = '{131071, -131072, 131071 - 40, -131072 + 40, 64, -64, -65, 63, 191, 192, -192, -193,
              3968, -4160, 4031, -4097};
    case (kind)
      LOAD_SMALL: begin
        coef = $urandom_range(1600) - 800;
        atiw = $urandom_range(800) - 200;
      end
      LOAD_ZERO: begin
        coef = 0;
        atiw = 0;
      end
      LOAD_ATI_MAX: begin
        coef = $urandom_range(2000) - 1000;
        atiw = 8191;
      end
      LOAD_EDGES: begin
        coef = edges[entry % 16];
        atiw = $urandom_range(16383) - 8192;
      end
      LOAD_NEAR_MAX: begin
        coef = (entry % 2) ? 131071 - $urandom_range(3000) : -131072 + $urandom_range(3000);
        atiw = $urandom_range(2000);
      end
      default: begin
        coef = $urandom_range(6000) - 3000;
        atiw = $urandom_range(4500) - 1500;
      end
    endcase
    return {coef[17:0], atiw[13:0]};
  endfunction

  task automatic table_write(bit bank, int entry, logic [31:0] data);
    reg_write(REG_CMD_DATA, data);
    run_cmd(OP_TABLE_WRITE | (32'(bank) << 4) | (32'(entry) << 8));
  endtask

  task automatic load_table(bit bank, int kind);
    for (int entry = 0; entry < 128; entry++) table_write(bank, entry, table_word(kind, entry));
  endtask

  task automatic table_check(bit bank, int entry, int copy);
    run_cmd(OP_TABLE_READ | (32'(bank) << 4) | (32'(copy) << 5) | (32'(entry) << 8));
    reg_check(REG_CMD_RESULT);
  endtask

  // Read back every entry that LMS touched, in both banks.
  task automatic check_touched_entries();
    int count;
    count = 0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int entry = 0; entry < 128; entry++) begin
        if (model.touched[bank][entry]) begin
          table_check(bank[0], entry, $urandom_range(3));
          count++;
        end
      end
    end
    note($sformatf("%0d LMS entries read back, %0d coefficient and %0d weight updates, %0d dropped",
                   count, model.coef_updates, model.weight_updates, model.dropped_updates));
  endtask

  task automatic check_active_weights();
    for (int index = 0; index < 4 * taps; index++) begin
      run_cmd(OP_WEIGHT_READ | (32'(index) << 16));
      reg_check(REG_CMD_RESULT);
    end
  endtask

  function automatic int weight_sample(int kind, bit ati);
    case (kind)
      LOAD_SMALL:    return $urandom_range(80) - 40;
      LOAD_ZERO:     return 0;
      LOAD_ATI_MAX:  return ati ? 2047 : $urandom_range(80) - 40;
      LOAD_NEAR_MAX: return $urandom_range(1) ? 2047 - $urandom_range(20) : -2048 + $urandom_range(20);
      LOAD_EDGES:    return $urandom_range(1) ? 2047 : -2048;
      default:       return ati ? $urandom_range(180) - 60 : $urandom_range(240) - 120;
    endcase
  endfunction

  task automatic load_shadow(int kind);
    for (int group = 0; group < 4; group++) begin
      for (int t = 0; t < taps; t++) begin
        int value;
        value = weight_sample(kind, group >= 2);
        reg_write(REG_W1 + 128 * group + 4 * t, {20'($urandom), 12'(value)});
      end
    end
  endtask

  // Every shadow weight gets its own value, written group by group in the
  // order given. A write that also lands on a weight of another group then
  // shows, unless that group is written last.
  task automatic load_distinct_shadow(bit backward);
    int values [4 * MAX_TAPS];
    for (int i = 0; i < 4 * taps; i++) values[i] = i - 2 * taps;
    for (int i = 4 * taps - 1; i > 0; i--) begin
      int j;
      int swap;
      j         = $urandom_range(i);
      swap      = values[i];
      values[i] = values[j];
      values[j] = swap;
    end
    for (int step = 0; step < 4; step++) begin
      int group;
      group = backward ? 3 - step : step;
      for (int t = 0; t < taps; t++) reg_write(REG_W1 + 128 * group + 4 * t, {20'($urandom), 12'(values[group * taps + t])});
    end
  endtask

  task automatic configure_lms(bit coef_enable, bit weight_enable, int step, int weight_step);
    reg_write(REG_CTRL, 32'(coef_enable) | (32'(weight_enable) << 1) | (32'(step) << 8) | (32'(weight_step) << 12));
    run_cmd(OP_CONFIG);
  endtask

  task automatic start_track(int offset1, int offset2, bit discard1, bit discard2);
    stream_pause();
    reg_write(REG_OFFSET, 32'(offset1) | (32'(offset2) << 8));
    run_cmd(OP_TRACK_START | (32'(discard1) << 16) | (32'(discard2) << 17));
  endtask

  // Track with fresh images long enough for the given number of words.
  task automatic new_track(int words, int kind1 = DATA_RANDOM, int kind2 = DATA_RANDOM);
    int offset1;
    int offset2;
    offset1 = $urandom_range(63);
    offset2 = $urandom_range(63);
    start_track(offset1, offset2, 0, 0);
    push_image(0, image_words_for(offset1, words), kind1);
    push_image(1, image_words_for(offset2, words), kind2);
    stream_on = 1;
    wait_prefill(8);
  endtask

  // SWITCH that lands on the next sector start; the caller leaves 40 cycles.
  task automatic post_switch(bit commit, bit bank_enable, bit bank);
    post_cmd(OP_SWITCH | (32'(bank) << 4) | (32'(commit) << 16) | (32'(bank_enable) << 17));
  endtask

  task automatic settle_publications();
    while ($realtime < ati_unsure_until && ati_unsure_until < NEVER) hcycles(4);
    for (int i = 0; i < 4; i++) begin
      while ($realtime < irq_unsure_until[i] && irq_unsure_until[i] < NEVER) hcycles(4);
    end
  endtask

  task automatic clear_irq();
    settle_publications();
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_check(REG_IRQ_STATUS);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic compute_reset_begin(bit stop_clock);
    @(negedge cclk);
    #(0.1 * cclk_period);
    if (stop_clock) cclk_run = 0;
    crst_n = 0;
    if (verbose) note($sformatf("crst_n falls at cclk edge %0d", edge_count));
    irq_event(IRQ_COMPUTE_RESET, $realtime + 8 * hclk_period);
    fab_ready           = 0;
    status_unsure_until = NEVER;
    if (cmd_open) cmd_aborting = 1;
    #(0.05 * cclk_period);
    if (ts_tready !== 1'b0) fail("ts_tready not low at once when crst_n falls");
  endtask

  task automatic compute_reset_end();
    if (cclk_run) begin
      @(negedge cclk);
      #(0.1 * cclk_period);
    end
    crst_n              = 1;
    ready_unsure_until  = NEVER;
    if (verbose) note($sformatf("crst_n rises at cclk edge %0d", edge_count));
    status_unsure_until = $realtime + event_window();
  endtask

  // The clock restarts at the given period, which is how a zone changes
  // the compute frequency while the block is idle.
  task automatic start_cclk(real period);
    cclk_period  = period;
    sample_delay = 0.2 * period;
    cclk_run     = 1;
  endtask

  task automatic stop_cclk();
    @(negedge cclk);
    #(0.1 * cclk_period);
    cclk_run = 0;
  endtask

  // The model hears of a cancelled SWITCH only where the design must cancel
  // it. A switch that has passed edge 0 of its start word is applied in full.
  function automatic void fabric_reset_assert(bit switch_cancelled);
    s_hresetn = 0;
    if (cmd_open && cmd_word[3:0] == OP_SWITCH && switch_cancelled) model.cancel_switch();
    if (cmd_open && cmd_word[3:0] == OP_TRACK_START) track_cmd_pending = 0;
    fabric_reset_values();
  endfunction

  // No start word is near, so an open SWITCH is cancelled.
  task automatic fabric_reset_begin();
    @(posedge s_hclk);
    #0.1;
    fabric_reset_assert(1);
  endtask

  // The fabric reset falls a quarter cycle after the given edge of the
  // sector's start word, between hclk edges on purpose. Edge 1 takes the
  // word at the pins and the bank changes at edge 2. The compute end takes
  // the reset from its second level flop, which falls at the second edge
  // after the reset, so a reset after edge -1 cancels the SWITCH and one
  // after edge 0 or later leaves it applied. The model takes the word 0.7
  // cycle after edge 1, so it has applied the switch at the reset only
  // after edge 2.
  task automatic fabric_reset_in_start_word(int words, int after_edge, output int start_cycle);
    if (word_queue.size() != 0) fail("stimulus: words still queued ahead of the start word");
    @(negedge cclk);
    fork
      begin
        repeat (2) @(posedge cclk);
        #(0.1 * cclk_period);
        start_cycle = edge_count;
        push_sector(words, DATA_RANDOM, 0, 0);
      end
      begin
        repeat (after_edge + 2) @(posedge cclk);
        #(0.25 * cclk_period);
        fabric_reset_assert(after_edge < 0);
        if (verbose) note($sformatf("s_hresetn falls after cclk edge %0d, edge %0d of the start word", edge_count, after_edge));
      end
    join
  endtask

  // The caller's next transfer is presented in the first cycle after the
  // release, with the bus ready.
  task automatic fabric_reset_end();
    north_quiet = 1;
    @(posedge s_hclk);
    #0.1;
    s_hresetn = 1;
    fork
      begin
        hcycles(2);
        north_quiet = 0;
      end
    join_none
  endtask

  // Both domains from power-up, with the strap at its value.
  task automatic bring_up();
    logic [31:0] data;
    crst_n    = 0;
    s_hresetn = 0;
    checks_on = 0;
    hchecks_on = 0;
    fabric_reset_values();
    irq_unsure_until[IRQ_COMPUTE_RESET] = NEVER;
    hcycles(4);
    hchecks_on = 1;
    fabric_reset_end();
    hcycles(2);
    compute_reset_end();
    checks_on = 1;
    wait_ready();
    reg_read(REG_ID, data);
    taps = int'(data[7:0]);
    model.set_taps(taps);
    if (data[31:8] !== 24'h5750_01 || taps < 12 || taps > 20 || taps % 2 != 0) begin
      fail($sformatf("ID reads %h", data));
      if (taps < 12 || taps > 20) begin
        taps = 16;
        model.set_taps(16);
      end
    end
    irq_unsure_until[IRQ_COMPUTE_RESET] = 0;
    reg_read(REG_IRQ_STATUS, data);
    fab_irq[IRQ_COMPUTE_RESET] = data[3];
    clear_irq();
    reg_check(REG_STATUS);
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  task automatic print_figures();
    int  best;
    real gbps;
    best = -1;
    foreach (burst_length[id]) begin
      if (best < 0 || burst_length[id] > burst_length[best]) best = id;
    end
    if (best < 0) begin
      fail("no write burst for the throughput figure");
      return;
    end
    gbps = real'(burst_matched[best]) / (real'(burst_length[best]) * cclk_period);
    note($sformatf("longest write burst %0d cycles, %0d of %0d bit cells matched",
                   burst_length[best], burst_matched[best], 4 * burst_length[best]));
    $display("FIGURE throughput_gbps %0.3f", gbps);
    $display("FIGURE latency_cycles %0d", latency);
  endtask

  // Closing checks of every run.
  task automatic final_checks();
    wait_words();
    settle_publications();
    check_fabric_registers();
    if (codes_checked == 0 && test_name != "registers" && test_name != "window") fail("no code was checked");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // An unknown opcode changes nothing in the compute domain, so it can be
  // posted in mid-traffic to set the parity of the command count.
  task automatic make_command_count_odd();
    if (cmd_count % 2 == 0) run_cmd(32'h0000_000F);
  endtask

  task automatic make_command_count_even();
    if (cmd_count % 2 == 1) run_cmd(32'h0000_000F);
  endtask

  // --------------------------------------------------------------------------
  // Sustained writing at the full rate
  // --------------------------------------------------------------------------

  task automatic test_workload();
    bring_up();
    reg_write(REG_ATI_THRESHOLD, 32'd1_800_000);
    reg_write(REG_IRQ_ENABLE, 32'h5);
    load_table(0, LOAD_MODERATE);
    load_shadow(LOAD_MODERATE);
    new_track(10 * 1024);
    post_switch(1, 0, 0);
    cycles(50);
    for (int sector = 0; sector < 10; sector++) push_sector(1024, DATA_RANDOM, 0, 0);
    cycles(8);
    wait_cmd();
    wait_words();
    run_cmd(OP_ATI_FLUSH);
    final_checks();
    print_figures();
  endtask

  // --------------------------------------------------------------------------
  // Write and verify of one sector
  // --------------------------------------------------------------------------

  task automatic replay_as_verify();
    foreach (word_record[i]) begin
      word_t word;
      word        = word_record[i];
      word.verify = word.valid;
      word.err    = $urandom;
      word_queue.push_back(word);
    end
  endtask

  task automatic test_verify_once();
    bring_up();
    reg_write(REG_ATI_THRESHOLD, 32'd1000);
    reg_write(REG_IRQ_ENABLE, 32'hF);
    load_table(0, LOAD_MODERATE);
    load_shadow(LOAD_MODERATE);
    new_track(1400);
    post_switch(1, 0, 0);
    cycles(50);

    word_record.delete();
    record_words = 1;
    push_sector(400, DATA_RANDOM, 0, 0, 5);
    record_words = 0;
    wait_cmd();
    wait_words();

    replay_as_verify();
    wait_words();
    settle_publications();
    if (fab_ati_count != 1) fail($sformatf("the model published %0d totals, expected one", fab_ati_count));
    if (fab_irq != 4'b0001) fail($sformatf("expected only ati_over, model gives %b", fab_irq));
    reg_check(REG_ATI_COUNT);
    reg_check(REG_ATI_TOTAL);
    reg_check(REG_IRQ_STATUS);
    clear_irq();

    replay_as_verify();
    wait_words();
    run_cmd(OP_ATI_FLUSH);
    settle_publications();
    if (fab_ati_count != 1) fail("a verify or a flush published a second total");
    reg_check(REG_ATI_COUNT);
    reg_check(REG_IRQ_STATUS);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // LMS, chained updates, and a switch and a commit mid-verify
  // --------------------------------------------------------------------------

  // Verify sector that ends in a run of toggles, so that updates are in
  // flight when the next sector starts.
  function automatic void push_verify_toggle_tail(int length);
    push_sector(length - 10, DATA_RANDOM, 1, 0);
    for (int i = 0; i < 10; i++) push_word(1, 0, make_nrz(DATA_TOGGLE), 1, make_error(0));
  endfunction

  task automatic switch_mid_verify(bit commit, bit bank_enable, bit bank);
    wait_words();
    if (commit) load_shadow(LOAD_SMALL);
    push_verify_toggle_tail(200);
    cycles(12);
    post_switch(commit, bank_enable, bank);
    push_sector(120, DATA_RANDOM, 1, 0);
    push_sector(200, DATA_RANDOM, 0, 0, 5, 40);
    wait_words();
    wait_cmd();
  endtask

  localparam real BUSY_HCLK_PERIOD = 10.0;
  localparam int  BUSY_FALL_HCLK   = 4;
  localparam int  BUSY_FALL_CCLK   = 4;
  localparam int  BUSY_READS       = 12;

  // Edge 1 of the next valid word with wr_sos takes it into the port
  // registers. A SWITCH with its commit flag loads the weights at edge 3.
  task automatic await_switch_word(output realtime start, output realtime done);
    int waited;
    waited = 0;
    do begin
      @(posedge cclk);
      waited++;
    end while (!(wr_valid === 1'b1 && wr_sos === 1'b1) && waited < 1000);
    if (waited >= 1000) fail("stimulus: no wr_sos word for the SWITCH");
    start = $realtime - cclk_period;
    repeat (2) @(posedge cclk);
    done = $realtime;
  endtask

  // One SWITCH with a commit and back-to-back STATUS reads across its
  // wr_sos word. A read takes STATUS at the s_hclk edge before its data
  // phase ends. Parity 1 starts the reads one s_hclk cycle later, so two
  // trials read at every edge, and the instance above is kept from
  // stalling the bus to hold that order. The gap puts edge 3 near the
  // middle of an s_hclk cycle, so both trials see the acknowledge at the
  // same edge.
  task automatic busy_after_switch(int parity, inout realtime latest);
    realtime written;
    realtime start;
    realtime done;
    realtime bound;
    realtime last_busy;
    realtime first_idle;
    bit      seen_busy;
    bit      fallen;
    int      gap;
    int      aligned;

    post_switch(1, 0, 0);
    north_quiet = 1;
    hcycles(6);
    written = hclk_rise_at[last_end_edge % 128];

    next_hclk_edge();
    aligned = hclk_edges;
    gap     = int'(4.5 * hclk_period / cclk_period - 3.0);
    push_gap(gap);
    push_sector(16, DATA_RANDOM, 0, 0);
    transfers.delete();
    for (int i = 0; i < BUSY_READS; i++) transfers.push_back(make_transfer(0, REG_STATUS, 0, 3'd2));
    fork
      await_switch_word(start, done);
      begin
        if (parity) next_hclk_edge();
        ahb_pipeline();
      end
    join
    north_quiet = 0;

    if (transfers[0].end_edge - 1 - aligned != 2 + parity) begin
      fail($sformatf("stimulus: first STATUS read after a SWITCH taken %0d s_hclk edges after the reads were queued, not %0d",
                     transfers[0].end_edge - 1 - aligned, 2 + parity));
    end
    if (verbose) note($sformatf("SWITCH write ends at %0.3f ns, wr_sos word from %0.3f ns, edge 3 at %0.3f ns",
                                written, start, done));
    if (start - written < hclk_period + 6.0 * cclk_period) begin
      fail($sformatf("stimulus: wr_sos word %0.1f ns after the SWITCH write", start - written));
    end

    // reads against the applying edge
    bound      = BUSY_FALL_HCLK * hclk_period + BUSY_FALL_CCLK * cclk_period;
    last_busy  = -NEVER;
    first_idle = NEVER;
    seen_busy  = 0;
    fallen     = 0;
    foreach (transfers[i]) begin
      logic [2:0] flags;
      realtime    sample;
      flags  = transfers[i].rdata[2:0];
      sample = hclk_rise_at[(transfers[i].end_edge - 1) % 128] - done;
      if (verbose) note($sformatf("STATUS %h taken %0.1f ns after edge 3", transfers[i].rdata, sample));
      if (transfers[i].resp !== 1'b0) fail("STATUS read after a SWITCH: ERROR response");
      if (flags !== 3'b001 && flags !== 3'b100) begin
        fail($sformatf("STATUS %h %0.1f ns after the SWITCH applied, expected busy or ready alone",
                       transfers[i].rdata, sample));
      end
      if (flags[0] !== 1'b0) begin
        if (fallen) fail($sformatf("STATUS.busy high again %0.1f ns after the SWITCH applied", sample));
        if (sample > bound) begin
          fail($sformatf("STATUS.busy high %0.1f ns after the SWITCH applied at edge 3 of its wr_sos word, bound %0.1f ns",
                         sample, bound));
        end
        if (sample <= 0.0 && flags === 3'b001) seen_busy = 1;
        last_busy = sample;
      end else begin
        if (sample <= 0.0) fail($sformatf("STATUS.busy low %0.1f ns before the SWITCH applied", -sample));
        if (!fallen) first_idle = sample;
        fallen = 1;
      end
    end
    if (!seen_busy) fail("stimulus: no STATUS read showed the SWITCH busy before it applied");
    if (!fallen) begin
      fail($sformatf("STATUS.busy never fell within %0.1f ns of the SWITCH applying",
                     hclk_rise_at[(transfers[BUSY_READS - 1].end_edge - 1) % 128] - done));
    end else begin
      note($sformatf("SWITCH at parity %0d: busy last read high %0.1f ns and first read low %0.1f ns after edge 3 of its wr_sos word",
                     parity, last_busy, first_idle));
    end
    latest = later(latest, last_busy);

    wait_cmd();
    wait_words();
  endtask

  // STATUS.busy fall after a SWITCH, with s_hclk at 100 MHz and the block idle
  task automatic switch_busy_fall();
    realtime latest;
    wait_words();
    cycles(64);
    set_hclk_period(BUSY_HCLK_PERIOD);
    reg_check(REG_STATUS);
    latest = -NEVER;
    busy_after_switch(0, latest);
    busy_after_switch(1, latest);
    note($sformatf("s_hclk %0.1f MHz, cclk %0.3f ns: STATUS.busy last read high %0.1f ns after a SWITCH applied, bound %0.1f ns",
                   1000.0 / hclk_period, cclk_period, latest,
                   BUSY_FALL_HCLK * hclk_period + BUSY_FALL_CCLK * cclk_period));
    set_hclk_period(HCLK_PERIOD);
  endtask

  // Chained LMS updates of one entry
  localparam int SLOT_CANDIDATE = 0;
  localparam int SLOT_VERIFY    = 1;
  localparam int SLOT_WRITE     = 2;
  localparam int SLOT_IDLE      = 3;
  localparam int CHAIN_UPDATES  = 6;

  typedef struct {
    int          kind;
    int          lane;
    logic [3:0]  window;
    logic [31:0] err;
  } chain_slot_t;

  function automatic int coefficient_of(logic [31:0] word);
    return int'($signed(word[31:14]));
  endfunction

  // Four write bits of a lookup, with a transition in the lane's own cell.
  function automatic logic [3:0] chain_window();
    logic [3:0] window;
    window    = 4'($urandom);
    window[1] = !window[2];
    return window;
  endfunction

  // The lane's error byte is kept away from zero so every update moves the
  // coefficient.
  function automatic logic [31:0] chain_error(int lane);
    logic [31:0] err;
    int          value;
    value = $urandom_range(127, 16);
    if ($urandom_range(1)) value = -value;
    err              = $urandom;
    err[8*lane +: 8] = 8'(value);
    return err;
  endfunction

  // Candidates with the given write-bit windows, spacings[k] cycles between
  // candidates k and k+1 (2 is back to back). The spacers are write words,
  // or gap cycles when idle is set. A gap never follows a candidate, because
  // lane 3 takes its last bit from the next word.
  task automatic lms_chain(string label, logic [3:0] windows [$], int spacings [$], bit idle);
    chain_slot_t slots [$];
    bit          bits [];
    int          expected [int];
    int          lane;
    bit          bank;
    int          updates;
    int          valid;

    wait_words();
    bank    = model.bank;
    lane    = model.lane_pointer;
    updates = model.coef_updates;

    // plan
    slots.push_back('{SLOT_WRITE, 0, 4'b0, $urandom});
    if (model.verify_count % 2 == 1) slots.push_back('{SLOT_VERIFY, 0, 4'b0, $urandom});
    foreach (windows[k]) begin
      slots.push_back('{SLOT_CANDIDATE, lane, windows[k], chain_error(lane)});
      lane = (lane + 1) % 4;
      if (k == windows.size() - 1) break;
      if (idle || k % 2 == 0) slots.push_back('{SLOT_VERIFY, 0, 4'b0, $urandom});
      for (int i = 0; i < spacings[k] - 2; i++) slots.push_back('{idle ? SLOT_IDLE : SLOT_WRITE, 0, 4'b0, $urandom});
      if (!idle && k % 2 == 1) slots.push_back('{SLOT_VERIFY, 0, 4'b0, $urandom});
    end
    slots.push_back('{SLOT_WRITE, 0, 4'b0, $urandom});

    // write bits over the valid words, windows laid over random ones
    valid = 0;
    foreach (slots[i]) if (slots[i].kind != SLOT_IDLE) valid++;
    bits = new[4 * valid];
    foreach (bits[i]) bits[i] = 1'($urandom);
    valid = 0;
    foreach (slots[i]) begin
      if (slots[i].kind == SLOT_CANDIDATE) begin
        for (int j = 0; j < 4; j++) bits[4 * valid + slots[i].lane - 2 + j] = slots[i].window[3 - j];
      end
      if (slots[i].kind != SLOT_IDLE) valid++;
    end

    // expected chain, from the coefficient each entry holds now
    foreach (slots[i]) begin
      if (slots[i].kind == SLOT_CANDIDATE) begin
        int entry;
        int error;
        entry = {slots[i].window, 3'b111};
        error = int'($signed(slots[i].err[8 * slots[i].lane +: 8]));
        if (!expected.exists(entry)) expected[entry] = coefficient_of(model.table_read(bank, entry));
        expected[entry] = wpc_ref_model::sat18(expected[entry] - ((error * 32) >>> model.mu));
      end
    end

    valid = 0;
    foreach (slots[i]) begin
      if (slots[i].kind == SLOT_IDLE) begin
        push_gap(1);
      end else begin
        logic [3:0] nrz;
        for (int j = 0; j < 4; j++) nrz[j] = bits[4 * valid + j];
        push_word(1, 0, nrz, slots[i].kind <= SLOT_VERIFY, slots[i].err);
        valid++;
      end
    end
    wait_words();

    if (model.coef_updates - updates != windows.size()) begin
      fail($sformatf("stimulus: LMS chain %s made %0d updates, planned %0d",
                     label, model.coef_updates - updates, windows.size()));
    end
    foreach (expected[entry]) begin
      if (coefficient_of(model.table_read(bank, entry)) != expected[entry]) begin
        fail($sformatf("stimulus: LMS chain %s left entry %0d of bank %0d at %0d in the model, planned %0d",
                       label, entry, bank, coefficient_of(model.table_read(bank, entry)), expected[entry]));
      end
    end

    // every copy of every entry the chain touched
    foreach (expected[entry]) begin
      for (int copy = 0; copy < 4; copy++) begin
        logic [31:0] data;
        run_cmd(OP_TABLE_READ | (32'(bank) << 4) | (32'(copy) << 5) | (32'(entry) << 8));
        reg_read(REG_CMD_RESULT, data);
        if (data !== fab_cmd_result) begin
          fail($sformatf("LMS chain %s: TABLE_READ of bank %0d entry %0d copy %0d gives %h (coefficient %0d), model %h (coefficient %0d)",
                         label, bank, entry, copy, data, coefficient_of(data),
                         fab_cmd_result, coefficient_of(fab_cmd_result)));
        end
      end
    end
  endtask

  // Updates of one entry at every spacing from back to back to six cycles,
  // in both banks, over a ring-0 image of ones.
  task automatic lms_same_entry();
    int updates;
    new_track(800, DATA_ONES, DATA_RANDOM);
    updates = model.coef_updates;
    for (int pass = 0; pass < 2; pass++) begin
      logic [3:0] windows [$];
      int         spacings [$];
      logic [3:0] first;
      logic [3:0] second;

      // one spacing per chain
      for (int spacing = 2; spacing <= 6; spacing++) begin
        first = chain_window();
        windows.delete();
        spacings.delete();
        for (int k = 0; k < CHAIN_UPDATES; k++) begin
          windows.push_back(first);
          spacings.push_back(spacing);
        end
        lms_chain($sformatf("%0d cycles apart", spacing), windows, spacings, 0);
      end

      // every spacing, gap cycles as spacers
      first = chain_window();
      windows.delete();
      spacings.delete();
      for (int spacing = 2; spacing <= 6; spacing++) begin
        spacings.push_back(spacing);
        spacings.push_back(spacing);
      end
      spacings.shuffle();
      for (int k = 0; k <= spacings.size(); k++) windows.push_back(first);
      lms_chain("with gaps", windows, spacings, 1);

      // two entries in turn, which must not take each other's value
      first = chain_window();
      do second = chain_window(); while (second == first);
      windows.delete();
      spacings.delete();
      for (int k = 0; k < 2 * CHAIN_UPDATES; k++) begin
        windows.push_back(k % 2 ? second : first);
        spacings.push_back($urandom_range(4, 2));
      end
      lms_chain("of two entries", windows, spacings, 0);

      // other bank
      if (pass == 0) begin
        post_switch(0, 1, !model.bank);
        hcycles(8);
        push_word(1, 1, 4'($urandom), 0, $urandom);
        wait_words();
        wait_cmd();
      end
    end
    note($sformatf("%0d chained updates of single entries read back in both banks", model.coef_updates - updates));
  endtask

  task automatic test_lms();
    bring_up();
    load_table(0, LOAD_MODERATE);
    load_table(1, LOAD_MODERATE);
    load_shadow(LOAD_SMALL);
    configure_lms(1, 1, 3, 9);
    new_track(2000);
    switch_busy_fall();
    post_switch(1, 0, 0);
    cycles(50);

    // verify words mixed with writes, so lookups right after an update show it
    push_sector(700, DATA_RANDOM, 0, 0, 5, 40);
    wait_cmd();
    wait_words();

    // CONFIG after an odd number of verify words restarts the candidates
    if (model.verify_count % 2 == 0 && model.lane_pointer == 0) push_word(1, 0, make_nrz(DATA_TOGGLE), 1, $urandom);
    wait_words();
    configure_lms(1, 1, 2, 8);
    push_sector(200, DATA_TOGGLE, 1, 0);
    push_sector(200, DATA_RANDOM, 0, 0, 5, 40);
    wait_words();

    // With an n-1 image of ones and a nine-bit period, four candidates in a
    // row hit one entry.
    new_track(1200, DATA_ONES, DATA_RANDOM);
    nine_position = 0;
    push_sector(64, DATA_NINE, 1, 0);
    push_sector(64, DATA_NINE, 0, 0, 0, 30);
    push_sector(200, DATA_RANDOM, 0, 0, 5, 40);
    wait_words();

    new_track(2000);
    switch_mid_verify(0, 1, 1);
    switch_mid_verify(1, 0, 0);
    switch_mid_verify(1, 1, 0);
    if (model.dropped_updates == 0) fail("stimulus: no LMS update was in flight at a bank switch");
    lms_same_entry();

    check_touched_entries();
    check_active_weights();
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // ATI totals, threshold and saturation
  // --------------------------------------------------------------------------

  task automatic test_ati();
    int  term;
    int  words;
    bring_up();
    reg_write(REG_IRQ_ENABLE, 32'hF);
    load_table(0, LOAD_ATI_MAX);
    load_shadow(LOAD_ATI_MAX);
    new_track(18000, DATA_ONES, DATA_ONES);
    post_switch(1, 0, 0);
    cycles(50);

    // equal to the threshold: no interrupt
    push_sector(40, DATA_TOGGLE, 0, 0);
    wait_cmd();
    wait_words();
    reg_write(REG_ATI_THRESHOLD, model.ati_total[31:0]);
    push_sector(30, DATA_TOGGLE, 0, 0);
    wait_words();
    settle_publications();
    reg_check(REG_ATI_TOTAL);
    reg_check(REG_IRQ_STATUS);

    // one over the threshold: interrupt
    reg_write(REG_ATI_THRESHOLD, model.ati_total[31:0] - 1);
    push_sector(30, DATA_RANDOM, 0, 0, 10);
    wait_words();
    settle_publications();
    reg_check(REG_ATI_TOTAL);
    reg_check(REG_ATI_COUNT);
    reg_check(REG_IRQ_STATUS);
    if (fab_irq[IRQ_ATI_OVER] !== 1'b1) fail("stimulus: the second total is not over the threshold");
    clear_irq();

    // saturation of the sector total at 2^32-1, with the threshold at its largest
    reg_write(REG_ATI_THRESHOLD, 32'hFFFF_FFFF);
    term  = 8191 + 2 * taps * 2047;
    words = int'(64'hFFFF_FFFF / (4 * term)) + 40;
    push_sector(words, DATA_TOGGLE, 0, 0);
    wait_words();
    run_cmd(OP_ATI_FLUSH);
    settle_publications();
    if (fab_ati_total != 64'hFFFF_FFFF) fail("stimulus: the total did not saturate");
    reg_check(REG_ATI_TOTAL);
    reg_check(REG_IRQ_STATUS);

    // a flush of a closed total publishes nothing
    run_cmd(OP_ATI_FLUSH);
    settle_publications();
    reg_check(REG_ATI_COUNT);

    // ordinary weights and random data across sectors
    load_shadow(LOAD_MODERATE);
    reg_write(REG_ATI_THRESHOLD, 32'd300_000);
    post_switch(1, 0, 0);
    cycles(50);
    for (int sector = 0; sector < 4; sector++) push_sector(300, DATA_RANDOM, 0, 0, 3);
    wait_cmd();
    wait_words();
    run_cmd(OP_ATI_FLUSH);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Aborted write, retry and discard flags
  // --------------------------------------------------------------------------

  task automatic test_abort();
    bring_up();
    load_table(0, LOAD_MODERATE);
    load_shadow(LOAD_MODERATE);

    // aborted write, images left open
    start_track($urandom_range(63), $urandom_range(63), 0, 0);
    push_image(0, 700, DATA_RANDOM);
    push_image(1, 700, DATA_RANDOM);
    stream_on = 1;
    wait_prefill(8);
    post_switch(1, 0, 0);
    cycles(50);
    push_sector(1024, DATA_RANDOM, 0, 0);
    push_sector(400, DATA_RANDOM, 0, 0);
    wait_cmd();
    wait_words();

    // retry: the rest of the old images is dropped
    new_track(1200);
    push_sector(1024, DATA_RANDOM, 0, 0);
    wait_words();
    if (model.dropped_beats[0] == 0 || model.dropped_beats[1] == 0) fail("stimulus: no stale beat was dropped");

    // discard flag on an ended image drops the whole next image
    start_track($urandom_range(63), $urandom_range(63), 0, 0);
    push_image(0, 20, DATA_RANDOM);
    push_image(1, 600, DATA_RANDOM);
    stream_on = 1;
    wait_prefill(8);
    push_sector(150, DATA_RANDOM, 0, 0);
    wait_words();
    while (beats0.size() > 0 || (beat_held && !beat_ring)) cycles(1);
    start_track($urandom_range(63), $urandom_range(63), 1, 0);
    push_image(0, 16, DATA_ZEROS);
    push_image(0, image_words_for(63, 1100), DATA_RANDOM);
    push_image(1, image_words_for(63, 1100), DATA_RANDOM);
    stream_on = 1;
    wait_prefill(8);
    push_sector(1024, DATA_RANDOM, 0, 0);
    wait_words();
    if (model.dropped_beats[0] != 16) fail($sformatf("stimulus: ring n-1 dropped %0d beats, expected 16", model.dropped_beats[0]));

    // images cut by a compute reset, their rest dropped by the discard flags
    start_track($urandom_range(63), $urandom_range(63), 0, 0);
    push_image(0, 700, DATA_RANDOM);
    push_image(1, 700, DATA_RANDOM);
    stream_on = 1;
    wait_prefill(8);
    push_sector(300, DATA_RANDOM, 0, 0);
    wait_words();
    compute_reset_begin(0);
    cycles(12);
    compute_reset_end();
    wait_ready();
    stream_pause();
    clear_irq();
    start_track($urandom_range(63), $urandom_range(63), 1, 1);
    push_image(0, image_words_for(63, 1100), DATA_RANDOM);
    push_image(1, image_words_for(63, 1100), DATA_RANDOM);
    stream_on = 1;
    wait_prefill(8);
    post_switch(1, 0, 0);
    cycles(50);
    push_sector(1024, DATA_RANDOM, 0, 0);
    wait_cmd();
    wait_words();

    // two track starts between an aborted write and its retry
    retry_after_two_starts(0);
    retry_after_two_starts(1);

    // commands cut by short compute resets
    stream_pause();
    beats0.delete();
    beats1.delete();
    cut_sweeps(CUT_READ);
    cut_sweeps(CUT_CONFIG);
    cut_sweeps(CUT_WRITE);
    clear_irq();
    final_checks();
  endtask

  task automatic wait_stream_empty();
    int guard;
    guard = 0;
    while (stream_has_beats()) begin
      @(negedge cclk);
      guard++;
      if (guard > 20000) begin
        fail("stream queue never drained");
        return;
      end
    end
  endtask

  // The buffer manager stops 20 beats into both images and resumes only
  // after two track starts, the first of them plain or the recovery after a
  // compute reset. The drop that the first begins must go on through the
  // second, so the retry's images start after the old ts_tlast.
  task automatic retry_after_two_starts(bit compute_reset_first);
    int offset1;
    int offset2;
    int guard;
    wait_stream_empty();
    offset1 = $urandom_range(63);
    offset2 = $urandom_range(63);

    // aborted write, both images open
    start_track(offset1, offset2, 0, 0);
    push_image(0, 20, DATA_RANDOM, 0);
    push_image(1, 20, DATA_RANDOM, 0);
    stream_on = 1;
    wait_prefill(20);
    stream_pause();
    post_switch(1, 0, 0);
    cycles(50);
    push_sector(100, DATA_RANDOM, 0, 0);
    wait_cmd();
    wait_words();

    // two track starts, no beat in between
    if (compute_reset_first) begin
      compute_reset_begin(0);
      cycles(12);
      compute_reset_end();
      wait_ready();
      clear_irq();
      run_cmd(OP_CONFIG);
      start_track(offset1, offset2, 1, 1);
    end else begin
      start_track(offset1, offset2, 0, 0);
    end
    start_track(offset1, offset2, 0, 0);

    // rest of the old images, then the retry's own
    push_image(0, 680, DATA_RANDOM);
    push_image(1, 680, DATA_RANDOM);
    push_image(0, image_words_for(offset1, 1024), DATA_RANDOM);
    push_image(1, image_words_for(offset2, 1024), DATA_RANDOM);
    stream_on = 1;
    guard     = 0;
    while ((model.dropped_beats[0] < 680 || model.dropped_beats[1] < 680) && guard < 4000) begin
      @(negedge cclk);
      guard++;
    end

    // With the drop lost, the old beats fill the rings and the stream stops.
    // A compute reset brings the block and the model back in step.
    if (model.dropped_beats[0] < 680 || model.dropped_beats[1] < 680) begin
      fail($sformatf("old images not dropped after two TRACK_STARTs: %0d and %0d of their last 680 beats taken in 4000 cycles",
                     model.dropped_beats[0], model.dropped_beats[1]));
      stream_pause();
      beats0.delete();
      beats1.delete();
      compute_reset_begin(0);
      cycles(12);
      compute_reset_end();
      wait_ready();
      clear_irq();
      return;
    end
    wait_prefill(8);

    // retry
    post_switch(1, 0, 0);
    cycles(50);
    push_sector(1024, DATA_RANDOM, 0, 0);
    wait_cmd();
    wait_words();
  endtask

  // --------------------------------------------------------------------------
  // Stream stalls and underruns
  // --------------------------------------------------------------------------

  task automatic expect_underrun();
    irq_unsure_until[IRQ_UNDERRUN] = NEVER;
    status_unsure_until            = NEVER;
  endtask

  task automatic underrun_settled();
    irq_unsure_until[IRQ_UNDERRUN] = $realtime + event_window();
    status_unsure_until            = $realtime + event_window();
    settle_publications();
    while ($realtime < status_unsure_until) hcycles(4);
  endtask

  task automatic test_stream();
    int offset1;
    int offset2;
    bring_up();
    reg_write(REG_IRQ_ENABLE, 32'hF);
    load_table(0, LOAD_MODERATE);
    load_shadow(LOAD_MODERATE);

    // stalls, with a lead of at least 24 words
    stall_percent = 10;
    stall_max     = 40;
    start_track($urandom_range(63), $urandom_range(63), 0, 0);
    push_image(0, image_words_for(63, 4200), DATA_RANDOM);
    push_image(1, image_words_for(63, 4200), DATA_RANDOM);
    stream_on = 1;
    wait_prefill(24);
    post_switch(1, 0, 0);
    cycles(50);
    for (int sector = 0; sector < 4; sector++) push_sector(1024, DATA_RANDOM, 0, 0);
    wait_cmd();
    wait_words();
    stall_percent = 0;
    reg_check(REG_STATUS);
    reg_check(REG_IRQ_STATUS);

    // underrun of ring n-1 alone: its image ends too early
    offset1 = $urandom_range(63);
    offset2 = $urandom_range(63);
    start_track(offset1, offset2, 0, 0);
    push_image(0, 12, DATA_RANDOM);
    push_image(1, image_words_for(offset2, 600), DATA_RANDOM);
    stream_on = 1;
    wait_prefill(12);
    expect_underrun();
    push_sector(600, DATA_RANDOM, 0, 0);
    wait_words();
    underrun_settled();
    if (!model.underrun[0] || model.underrun[1]) fail("stimulus: expected an underrun of ring n-1 alone");
    reg_check(REG_STATUS);
    reg_check(REG_IRQ_STATUS);

    // TRACK_START clears the flags but not the interrupt
    new_track(1100);
    reg_check(REG_STATUS);
    reg_check(REG_IRQ_STATUS);
    clear_irq();
    push_sector(1024, DATA_RANDOM, 0, 0);
    wait_words();

    // both rings starve when the stream stops
    offset1 = $urandom_range(63);
    offset2 = $urandom_range(63);
    start_track(offset1, offset2, 0, 0);
    push_image(0, 30, DATA_RANDOM, 0);
    push_image(1, 30, DATA_RANDOM, 0);
    stream_on = 1;
    wait_prefill(30);
    expect_underrun();
    push_sector(700, DATA_RANDOM, 0, 0);
    wait_words();
    push_image(0, 10, DATA_RANDOM);
    push_image(1, 10, DATA_RANDOM);
    cycles(40);
    underrun_settled();
    if (!model.underrun[0] || !model.underrun[1]) fail("stimulus: expected an underrun of both rings");
    reg_check(REG_STATUS);
    reg_check(REG_IRQ_STATUS);
    clear_irq();

    // underruns right after a compute reset, and flags left from before one
    stream_pause();
    beats0.delete();
    beats1.delete();
    underruns_after_compute_reset();

    new_track(1100);
    push_sector(1024, DATA_RANDOM, 0, 0);
    wait_words();
    final_checks();
  endtask

  // IRQ_STATUS cleared and read back. Words written with no track started
  // leave the underrun bit unknown to the bench, so these checks read it
  // themselves.
  task automatic irq_cleared(string where);
    logic [31:0] data;
    settle_publications();
    reg_write(REG_IRQ_STATUS, 32'hF);
    fab_irq[IRQ_UNDERRUN] = 0;
    reg_read(REG_IRQ_STATUS, data);
    if (data[3:0] !== 4'h0) fail($sformatf("IRQ_STATUS %h right after it was cleared; %s", data, where));
  endtask

  // Write words with no TRACK_START underrun both rings. They start delay
  // cclk cycles after crst_n rises, so the flags can rise before the fabric
  // end has stopped seeing the reset.
  task automatic underrun_after_reset(real width, int delay);
    logic [31:0] data;
    logic [31:0] expected;
    string       where;
    where = $sformatf("crst_n low for %0.1f ns, write words from %0d cclk cycles after it rose, s_hclk %0.1f MHz",
                      width, delay, 1000.0 / hclk_period);
    irq_cleared(where);
    @(posedge s_hclk);
    #(real'($urandom_range(998) + 1) / 1000.0 * hclk_period);
    compute_reset_pulse(width);

    // the first word goes out at the delay-th falling edge of cclk
    cycles(delay - 1);
    #(0.1 * cclk_period);
    for (int i = 0; i < 24; i++) push_word(1, 0, 4'($urandom), 0, $urandom);
    wait_ready();
    wait_words();
    hcycles(4);

    expected = 32'h0000_0304 | (32'(fab_error) << 1);
    reg_read(REG_STATUS, data);
    if ((data & 32'h0000_033F) !== expected) fail($sformatf("STATUS %h, expected %h; %s", data, expected, where));
    reg_read(REG_IRQ_STATUS, data);
    if (data[3:0] !== 4'hC) fail($sformatf("IRQ_STATUS %h, expected underrun and compute_reset (c); %s", data, where));
    fab_irq[IRQ_UNDERRUN] = data[IRQ_UNDERRUN];
  endtask

  // Flags high from before a compute reset are cleared by it, within 3
  // s_hclk cycles even with cclk stopped, and set no interrupt after it.
  task automatic stale_underrun_reset(bit stop_clock);
    logic [31:0] data;
    real         period;
    string       where;
    where = $sformatf("underrun flags set before a compute reset with cclk %s, s_hclk %0.1f MHz",
                      stop_clock ? "stopped" : "running", 1000.0 / hclk_period);
    reg_read(REG_STATUS, data);
    if (data[9:8] !== 2'b11) fail($sformatf("stimulus: STATUS %h ahead of the reset; %s", data, where));
    cycles(70);
    irq_cleared(where);

    period = cclk_period;
    compute_reset_begin(stop_clock);
    status_at_third_edge(data);
    if (data[9:8] !== 2'b00) fail($sformatf("STATUS %h: underrun flags still set 3 s_hclk cycles after crst_n fell; %s", data, where));
    hcycles(4);
    compute_reset_end();
    hcycles(4);
    if (stop_clock) start_cclk(period);
    wait_ready();
    hcycles(8);

    reg_read(REG_STATUS, data);
    if (data[9:8] !== 2'b00) fail($sformatf("STATUS %h: underrun flags set after the reset; %s", data, where));
    reg_read(REG_IRQ_STATUS, data);
    if (data[3:0] !== 4'h8) fail($sformatf("IRQ_STATUS %h, expected compute_reset alone (8); %s", data, where));
    irq_cleared(where);
    for (int i = 0; i < 5; i++) begin
      hcycles(20);
      reg_read(REG_IRQ_STATUS, data);
      if (data[IRQ_UNDERRUN] !== 1'b0) fail($sformatf("IRQ_STATUS %h: underrun set with no underrun since the reset; %s", data, where));
    end
  endtask

  // A fabric reset alone keeps the flags, and a flag high across it does
  // not rise, so IRQ_STATUS.underrun stays clear after it. The reads start
  // at once because the synchronizer's second stage shows 0 for one cycle
  // after the release, which must not be taken as a low.
  task automatic underrun_across_fabric_reset();
    logic [31:0] data;
    string       where;
    where = $sformatf("underrun flags set before a fabric reset, s_hclk %0.1f MHz", 1000.0 / hclk_period);
    reg_read(REG_STATUS, data);
    if (data[9:8] !== 2'b11) fail($sformatf("stimulus: STATUS %h ahead of the reset; %s", data, where));
    cycles(70);
    irq_cleared(where);

    fabric_reset_begin();
    hcycles(3);
    fabric_reset_end();
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_IRQ_STATUS, data);
      if (data[3:0] !== 4'h0) fail($sformatf("IRQ_STATUS %h after a fabric reset with no underrun since, expected 0; %s", data, where));
      hcycles(i);
    end

    wait_ready();
    reg_read(REG_STATUS, data);
    if (data[9:8] !== 2'b11) fail($sformatf("STATUS %h: underrun flags not kept across the fabric reset; %s", data, where));
    hcycles(20);
    reg_read(REG_IRQ_STATUS, data);
    if (data[3:0] !== 4'h0) fail($sformatf("IRQ_STATUS %h after a fabric reset with no underrun since, expected 0; %s", data, where));
    reg_write(REG_IRQ_ENABLE, 32'hF);
  endtask

  task automatic underruns_after_compute_reset();
    real periods [2];
    real widths [4];
    int  delays [6];
    periods = '{HCLK_PERIOD, 10.0};
    widths  = '{5.5, 0.9, 2.7, 23.0};
    delays  = '{10, 3, 5, 8, 14, 20};
    foreach (periods[p]) begin
      set_hclk_period(periods[p]);
      start_track(0, 0, 0, 0);
      foreach (delays[d]) underrun_after_reset(widths[d % 4], delays[d]);
      underrun_across_fabric_reset();
      stale_underrun_reset(0);
      underrun_after_reset(5.5, 10);
      stale_underrun_reset(1);
      note($sformatf("s_hclk %0.1f MHz: %0d underruns starting 3 to 20 cclk cycles after a compute reset, flags left across a fabric reset, and across a compute reset with cclk running and stopped",
                     1000.0 / hclk_period, $size(delays) + 1));
    end
    set_hclk_period(HCLK_PERIOD);
  endtask

  // --------------------------------------------------------------------------
  // Coefficients, weights and codes at their limits
  // --------------------------------------------------------------------------

  task automatic test_saturate();
    bring_up();
    load_table(0, LOAD_EDGES);
    load_shadow(LOAD_ZERO);
    new_track(3000);
    post_switch(1, 0, 0);
    cycles(50);

    // zero weights, so codes are rounded coefficients with ties and clamps
    push_sector(1024, DATA_RANDOM, 0, 0);
    wait_cmd();
    wait_words();

    // near-limit table and weights, LMS with the largest steps
    load_table(1, LOAD_NEAR_MAX);
    load_shadow(LOAD_NEAR_MAX);
    configure_lms(1, 1, 0, 0);
    post_switch(1, 1, 1);
    cycles(50);
    push_sector(300, DATA_RANDOM, 1, 1);
    push_sector(120, DATA_RANDOM, 0, 0);
    push_sector(300, DATA_RANDOM, 1, 2);
    push_sector(300, DATA_RANDOM, 0, 0, 5, 30);
    wait_cmd();
    wait_words();

    check_touched_entries();
    check_active_weights();
    final_checks();
    saturation_seen();
  endtask

  function automatic void saturation_seen();
    int coef_limits;
    int weight_limits;
    coef_limits   = 0;
    weight_limits = 0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int entry = 0; entry < 128; entry++) begin
        if (model.touched[bank][entry] && (model.coef[bank][entry] == 131071 || model.coef[bank][entry] == -131072)) coef_limits++;
      end
    end
    for (int t = 0; t < taps; t++) begin
      if (model.w1[t] == 2047 || model.w1[t] == -2048) weight_limits++;
      if (model.w2[t] == 2047 || model.w2[t] == -2048) weight_limits++;
    end
    note($sformatf("%0d coefficients and %0d weights at their limits, %0d codes at 31 and %0d at -32",
                   coef_limits, weight_limits, codes_at_max, codes_at_min));
    if (coef_limits == 0 || weight_limits == 0 || codes_at_max == 0 || codes_at_min == 0) begin
      fail("stimulus: a limit was not reached");
    end
  endfunction

  // --------------------------------------------------------------------------
  // Compute reset alone, in mid-traffic
  // --------------------------------------------------------------------------

  task automatic test_compute_reset();
    logic [31:0] data;
    bring_up();
    reg_write(REG_IRQ_ENABLE, 32'h8);
    load_table(0, LOAD_MODERATE);
    load_table(1, LOAD_MODERATE);
    load_shadow(LOAD_MODERATE);
    configure_lms(1, 1, 5, 10);
    new_track(3000);
    post_switch(1, 1, 1);
    cycles(50);
    push_sector(2500, DATA_RANDOM, 0, 0);
    wait_cmd();
    reg_check(REG_STATUS);

    // an open SWITCH, after an odd number of commands
    make_command_count_even();
    post_switch(1, 1, 0);
    cycles(200);

    // reset with the clock stopped, ts_tready falling at once
    compute_reset_begin(1);
    hcycles(6);
    reg_check(REG_STATUS);
    post_cmd(OP_ATI_FLUSH);
    wait_cmd_abort();
    post_cmd(OP_CONFIG);
    hcycles(6);
    reg_check(REG_IRQ_STATUS);
    reg_check(REG_STATUS);

    // clock back with the reset held, words and beats offered
    start_cclk(cclk_period);
    cycles(20);
    reg_check(REG_STATUS);
    compute_reset_end();

    // the words keep coming across the release, and a command follows at once
    wait_ready();
    post_cmd(OP_WEIGHT_READ | (32'($urandom_range(4 * taps - 1)) << 16));
    wait_cmd();
    reg_check(REG_CMD_RESULT);
    reg_check(REG_STATUS);
    check_active_weights();
    check_fabric_registers();
    check_weight_registers();
    for (int i = 0; i < 4; i++) table_check(0, $urandom_range(127), i);
    wait_words();

    // the image cut by the reset is discarded by the flags
    stream_pause();
    start_track($urandom_range(63), $urandom_range(63), 1, 1);
    push_image(0, image_words_for(63, 1100), DATA_RANDOM);
    push_image(1, image_words_for(63, 1100), DATA_RANDOM);
    stream_on = 1;
    wait_prefill(8);
    post_switch(1, 0, 0);
    cycles(50);
    push_sector(1024, DATA_RANDOM, 0, 0);
    wait_cmd();
    wait_words();
    run_cmd(OP_ATI_FLUSH);
    clear_irq();

    // pulses of a few cclk cycles with a slow fabric clock
    stream_pause();
    beats0.delete();
    beats1.delete();
    short_compute_resets();
    clear_irq();

    // refused table writes cut by the reset
    refused_writes_cut();
    clear_irq();
    final_checks();
  endtask

  // crst_n low for the given time, from now, at any phase of either clock
  task automatic compute_reset_pulse(real width);
    crst_n = 0;
    irq_event(IRQ_COMPUTE_RESET, $realtime + 8 * hclk_period);
    fab_ready           = 0;
    ready_unsure_until  = NEVER;
    status_unsure_until = NEVER;
    if (cmd_open) cmd_aborting = 1;
    #(width);
    crst_n              = 1;
    status_unsure_until = $realtime + event_window();
  endtask

  // pulse that runs beside the caller's transfers
  realtime pulse_at    = NEVER;
  real     pulse_width = 0.0;

  always begin
    wait (pulse_at < NEVER);
    if (pulse_at > $realtime) #(pulse_at - $realtime);
    compute_reset_pulse(pulse_width);
    pulse_at = NEVER;
  end

  // The read is queued at the first s_hclk edge after the fall, so its
  // address phase is at the second and it takes STATUS at the third. The
  // instance above is kept from stalling the bus meanwhile.
  task automatic status_at_third_edge(output logic [31:0] data);
    int fall;
    fall        = crst_fall_hedge;
    north_quiet = 1;
    wait (hclk_edges > fall);
    reg_read(REG_STATUS, data);
    north_quiet = 0;
    if (last_end_edge - fall != 4) begin
      fail($sformatf("stimulus: STATUS read ended %0d s_hclk edges after crst_n fell, not 4", last_end_edge - fall));
    end
  endtask

  // A CMD write right after a fall of crst_n can still find STATUS.ready
  // high. Accepted, it must end with STATUS.error. Its address phase is at
  // the first or second edge after the fall, and one at the third or later
  // must be refused.
  task automatic cmd_after_fall(logic [31:0] word, output bit accepted);
    logic [31:0] data;
    bit          resp;
    int          fall;
    fall        = crst_fall_hedge;
    north_quiet = 1;
    own_transfer(1, REG_CMD, word, 3'd2, data, resp);
    north_quiet = 0;
    accepted    = resp === 1'b0;
    if (!accepted) return;
    if (last_addr_edge - fall > 2) begin
      fail($sformatf("CMD write accepted with its address phase at the s_hclk edge %0d after crst_n fell",
                     last_addr_edge - fall));
    end
    apply_write(REG_CMD, word);
    cmd_aborting = 1;
    wait_cmd_abort();
  endtask

  // No least width of crst_n is stated, and s_hclk may run at any rate up
  // to 400 MHz, so STATUS.ready must come back after every pulse.
  task automatic short_compute_resets();
    real         periods [4];
    real         width_cycles [5];
    realtime     start;
    realtime     slowest;
    logic [31:0] data;
    int          posted;
    int          accepted;
    int          falls;
    periods      = '{10.0, 9.0, 8.0, 6.667};
    width_cycles = '{0.879, 1.3, 2.2, 3.5, 4.8};
    foreach (periods[p]) begin
      set_hclk_period(periods[p]);
      slowest  = 0;
      posted   = 0;
      accepted = 0;
      foreach (width_cycles[w]) begin
        real width;
        real phase;
        bit  taken;
        width = width_cycles[w] * cclk_period;
        cycles(70);
        @(posedge s_hclk);
        phase = real'($urandom_range(998) + 1) / 1000.0 * hclk_period;
        #(phase);
        start       = $realtime;
        falls       = crst_falls;
        pulse_width = width;
        pulse_at    = start;
        wait (crst_falls != falls);

        // a CMD write while ready can read 1, or STATUS at the third edge
        if (w % 2 == 1) begin
          cmd_after_fall(OP_WEIGHT_READ | (32'($urandom_range(4 * taps - 1)) << 16), taken);
          posted++;
          if (taken) accepted++;
        end else begin
          status_at_third_edge(data);
        end
        wait (pulse_at == NEVER);

        // ready within 2 us, then a command
        data = 0;
        while (!(data[2] === 1'b1 && !ready_stale(last_end_edge)) && $realtime - start < 2000.0) begin
          reg_read(REG_STATUS, data);
        end
        if (data[2] !== 1'b1) begin
          fail($sformatf("STATUS %h: ready still low 2 us after crst_n was low for %0.3f ns from %0.3f ns, s_hclk %0.1f MHz",
                         data, width, start, 1000.0 / hclk_period));
          compute_reset_begin(0);
          cycles(12);
          compute_reset_end();
          wait_ready();
          continue;
        end
        fab_ready          = 1;
        ready_unsure_until = 0;
        slowest            = later(slowest, $realtime - start);
        run_cmd(OP_WEIGHT_READ | (32'($urandom_range(4 * taps - 1)) << 16));
        reg_check(REG_CMD_RESULT);
        reg_check(REG_STATUS);
      end
      note($sformatf("s_hclk %0.1f MHz: ready at most %0.1f ns after a short crst_n pulse, %0d of %0d CMD writes right after the fall accepted",
                     1000.0 / hclk_period, slowest, accepted, posted));
    end
    set_hclk_period(HCLK_PERIOD);
  endtask

  // --------------------------------------------------------------------------
  // Commands cut by a compute reset
  // --------------------------------------------------------------------------

  localparam int CUT_REFUSED = 0;
  localparam int CUT_READ    = 1;
  localparam int CUT_CONFIG  = 2;
  localparam int CUT_WRITE   = 3;

  localparam real CUT_WIDTH = 5.4;

  function automatic string cut_name(int kind);
    case (kind)
      CUT_REFUSED: return "refused TABLE_WRITE";
      CUT_READ:    return "TABLE_READ";
      CUT_CONFIG:  return "CONFIG";
      default:     return "TABLE_WRITE to the inactive bank";
    endcase
  endfunction

  function automatic logic [31:0] new_table_word(bit bank, int entry);
    logic [31:0] word;
    do word = table_word(LOAD_MODERATE, entry); while (word == model.table_read(bank, entry));
    return word;
  endfunction

  task automatic next_hclk_edge();
    int seen;
    seen = hclk_edges;
    wait (hclk_edges != seen);
  endtask

  // Stretch of s_hclk that brings its edge ahead ns from now to the given
  // cclk phase, or 0 where that edge has the phase already
  function automatic real phase_gap(real phase, real ahead);
    real gap;
    gap = phase - ($realtime + ahead - cclk_rise_at);
    gap = gap - cclk_period * $floor(gap / cclk_period);
    gap = $floor(1000.0 * gap + 0.5) / 1000.0;
    return gap > 0.0005 && gap < cclk_period - 0.0005 ? gap : 0.0;
  endfunction

  // A command posted at an s_hclk edge with a given cclk phase runs through
  // the crossing in the same cycles every time. Where none of the next four
  // edges has the phase, the next s_hclk cycle is stretched by less than a
  // cclk period to make it, which the fabric domain takes like any slower
  // cycle. A phase below 0 takes the next edge.
  task automatic await_cclk_phase(real phase);
    int  ahead;
    real offset;
    next_hclk_edge();
    if (phase < 0.0 || phase_gap(phase, 0.0) == 0.0) return;
    ahead = 0;
    for (int k = 1; k <= 4 && ahead == 0; k++) if (phase_gap(phase, k * hclk_period) == 0.0) ahead = k;
    if (ahead == 0) begin
      hclk_stretch = phase_gap(phase, hclk_period);
      ahead        = 1;
    end
    repeat (ahead) next_hclk_edge();
    offset = $realtime - cclk_rise_at - phase;
    if (offset > 0.001 || offset < -0.001) fail($sformatf("stimulus: s_hclk edge at cclk phase %0.3f ns, not %0.3f ns", offset + phase, phase));
  endtask

  // The cclk phases of the s_hclk edges where they repeat within two edges.
  // Elsewhere, as with cclk at 0.909 ns, two phases half a cclk period apart
  // stand for them, each an eighth of a period after a cclk edge.
  real cut_phases [$];

  task automatic find_cut_phases();
    cut_phases.delete();
    for (int i = 0; i < 6; i++) begin
      real phase;
      bit  known;
      await_cclk_phase(-1.0);
      phase = $realtime - cclk_rise_at;
      known = 0;
      foreach (cut_phases[p]) if (phase - cut_phases[p] < 0.001 && cut_phases[p] - phase < 0.001) known = 1;
      if (!known) cut_phases.push_back(phase);
    end
    if (cut_phases.size() > 2) begin
      cut_phases.delete();
      cut_phases.push_back($floor(125.0 * cclk_period) / 1000.0);
      cut_phases.push_back($floor(625.0 * cclk_period) / 1000.0);
    end
  endtask

  // Sets up the command and gives its CMD word. CTRL.lms_en is set by
  // CONFIG for the refused write, and a TABLE_READ of another entry leaves
  // a different CMD_RESULT ahead of a cut TABLE_READ.
  task automatic cut_prepare(int kind, int entry, output logic [31:0] word);
    bit bank;
    case (kind)
      CUT_REFUSED: begin
        configure_lms(1, 0, 3, 3);
        bank = model.bank;
        reg_write(REG_CMD_DATA, new_table_word(bank, entry));
        word = OP_TABLE_WRITE | (32'(bank) << 4) | (32'(entry) << 8);
      end
      CUT_READ: begin
        int other;
        // Both entries are written first, because a gate-level run starts
        // the SRAMs with unknown contents. The inactive bank takes a write
        // with LMS on.
        bank  = !model.bank;
        other = (entry + 1 + $urandom_range(125)) % 128;
        table_write(bank, entry, new_table_word(bank, entry));
        table_write(bank, other, new_table_word(bank, entry));
        table_check(bank, other, $urandom_range(3));
        word = OP_TABLE_READ | (32'(bank) << 4) | (32'($urandom_range(3)) << 5) | (32'(entry) << 8);
      end
      CUT_CONFIG: begin
        reg_write(REG_CTRL, 32'h0000_6203);
        word = OP_CONFIG;
      end
      default: begin
        // written once first, so that its old value is known at gate level
        bank = !model.bank;
        table_write(bank, entry, new_table_word(bank, entry));
        reg_write(REG_CMD_DATA, new_table_word(bank, entry));
        word = OP_TABLE_WRITE | (32'(bank) << 4) | (32'(entry) << 8);
      end
    endcase
    hcycles(4);
  endtask

  // The CMD write is queued at an edge of the given cclk phase, so its data
  // phase ends two edges later (end_edge). With a delay of 0 or more,
  // crst_n falls that long after end_edge. The instance above must not
  // stall the bus for these counts to hold, and the caller lets it again.
  task automatic post_at_phase(logic [31:0] word, real phase, real delay, real width, output int end_edge);
    int start_edge;
    north_quiet = 1;
    await_cclk_phase(phase);
    start_edge = hclk_edges;
    if (delay >= 0.0) begin
      pulse_width = width;
      pulse_at    = $realtime + 2.0 * hclk_period + delay;
    end
    post_cmd(word);
    end_edge = last_end_edge;
    if (end_edge != start_edge + 2) begin
      fail($sformatf("stimulus: CMD write ended %0d s_hclk edges after it was queued, not 2", end_edge - start_edge));
    end
  endtask

  // Edges from the end of the CMD write to the fall of STATUS.busy, from
  // three runs with no reset whose reads start one edge apart. The reads
  // come every third edge, so over the three runs the earliest read that
  // shows busy low takes STATUS one edge after the fall. The three runs go
  // through the crossing in the same cycles, so their first reads with busy
  // low take STATUS at three consecutive edges.
  task automatic learn_busy_fall(int kind, real phase, output int earliest);
    int latest;
    int sum;
    earliest = 1 << 30;
    latest   = 0;
    sum      = 0;
    for (int shift = 0; shift < 3; shift++) begin
      logic [31:0] word;
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] mask;
      int          end_edge;
      int          taken;
      realtime     start;
      cut_prepare(kind, $urandom_range(127), word);
      post_at_phase(word, phase, -1.0, 0.0, end_edge);
      wait (hclk_edges >= end_edge + shift);
      start = $realtime;
      data  = 32'h1;
      while (data[0] !== 1'b0 && $realtime - start < 4000.0) reg_read(REG_STATUS, data);
      north_quiet = 0;
      taken       = last_end_edge - 1 - end_edge;
      earliest    = taken - 1 < earliest ? taken - 1 : earliest;
      latest      = taken - 1 > latest ? taken - 1 : latest;
      sum         = sum + taken - 1;
      complete_cmd();
      cmd_open = 0;
      expected_status(value, mask);
      if (((data ^ value) & mask) != 0) fail($sformatf("STATUS %h after command %h, expected %h (mask %h)", data, word, value, mask));
    end
    if (latest - earliest != 2 || sum != 3 * earliest + 3) begin
      fail($sformatf("stimulus: %s at cclk phase %0.3f ns: busy low first read %0d to %0d edges after the CMD write, not at three consecutive edges",
                     cut_name(kind), phase, earliest + 1, latest + 1));
    end
  endtask

  // One command with crst_n low from delay after the end of its CMD write.
  // The command is decided decision ns after that edge, 2 cycles before
  // busy falls: a fall before the decision edge ends it with STATUS.error
  // and the previous CMD_RESULT, a fall after it with its own outcome.
  task automatic cut_trial(int kind, int entry, real phase, real delay, real decision, output logic [31:0] status);
    logic [31:0] word;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] written;
    bit          error;
    bit          bank;
    int          end_edge;
    realtime     start;
    string       where;

    cut_prepare(kind, entry, word);
    bank     = word[4];
    previous = fab_cmd_result;
    written  = fab_cmd_data;
    post_at_phase(word, phase, delay, CUT_WIDTH, end_edge);
    wait (pulse_at == NEVER);
    north_quiet = 0;

    // outcome once busy is low
    error = kind == CUT_REFUSED || delay < decision;
    where = $sformatf("%s of entry %0d, crst_n low for %0.1f ns from %0.3f ns after the CMD write%s, s_hclk %0.1f MHz, cclk period %0.3f ns",
                      cut_name(kind), entry, CUT_WIDTH, delay,
                      decision < 0.0 ? "" : $sformatf(" (decision edge at %0.1f ns)", decision),
                      1000.0 / hclk_period, cclk_period);
    start = $realtime;
    data  = 32'h1;
    while (data[0] !== 1'b0 && $realtime - start < 2000.0) reg_read(REG_STATUS, data);
    status = data;
    if (data[0] !== 1'b0) fail($sformatf("STATUS %h: still busy 2 us after the reset; %s", data, where));
    else if (data[1] !== error) fail($sformatf("STATUS %h: error %b, expected %b; %s", data, data[1], error, where));
    cmd_open     = 0;
    cmd_aborting = 0;
    fab_error    = data[1] === 1'b1;
    if (kind == CUT_READ) begin
      fab_cmd_result = error ? previous : model.table_read(bank, entry);
      reg_read(REG_CMD_RESULT, data);
      if (data !== fab_cmd_result) fail($sformatf("CMD_RESULT %h, expected %h; %s", data, fab_cmd_result, where));
    end
    wait_ready();
    reg_check(REG_STATUS);

    // table entry
    if (kind == CUT_REFUSED) table_check(bank, entry, $urandom_range(3));
    if (kind == CUT_WRITE && !error) begin
      model.table_write(bank, entry, written);
      table_check(bank, entry, $urandom_range(3));
    end

    // a write ended by the reset may already have written its entry
    if (kind == CUT_WRITE && error) begin
      run_cmd(OP_TABLE_READ | (32'(bank) << 4) | (32'($urandom_range(3)) << 5) | (32'(entry) << 8));
      reg_read(REG_CMD_RESULT, data);
      if (data === written) begin
        model.table_write(bank, entry, written);
        fab_cmd_result = written;
      end else if (data !== fab_cmd_result) begin
        fail($sformatf("entry reads %h, neither its value %h nor the data written %h; %s", data, fab_cmd_result, written, where));
      end
    end
  endtask

  // A fall within a picosecond or two of an s_hclk edge has no defined
  // side in this simulation, so the sweep steps around the edges.
  function automatic real off_edge(real delay);
    real fraction;
    fraction = delay - hclk_period * $floor(delay / hclk_period);
    if (fraction < 0.002) return delay + 0.003;
    if (hclk_period - fraction < 0.002) return delay - 0.003;
    return delay;
  endfunction

  // crst_n falls at steps of a fifth of an s_hclk cycle, each with a random
  // part, from before the compute end can acknowledge to past the fall of
  // busy, at every cclk phase the s_hclk edges take.
  task automatic cut_sweep(int kind);
    real step;
    step = hclk_period / 5.0;
    find_cut_phases();
    foreach (cut_phases[p]) begin
      real phase;
      real decision;
      real first;
      real last;
      int  earliest;
      int  trials;
      int  errors_seen;
      phase = cut_phases[p];
      learn_busy_fall(kind, phase, earliest);
      decision    = real'(earliest - 2) * hclk_period;
      first       = 2.0 * cclk_period;
      last        = real'(earliest + 1) * hclk_period;
      trials      = 0;
      errors_seen = 0;
      for (int n = 0; first + n * step < last; n++) begin
        real         delay;
        logic [31:0] status;
        delay = off_edge(first + (n + real'($urandom_range(999)) / 1000.0) * step);
        cut_trial(kind, $urandom_range(127), phase, delay, decision, status);
        trials++;
        if (status[1] === 1'b1) errors_seen++;
      end
      note($sformatf("%s at s_hclk %0.1f MHz, cclk period %0.3f ns and phase %0.3f ns: busy falls %0d edges after the CMD write, %0d cuts, %0d ended with error",
                     cut_name(kind), 1000.0 / hclk_period, cclk_period, phase, earliest, trials, errors_seen));
    end
  endtask

  // The sweeps run at s_hclk 400 and 100 MHz.
  task automatic cut_sweeps(int kind);
    real periods [2];
    periods = '{HCLK_PERIOD, 10.0};
    foreach (periods[p]) begin
      set_hclk_period(periods[p]);
      cut_sweep(kind);
    end
    set_hclk_period(HCLK_PERIOD);
  endtask

  // Refused TABLE_WRITE cut by a compute reset, at both clock rates and at a
  // cclk period that does not divide the s_hclk period
  task automatic refused_writes_cut();
    real period;
    if (model.bank != 0) fail("stimulus: bank 1 active ahead of the refused writes");

    // CMD write ends at 0, crst_n falls at 5.24 ns and rises 5.4 ns later
    find_cut_phases();
    foreach (cut_phases[p]) begin
      logic [31:0] status;
      cut_trial(CUT_REFUSED, 27, cut_phases[p], 5.24, -1.0, status);
      note($sformatf("TABLE_WRITE of entry 27 refused, crst_n falling 5.24 ns after its CMD write at cclk phase %0.3f ns: STATUS %h",
                     cut_phases[p], status));
    end

    cut_sweeps(CUT_REFUSED);
    period = cclk_period;
    cycles(64);
    stop_cclk();
    start_cclk(0.909);
    cut_sweeps(CUT_REFUSED);
    cycles(64);
    stop_cclk();
    start_cclk(period);
  endtask

  // --------------------------------------------------------------------------
  // Fabric reset alone, in mid-traffic
  // --------------------------------------------------------------------------

  task automatic test_fabric_reset();
    logic [31:0] data;
    bit          resp;
    bring_up();
    reg_write(REG_IRQ_ENABLE, 32'h3);
    load_table(0, LOAD_MODERATE);
    load_table(1, LOAD_MODERATE);
    load_shadow(LOAD_SMALL);
    configure_lms(1, 1, 4, 10);
    new_track(6000);
    post_switch(1, 0, 0);
    cycles(50);
    push_sector(2500, DATA_RANDOM, 0, 0, 3, 40);
    wait_cmd();

    // an open SWITCH with new weights, after an odd number of commands
    load_shadow(LOAD_MODERATE);
    make_command_count_even();
    post_switch(1, 0, 0);
    hcycles(4);

    // reset while codes and LMS go on
    fabric_reset_begin();
    hcycles(2);
    own_transfer(0, REG_STATUS, 0, 3'd2, data, resp);
    hcycles(2);
    fabric_reset_end();
    reg_write(REG_CTRL, 32'h0000_3103);
    reg_check(REG_CTRL);
    check_fabric_registers();
    check_weight_registers();
    wait_ready();
    reg_check(REG_STATUS);
    push_sector(600, DATA_RANDOM, 0, 0, 3, 30);
    wait_words();

    // fabric reset across the start word of a SWITCH
    switch_across_fabric_reset(-1, 1);
    switch_across_fabric_reset(1, 1);
    switch_across_fabric_reset(2, 0);

    lost_publication_then_reset();

    // reset with the clock stopped, no command completing until it runs
    make_command_count_odd();
    stop_cclk();
    fabric_reset_begin();
    hcycles(3);
    fabric_reset_end();
    reg_check(REG_ID);
    fab_ready          = 0;
    ready_unsure_until = 0;
    for (int i = 0; i < 6; i++) begin
      hcycles(8);
      reg_check(REG_STATUS);
    end
    post_cmd(OP_TABLE_READ | (32'd77 << 8));
    reg_check(REG_STATUS);
    start_cclk(1.6 * cclk_period);
    ready_unsure_until = NEVER;
    wait_ready();
    table_check(0, 77, 2);
    table_check(0, $urandom_range(127), 1);
    post_cmd(OP_WEIGHT_READ | (32'd5 << 16));
    wait_cmd();
    reg_check(REG_CMD_RESULT);

    push_sector(600, DATA_RANDOM, 0, 0, 3, 30);
    wait_words();
    check_touched_entries();
    check_active_weights();

    // With a slow cclk the acknowledge of a command falls long after busy,
    // so each CMD write below lands while it is still high.
    cycles(64);
    stop_cclk();
    start_cclk(8.0 * HCLK_PERIOD);
    for (int i = 0; i < 6; i++) begin
      post_cmd(OP_WEIGHT_READ | (32'($urandom_range(4 * taps - 1)) << 16));
      wait_cmd();
      reg_check(REG_CMD_RESULT);
    end
    run_cmd(32'h0000_000F);
    run_cmd(OP_ATI_FLUSH);
    reg_check(REG_STATUS);
    final_checks();
  endtask

  // SWITCH with a commit to the given bank, and a fabric reset a quarter
  // cycle after the given edge of its start word. A reset after edge -1
  // must cancel both the bank change and the weight load, and one after
  // edge 1 or 2 must leave both applied. The total is closed first, because
  // a publication crossing at the reset would be lost.
  task automatic switch_across_fabric_reset(int after_edge, bit bank);
    int switch_before;
    int start_cycle;
    run_cmd(OP_ATI_FLUSH);
    settle_publications();
    load_shadow(LOAD_MODERATE);
    post_switch(1, 1, bank);
    cycles(50);
    hcycles(4);

    switch_before = model.switch_cycle;
    fabric_reset_in_start_word(400, after_edge, start_cycle);
    if (after_edge < 2 && model.switch_cycle != switch_before) begin
      fail($sformatf("stimulus: the switch applied before the fabric reset at edge %0d", after_edge));
    end
    if (after_edge >= 2 && model.switch_cycle == switch_before) begin
      fail($sformatf("stimulus: the switch did not apply before the fabric reset at edge %0d", after_edge));
    end
    hcycles(3);
    fabric_reset_end();
    wait_ready();
    reg_check(REG_STATUS);
    check_weight_registers();
    wait_words();
    if (after_edge >= 0 && model.switch_cycle != start_cycle) begin
      fail($sformatf("stimulus: the switch applied at cycle %0d, not at its start word in cycle %0d",
                     model.switch_cycle, start_cycle));
    end
    reg_check(REG_STATUS);
    check_active_weights();
  endtask

  // A publication is lost to the one before it, ati_lost is cleared, and
  // the fabric is reset while cclk is stopped. The old loss must not be
  // reported again once the clock runs.
  task automatic lost_publication_then_reset();
    logic [31:0] data;
    logic [31:0] count;
    logic [31:0] total;
    longint      first_total;
    real         period;
    realtime     restart;

    // second sector start three cycles after the first
    reg_write(REG_IRQ_ENABLE, 32'h2);
    push_sector(100, DATA_RANDOM, 0, 0);
    wait_words();
    settle_publications();
    publication_close_allowed      = 1;
    irq_unsure_until[IRQ_ATI_LOST] = NEVER;
    first_total = model.ati_total;
    push_word(1, 1, 4'($urandom), 0, 0);
    push_word(1, 0, 4'($urandom), 0, 0);
    push_word(1, 0, 4'($urandom), 0, 0);
    push_sector(20, DATA_RANDOM, 0, 0);
    wait_words();
    hcycles(40);
    publication_close_allowed = 0;
    reg_read(REG_ATI_COUNT, count);
    reg_read(REG_ATI_TOTAL, total);
    reg_read(REG_IRQ_STATUS, data);
    if (count[15:0] !== 16'(fab_ati_count - 1) || total !== first_total[31:0] || data[3:0] !== (fab_irq | 4'b0010)) begin
      fail($sformatf("sector starts three cycles apart: ATI_COUNT %0d ATI_TOTAL %0d IRQ_STATUS %b, expected %0d/%0d/%b",
                     count, total, data[3:0], fab_ati_count - 1, first_total, fab_irq | 4'b0010));
    end
    fab_ati_count--;
    fab_ati_total                  = first_total;
    fab_irq[IRQ_ATI_LOST]          = 1;
    irq_unsure_until[IRQ_ATI_LOST] = 0;
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_check(REG_IRQ_STATUS);

    // idle, clock stopped, fabric reset
    cycles(70);
    reg_check(REG_STATUS);
    period = cclk_period;
    stop_cclk();
    fabric_reset_begin();
    hcycles(3);
    fabric_reset_end();
    reg_check(REG_IRQ_STATUS);

    // clock back, nothing sent, then the interrupt enabled
    start_cclk(period);
    restart = $realtime;
    wait_ready();
    for (int i = 0; i < 8; i++) begin
      hcycles(40);
      reg_read(REG_IRQ_STATUS, data);
      if (data[IRQ_ATI_LOST] !== 1'b0) begin
        fail($sformatf("IRQ_STATUS %h %0.1f ns after cclk restarted: ati_lost set with no publication since the fabric reset",
                       data, $realtime - restart));
        break;
      end
    end
    reg_write(REG_IRQ_ENABLE, 32'h2);
    hcycles(100);
    reg_check(REG_IRQ_STATUS);
    reg_check(REG_ATI_COUNT);
    reg_check(REG_ATI_TOTAL);
    reg_check(REG_STATUS);
  endtask

  // --------------------------------------------------------------------------
  // Strap, address window, merge, sizes and unmapped offsets
  // --------------------------------------------------------------------------

  task automatic size_errors();
    logic [31:0] data;
    bit          resp;
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      own_transfer(1, REG_CTRL, $urandom, 3'(size), data, resp);
      if (resp !== 1'b1) fail($sformatf("write of size %0d answered OKAY", size));
      own_transfer(0, REG_ID, 0, 3'(size), data, resp);
      if (resp !== 1'b1) fail($sformatf("read of size %0d answered OKAY", size));
      own_transfer(1, REG_W1 + 4, $urandom, 3'(size), data, resp);
      if (resp !== 1'b1) fail($sformatf("weight write of size %0d answered OKAY", size));
      own_transfer(1, 'h040, $urandom, 3'(size), data, resp);
      if (resp !== 1'b1) fail($sformatf("unmapped write of size %0d answered OKAY", size));
    end
    reg_check(REG_CTRL);
    reg_check(REG_W1 + 4);
  endtask

  task automatic unmapped_offsets();
    int offsets [$];
    offsets = {'h030, 'h034, 'h0FC, 'h17C, 'h1FC, 'h27C, 'h2FC, 'h300, 'h7F0, 'h800, 'hFFC};
    offsets.push_back(REG_W1 + 4 * taps);
    offsets.push_back(REG_V2 + 4 * taps);
    foreach (offsets[i]) begin
      reg_write(offsets[i], $urandom);
      reg_check(offsets[i]);
    end
  endtask

  task automatic register_traffic(int count);
    int offsets [6];
    offsets = '{REG_CTRL, REG_OFFSET, REG_ATI_THRESHOLD, REG_CMD_DATA, REG_IRQ_ENABLE, REG_W2};
    for (int i = 0; i < count; i++) begin
      int offset;
      offset = offsets[$urandom_range(5)];
      if (offset == REG_W2) offset = REG_W1 + 128 * $urandom_range(3) + 4 * $urandom_range(taps - 1);
      if ($urandom_range(1)) reg_write(offset, $urandom);
      reg_check(offset);
    end
  endtask

  task automatic irq_merge();
    reg_write(REG_IRQ_ENABLE, 32'h8);
    compute_reset_begin(0);
    cycles(10);
    compute_reset_end();
    wait_ready();
    hcycles(20);
    reg_check(REG_IRQ_STATUS);
    reg_write(REG_IRQ_ENABLE, 32'h7);
    hcycles(20);
    reg_write(REG_IRQ_ENABLE, 32'hF);
    hcycles(20);
    reg_write(REG_IRQ_STATUS, 32'h7);
    hcycles(10);
    reg_check(REG_IRQ_STATUS);
    reg_write(REG_IRQ_STATUS, 32'h8);
    hcycles(20);
    reg_check(REG_IRQ_STATUS);
  endtask

  task automatic test_window();
    for (int strap = 0; strap < 2; strap++) begin
      id_strap        = strap[0];
      foreign_percent = 0;
      bring_up();
      note($sformatf("strap %0d", strap));
      foreign_percent = 60;
      check_fabric_registers();

      // The shadow weights are written once, before any read. The second
      // pass reads them back after both resets of its bring-up.
      if (strap == 0) load_distinct_shadow(0);
      else check_weight_registers();
      register_traffic(40);
      size_errors();
      unmapped_offsets();
      irq_merge();
      register_traffic(20);
      check_weight_registers();
      foreign_percent = 0;
    end
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Register map, commands and refusals
  // --------------------------------------------------------------------------

  task automatic back_to_back();
    int          offsets [5];
    logic [31:0] values [5];
    logic [31:0] value;
    logic [31:0] mask;
    offsets = '{REG_CTRL, REG_OFFSET, REG_ATI_THRESHOLD, REG_W1 + 8, REG_IRQ_ENABLE};
    transfers.delete();
    for (int i = 0; i < 5; i++) begin
      values[i] = $urandom;
      transfers.push_back(make_transfer(1, offsets[i], ~values[i], 3'd2));
      transfers.push_back(make_transfer(1, offsets[i], values[i], 3'd2));
      transfers.push_back(make_transfer(0, offsets[i], 0, 3'd2));
    end
    ahb_pipeline();
    for (int i = 0; i < 5; i++) begin
      if (transfers[3*i].resp !== 1'b0 || transfers[3*i+1].resp !== 1'b0 || transfers[3*i+2].resp !== 1'b0) begin
        fail($sformatf("back-to-back transfers to %s got an ERROR", register_name(offsets[i])));
      end
      apply_write(offsets[i], values[i]);
      expected_read(offsets[i], value, mask);
      if (((transfers[3*i+2].rdata ^ value) & mask) != 0) begin
        fail($sformatf("%s read right after two writes gives %h, expected %h", register_name(offsets[i]),
                       transfers[3*i+2].rdata, value));
      end
    end
  endtask

  task automatic busy_refusals();
    logic [31:0] status;
    post_switch(1, 0, 0);
    reg_write_expect(REG_CMD, OP_CONFIG, 1);
    reg_write_expect(REG_CMD_DATA, $urandom, 1);
    reg_write_expect(REG_CTRL, $urandom, 1);
    reg_write_expect(REG_OFFSET, $urandom, 1);
    reg_write_expect(REG_W1, $urandom, 1);
    reg_write_expect(REG_V2 + 4 * (taps - 1), $urandom, 1);
    reg_write(REG_ATI_THRESHOLD, $urandom | 32'h8000_0000);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_read(REG_STATUS, status);
    if (status[1:0] !== 2'b01) fail($sformatf("STATUS %h while a SWITCH waits, expected busy without error", status));
    check_fabric_registers();
    check_weight_registers();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    bring_up();

    // reset values
    reg_check(REG_ID);
    check_fabric_registers();
    unmapped_offsets();

    // read and write
    foreach (shadow_w1[t]) begin
      if (t >= taps) break;
      for (int group = 0; group < 4; group++) reg_write(REG_W1 + 128 * group + 4 * t, $urandom);
    end
    check_weight_registers();
    register_traffic(30);
    foreach (shadow_w1[t]) begin
      if (t >= taps) break;
      reg_write(REG_W1 + 4 * t, 32'h0000_0800);
      reg_write(REG_V2 + 4 * t, 32'hFFFF_F7FF);
    end
    check_weight_registers();
    load_distinct_shadow(0);
    check_weight_registers();
    reg_write(REG_ID, $urandom);
    reg_write(REG_CMD_RESULT, $urandom);
    reg_write(REG_STATUS, $urandom);
    reg_write(REG_ATI_TOTAL, $urandom);
    reg_write(REG_ATI_COUNT, $urandom);
    reg_check(REG_ID);
    check_fabric_registers();
    back_to_back();
    irq_merge();

    // unknown opcodes, then an accepted command clears the error
    run_cmd(32'hFFFF_FFF0);
    reg_check(REG_CMD);
    reg_check(REG_STATUS);
    run_cmd(32'h0000_0008 | ($urandom & 32'hFF80_0000));
    reg_check(REG_STATUS);
    reg_write(REG_CTRL, 0);
    run_cmd(OP_CONFIG | ($urandom & 32'hFF80_8080));
    reg_check(REG_CMD);
    reg_check(REG_STATUS);

    // table access, every copy of both banks
    for (int i = 0; i < 6; i++) begin
      int entry;
      entry = (i == 0) ? 0 : (i == 1) ? 127 : (i == 2) ? 5 : $urandom_range(127);
      for (int bank = 0; bank < 2; bank++) begin
        table_write(bank[0], entry, $urandom);
        for (int copy = 0; copy < 4; copy++) table_check(bank[0], entry, copy);
      end
    end

    // writes to the active bank are refused with LMS on
    configure_lms(1, 0, 2, 2);
    table_write(0, 5, $urandom);
    reg_check(REG_STATUS);
    table_check(0, 5, 3);
    table_write(1, 5, $urandom);
    reg_check(REG_STATUS);
    table_check(1, 5, 0);
    configure_lms(0, 0, 0, 0);
    table_write(0, 5, $urandom);
    table_check(0, 5, 1);

    // table writes in test mode reach no copy
    for (int bank = 0; bank < 2; bank++) begin
      test_mode = 1;
      table_write(bank[0], 127, $urandom);
      test_mode = 0;
      for (int copy = 0; copy < 4; copy++) table_check(bank[0], 127, copy);
    end
    load_table(0, LOAD_MODERATE);

    // busy refusals while a SWITCH waits for its sector
    new_track(1500);
    load_distinct_shadow(1);
    busy_refusals();
    cycles(50);
    push_sector(300, DATA_RANDOM, 0, 0);
    wait_cmd();
    wait_words();
    check_active_weights();

    // WEIGHT_READ of weights that LMS adapted
    configure_lms(0, 1, 0, 6);
    push_sector(300, DATA_RANDOM, 1, 0);
    wait_words();
    check_active_weights();
    reg_check(REG_STATUS);

    // a shadow weight write whose data phase a fabric reset cuts short
    begin
      logic [31:0] weight_before;
      logic [31:0] weight_after;
      reg_read(REG_W1, weight_before);
      @(negedge s_hclk);
      master_busy = 1;
      s_hsel = 1;
      s_haddr = {id_strap, 12'(REG_W1)};
      s_htrans = 2'b10;
      s_hwrite = 1;
      s_hsize = 3'd2;
      @(negedge s_hclk);
      s_htrans = 2'b00;
      s_hwdata = ~weight_before;
      #0.3;
      s_hresetn = 0;
      fabric_reset_values();
      @(negedge s_hclk);
      master_busy = 0;
      hcycles(2);
      fabric_reset_end();
      wait_ready();
      reg_read(REG_W1, weight_after);
      if (weight_after !== weight_before) begin
        fail($sformatf("W1[0] took a write cut short by a fabric reset: %h, expected %h", weight_after, weight_before));
      end
    end
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Requests that meet on one resource
  // --------------------------------------------------------------------------

  task automatic test_collide();
    logic [31:0] data;
    logic [31:0] count;
    logic [31:0] total;
    logic [31:0] irq;
    int          entry;
    int          written [$];
    longint      first_total;
    longint      second_total;
    bring_up();
    load_table(0, LOAD_MODERATE);
    load_shadow(LOAD_MODERATE);
    new_track(7000);
    post_switch(1, 0, 0);
    cycles(50);

    // TABLE_READ under a lookup in every lane and cycle
    push_sector(700, DATA_TOGGLE, 0, 0);
    cycles(60);
    wait_cmd();
    entry = $urandom_range(127);
    post_cmd(OP_TABLE_READ | (32'($urandom_range(3)) << 5) | (32'(entry) << 8));
    for (int poll = 0; poll < 2000; poll++) begin
      reg_read(REG_STATUS, data);
      if (data[0] !== 1'b1) break;
    end
    if (data[0] !== 1'b0) fail("TABLE_READ never completed");
    if (word_queue.size() > 20) fail($sformatf("TABLE_READ completed with %0d words of the burst to go", word_queue.size()));
    cmd_open = 0;
    complete_cmd();
    reg_check(REG_CMD_RESULT);
    wait_words();

    // TABLE_WRITE during LMS, served for the inactive bank only
    configure_lms(1, 0, 2, 8);
    push_sector(900, DATA_RANDOM, 1, 0);
    cycles(30);
    for (int i = 0; i < 3; i++) begin
      written.push_back($urandom_range(127));
      table_write(1, written[i], $urandom);
    end
    table_write(0, $urandom_range(127), $urandom);
    reg_check(REG_STATUS);
    wait_words();
    configure_lms(0, 0, 0, 0);
    check_touched_entries();
    foreach (written[i]) table_check(1, written[i], i % 4);

    // wr_sos publication and ATI_FLUSH together
    push_sector(300, DATA_RANDOM, 0, 0);
    wait_words();
    post_cmd(OP_ATI_FLUSH);
    push_sector(30, DATA_RANDOM, 1, 0);
    wait_cmd();
    wait_words();
    settle_publications();
    reg_check(REG_ATI_COUNT);
    reg_check(REG_ATI_TOTAL);
    reg_check(REG_IRQ_STATUS);

    // publication that finds the previous one crossing
    reg_write(REG_IRQ_ENABLE, 32'h2);
    push_sector(300, DATA_RANDOM, 0, 0);
    wait_words();
    publication_close_allowed = 1;
    first_total = model.ati_total;
    push_word(1, 1, 4'b1010, 0, 0);
    push_word(1, 0, 4'b0101, 0, 0);
    while (word_queue.size() > 0) cycles(1);
    cycles(12);
    post_cmd(OP_ATI_FLUSH);
    wait_cmd();
    irq_unsure_until[IRQ_ATI_LOST] = NEVER;
    second_total = fab_ati_total;
    hcycles(60);
    settle_publications();
    reg_read(REG_ATI_COUNT, count);
    reg_read(REG_ATI_TOTAL, total);
    reg_read(REG_IRQ_STATUS, irq);
    if (count[15:0] == 16'(fab_ati_count) && total == second_total[31:0] && !irq[IRQ_ATI_LOST]) begin
      note("flush after a sector start: both totals published");
    end else if (count[15:0] == 16'(fab_ati_count - 1) && total == first_total[31:0] && irq[IRQ_ATI_LOST]) begin
      note("flush after a sector start: second total lost, ati_lost set");
      fab_ati_count--;
      fab_ati_total        = first_total;
      fab_irq[IRQ_ATI_LOST] = 1;
    end else begin
      fail($sformatf("after a close flush: ATI_COUNT %0d ATI_TOTAL %0d IRQ_STATUS %b, expected %0d/%0d/no ati_lost or %0d/%0d/ati_lost",
                     count, total, irq[3:0], fab_ati_count, second_total, fab_ati_count - 1, first_total));
    end
    publication_close_allowed      = 0;
    irq_unsure_until[IRQ_ATI_LOST] = 0;
    clear_irq();

    // gaps and verify words among the writes
    push_sector(1500, DATA_RANDOM, 0, 0, 20, 20);
    push_sector(300, DATA_RANDOM, 0, 0, 50, 0);
    wait_words();
    run_cmd(OP_ATI_FLUSH);
    final_checks();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("period_ns=%f", cclk_period));
    void'($urandom(seed));
    sample_delay = 0.2 * cclk_period;
    hclk_phase   = 0.137 + 0.01 * $urandom_range(50);
    model        = new();

    cclk        = 0;
    s_hclk      = 0;
    crst_n      = 0;
    s_hresetn   = 0;
    id_strap    = 0;
    test_mode   = 0;
    scan_en     = 0;
    scan_in     = 0;
    wr_valid    = 0;
    wr_sos      = 0;
    wr_nrz      = 0;
    rb_valid    = 0;
    rb_err      = 0;
    ts_tvalid   = 0;
    ts_tdata    = 0;
    ts_tlast    = 0;
    ts_tdest    = 0;
    s_hsel      = 0;
    s_haddr     = 0;
    s_htrans    = 0;
    s_hwrite    = 0;
    s_hsize     = 0;
    s_hwdata    = 0;
    n_hrdata    = 0;
    n_hreadyout = 1;
    n_hresp     = 0;
    n_irq       = 0;

    fork
      drive_cclk();
      drive_hclk();
    join_none

    case (test_name)
      "workload":      test_workload();
      "verify_once":   test_verify_once();
      "lms":           test_lms();
      "ati":           test_ati();
      "abort":         test_abort();
      "stream":        test_stream();
      "saturate":      test_saturate();
      "compute_reset": test_compute_reset();
      "fabric_reset":  test_fabric_reset();
      "window":        test_window();
      "registers":     test_registers();
      "collide":       test_collide();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // watchdog
  initial begin
    #(400_000.0);
    fail("watchdog: run longer than 400 us of simulated time");
    finish_bench();
  end

endmodule
