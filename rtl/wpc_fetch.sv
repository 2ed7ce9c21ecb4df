// ============================================================================
// wpc_fetch.sv    Track-image stream, rings and read scheduler
// ============================================================================

module wpc_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [63:0] ts_tdata,
  input  logic        ts_tvalid,
  input  logic        ts_tlast,
  input  logic        ts_tdest,
  output logic        ts_tready,

  input  logic        trk_start,
  input  logic        trk_discard1,
  input  logic        trk_discard2,

  input  logic        read_request1,
  input  logic        read_slot1,
  input  logic [8:0]  read_index1,
  output logic        read_grant1,
  output logic [63:0] read_data1,
  input  logic        advance1,
  input  logic        missing1,

  input  logic        read_request2,
  input  logic        read_slot2,
  input  logic [8:0]  read_index2,
  output logic        read_grant2,
  output logic [63:0] read_data2,
  input  logic        advance2,
  input  logic        missing2,

  output logic        underrun1,
  output logic        underrun2
);

  // ring fill at which the ready stops, leaving 4 words free
  localparam logic [10:0] FILL_LIMIT = 11'd508;

  // --------------------------------------------------------------------------
  // Ring interface arrays
  // --------------------------------------------------------------------------

  logic       read_request [2];
  logic       read_slot    [2];
  logic [8:0] read_index   [2];
  logic       advance      [2];
  logic       missing      [2];
  logic       discard_flag [2];
  logic       grant        [2];

  assign read_request[0] = read_request1;
  assign read_request[1] = read_request2;
  assign read_slot[0]    = read_slot1;
  assign read_slot[1]    = read_slot2;
  assign read_index[0]   = read_index1;
  assign read_index[1]   = read_index2;
  assign advance[0]      = advance1;
  assign advance[1]      = advance2;
  assign missing[0]      = missing1;
  assign missing[1]      = missing2;
  assign discard_flag[0] = trk_discard1;
  assign discard_flag[1] = trk_discard2;

  assign read_grant1 = grant[0];
  assign read_grant2 = grant[1];

  // --------------------------------------------------------------------------
  // Stream port registers
  // --------------------------------------------------------------------------

  logic        ready_q;
  logic        ready_seen;
  logic        stream_valid;
  logic        stream_last;
  logic        stream_dest;
  logic [63:0] stream_data;
  logic        take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      ready_seen   <= 1'b0;
    end else begin
      stream_valid <= ts_tvalid;
      ready_seen   <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    stream_last <= ts_tlast;
    stream_dest <= ts_tdest;
    stream_data <= ts_tdata;
  end

  assign take = stream_valid & ready_seen;

  // --------------------------------------------------------------------------
  // Image boundaries and discard
  // --------------------------------------------------------------------------

  // The beat in the port registers at the track start edge was taken before
  // the start. It counts towards the old image's open state and is dropped.
  logic open_image [2];
  logic discard    [2];
  logic open_now   [2];
  logic drop_ends  [2];
  logic store      [2];
  logic store_any;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      open_now[r]  = open_image[r];
      drop_ends[r] = 1'b0;
      if (take && stream_dest == 1'(r)) begin
        open_now[r]  = ~stream_last;
        drop_ends[r] = stream_last;
      end
      store[r] = take & (stream_dest == 1'(r)) & ~discard[r] & ~trk_start;
    end
  end

  assign store_any = store[0] | store[1];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (!rst_n) begin
        open_image[r] <= 1'b0;
        discard[r]    <= 1'b0;
      end else if (trk_start) begin
        // A drop already running goes on to its ts_tlast.
        open_image[r] <= 1'b0;
        discard[r]    <= discard_flag[r] | open_now[r] | (discard[r] & ~drop_ends[r]);
      end else begin
        open_image[r] <= open_now[r];
        if (drop_ends[r]) begin
          discard[r] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic [63:0] skid_data [2];
  logic        skid_dest [2];
  logic        head_from_skid;
  logic        head_valid;
  logic        head_dest;
  logic [63:0] head_data;
  logic [8:0]  head_address;
  logic        head_blocked;
  logic        write;
  logic        push;
  logic        pop;
  logic [8:0]  write_count [2];
  logic [9:0]  written_ahead [2];
  logic        slip [2];

  // pointer skip at an underrun
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      slip[r] = advance[r] & (written_ahead[r] == 10'd0);
    end
  end

  assign head_from_skid = skid_count != 2'd0;
  assign head_valid     = head_from_skid | store_any;
  assign head_dest      = head_from_skid ? skid_dest[0] : stream_dest;
  assign head_data      = head_from_skid ? skid_data[0] : stream_data;
  assign head_address   = write_count[head_dest];

  // ring reads and pointer skips go first
  assign head_blocked = (grant[head_dest] & (read_index[head_dest][8] == head_address[8]))
                      | slip[head_dest];

  assign write = head_valid & ~head_blocked;
  assign pop   = write & head_from_skid;
  assign push  = store_any & ~(write & ~head_from_skid);

  always_comb begin
    skid_count_next = skid_count + 2'(push) - 2'(pop);
    if (trk_start) begin
      skid_count_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_data[0] <= (skid_count == 2'd2) ? skid_data[1] : stream_data;
      skid_dest[0] <= (skid_count == 2'd2) ? skid_dest[1] : stream_dest;
    end else if (push && skid_count == 2'd0) begin
      skid_data[0] <= stream_data;
      skid_dest[0] <= stream_dest;
    end
    if (push && (skid_count - 2'(pop)) == 2'd1) begin
      skid_data[1] <= stream_data;
      skid_dest[1] <= stream_dest;
    end
  end

  // --------------------------------------------------------------------------
  // Ring pointers
  // --------------------------------------------------------------------------

  // Fill counts are kept against the aligner's current word. When the
  // aligner passes a word that was never written (an underrun), the write
  // pointer skips it to keep the counts from going negative. A write to the
  // ring waits for one cycle at a skip, which keeps the late write decision
  // out of the skip and every counted word written.
  logic       write_ring    [2];
  logic       release_word  [2];
  logic [9:0] taken_ahead   [2];
  logic [9:0] written_next  [2];
  logic [9:0] taken_next    [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      write_ring[r]   = write & (head_dest == 1'(r));
      release_word[r] = advance[r] & ~slip[r];
      written_next[r] = written_ahead[r] + 10'(write_ring[r]) - 10'(release_word[r]);
      taken_next[r]   = taken_ahead[r] + 10'(store[r]) - 10'(release_word[r]);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (!rst_n || trk_start) begin
        write_count[r]   <= 9'd0;
        written_ahead[r] <= 10'd0;
        taken_ahead[r]   <= 10'd0;
      end else begin
        if (write_ring[r] || slip[r]) begin
          write_count[r] <= write_count[r] + 9'd1;
        end
        written_ahead[r] <= written_next[r];
        taken_ahead[r]   <= taken_next[r];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read scheduler
  // --------------------------------------------------------------------------

  logic read_half [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (read_slot[r]) begin
        grant[r] = read_request[r] & (written_ahead[r] >= 10'd2);
      end else begin
        grant[r] = read_request[r] & (written_ahead[r] != 10'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (grant[r]) begin
        read_half[r] <= read_index[r][8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring memories
  // --------------------------------------------------------------------------

  // macro r*2+h holds words 256h to 256h+255 of ring r
  logic [63:0] ram_read_data [4];

  for (genvar m = 0; m < 4; m++) begin : g_ram
    localparam int RING = m / 2;
    localparam int HALF = m % 2;

    logic       read_here;
    logic       write_here;
    logic [7:0] address;

    assign read_here  = grant[RING] & (read_index[RING][8] == 1'(HALF));
    assign write_here = write_ring[RING] & (head_address[8] == 1'(HALF));
    assign address    = read_here ? read_index[RING][7:0] : head_address[7:0];

    wpc_ring_ram u_ram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (read_here | write_here),
      .write      (write_here),
      .address    (address),
      .write_data (head_data),
      .read_data  (ram_read_data[m])
    );
  end

  assign read_data1 = read_half[0] ? ram_read_data[1] : ram_read_data[0];
  assign read_data2 = read_half[1] ? ram_read_data[3] : ram_read_data[2];

  // --------------------------------------------------------------------------
  // Stream ready
  // --------------------------------------------------------------------------

  // The ready register cannot see a beat taken at the same edge and
  // assumes one whenever it was high. The skid rule keeps the buffer plus
  // the port register at two beats or less whenever a new beat may come.
  // The fill rule leaves out the word released at this edge, which only
  // delays the ready by one cycle.
  logic started;
  logic skid_ok;
  logic fill_ok [2];

  assign skid_ok = (3'(skid_count_next) + 3'(ready_q)) <= 3'd1;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      fill_ok[r] = (11'(taken_ahead[r]) + 11'(store[r]) + 11'(ready_q)) <= FILL_LIMIT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      started <= started | trk_start;
      ready_q <= (started | trk_start) & skid_ok & fill_ok[0] & fill_ok[1];
    end
  end

  // asynchronously asserted reset holds the ready low
  assign ts_tready = ready_q & rst_n;

  // --------------------------------------------------------------------------
  // Underrun flags
  // --------------------------------------------------------------------------

  // The reset clears the flags asynchronously, so that they are low from
  // the fall of crst_n even with cclk stopped, and the fabric end takes any
  // flag high after a compute reset as a new rise.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun1 <= 1'b0;
      underrun2 <= 1'b0;
    end else if (trk_start) begin
      underrun1 <= 1'b0;
      underrun2 <= 1'b0;
    end else begin
      underrun1 <= underrun1 | missing[0];
      underrun2 <= underrun2 | missing[1];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      skid_overflow : assert (!(push && !pop && skid_count == 2'd2));
    end
  end

endmodule
