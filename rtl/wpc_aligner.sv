// ============================================================================
// wpc_aligner.sv    Two-word buffer and window shifter for one ring
// ============================================================================

module wpc_aligner #(
  parameter int T = 20
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         trk_start,
  input  logic [5:0]   trk_offset,
  input  logic         s1_valid,

  output logic         read_request,
  output logic         read_slot,
  output logic [8:0]   read_index,
  input  logic         read_grant,
  input  logic [63:0]  read_data,

  output logic         advance,
  output logic         missing,
  output logic [T+2:0] win_s2
);

  // first bit position whose window reaches into the next word
  localparam logic [5:0] NEXT_NEEDED = 6'(62 - T);

  // --------------------------------------------------------------------------
  // Write position
  // --------------------------------------------------------------------------

  // The next word index has its own register to keep an incrementer out of
  // the ring address path.
  logic [5:0] bit_position;
  logic [8:0] word_index;
  logic [8:0] next_index;

  assign advance = s1_valid & (bit_position[5:2] == 4'hf);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_position <= 6'd0;
      word_index   <= 9'd0;
      next_index   <= 9'd1;
    end else if (trk_start) begin
      bit_position <= trk_offset;
      word_index   <= 9'd0;
      next_index   <= 9'd1;
    end else if (s1_valid) begin
      bit_position <= bit_position + 6'd4;
      if (advance) begin
        word_index <= next_index;
        next_index <= next_index + 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------

  // Word 0 holds the current ring word and word 1 the next. One read is in
  // flight at a time. An advance at the read or the capture edge moves its
  // slot down by one, and a read of the word just released is dropped.
  logic [63:0] word0;
  logic [63:0] word1;
  logic        valid0;
  logic        valid1;
  logic        pending;
  logic        pending_slot;
  logic        load0;
  logic        load1;

  assign read_request = ~pending & ~(valid0 & valid1);
  assign read_slot    = valid0;
  assign read_index   = valid0 ? next_index : word_index;

  assign load0 = pending & (advance ? pending_slot : ~pending_slot);
  assign load1 = pending & ~advance & pending_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || trk_start) begin
      pending      <= 1'b0;
      pending_slot <= 1'b0;
    end else begin
      pending      <= read_grant & ~(advance & ~read_slot);
      pending_slot <= read_slot & ~advance;
    end
  end

  // --------------------------------------------------------------------------
  // Word buffer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || trk_start) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else begin
      valid0 <= load0 | (advance ? valid1 : valid0);
      valid1 <= load1 | (~advance & valid1);
    end
  end

  always_ff @(posedge clk) begin
    if (load0) begin
      word0 <= read_data;
    end else if (advance) begin
      word0 <= word1;
    end
    if (load1) begin
      word1 <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Window (E2)
  // --------------------------------------------------------------------------

  // Missing words read as zeros to keep the window known during an underrun
  // and after a reset.
  logic [T+65:0] word_pair;

  assign word_pair = {word1[T+1:0] & {(T+2){valid1}}, word0 & {64{valid0}}};

  always_ff @(posedge clk) begin
    win_s2 <= word_pair[{1'b0, bit_position} +: T+3];
  end

  // underrun: a valid word finds a word of its window missing
  assign missing = s1_valid & (~valid0 | ((bit_position >= NEXT_NEEDED) & ~valid1));

endmodule
