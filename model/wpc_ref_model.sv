// ============================================================================
// wpc_ref_model.sv    Bit-exact reference model of Pangani-WPC
// ============================================================================

`timescale 1ns/1ps

package wpc_ref_pkg;

  localparam int MAX_TAPS    = 20;
  localparam int IMAGE_WORDS = 4096;
  localparam int OUT_DEPTH   = 64;
  localparam int RING_WORDS  = 512;

  typedef struct {
    int cycle;
    bit bank;
    int entry;
    int value;
  } coef_update_t;

  typedef struct {
    int     cycle;
    longint total;
    bit     known;
  } publication_t;

  // ==========================================================================
  // Compute domain, one step per cclk cycle
  // ==========================================================================

  class wpc_ref_model;

    int taps;
    int latency;
    int cycle;

    // problems of the stimulus, not of the design
    int    stimulus_errors;
    string stimulus_text;

    // table, one copy stands for all four
    int           coef [2][128];
    int           atiw [2][128];
    bit           touched [2][128];
    coef_update_t pending [$];
    int           dropped_updates;
    int           coef_updates;
    int           weight_updates;

    // active weights
    int w1 [MAX_TAPS];
    int w2 [MAX_TAPS];
    int v1 [MAX_TAPS];
    int v2 [MAX_TAPS];

    // compute copy of CTRL
    bit lms_en;
    bit lms_w_en;
    int mu;
    int mu_w;
    int verify_count;
    int lane_pointer;

    // posted switch
    bit switch_pending;
    bit switch_commit;
    bit switch_bank_en;
    bit switch_bank;
    int switch_w1 [MAX_TAPS];
    int switch_w2 [MAX_TAPS];
    int switch_v1 [MAX_TAPS];
    int switch_v2 [MAX_TAPS];
    int switch_cycle;
    bit bank;

    // write bits
    bit last_bit2;
    bit last_bit3;
    int word_count;
    bit track_started;
    bit track_defined;
    int offset [2];

    // rings
    logic [63:0] image [2][IMAGE_WORDS];
    int          taken_cycle [2][IMAGE_WORDS];
    int          image_count [2];
    bit          dropping [2];
    bit          image_open [2];
    bit          image_ended [2];
    int          dropped_beats [2];
    bit          underrun [2];
    bit          underrun_maybe;

    // ATI
    longint       ati_total;
    bit           ati_open;
    bit           ati_known;
    publication_t publications [$];

    // word waiting for its lookahead
    bit          held_valid;
    bit          held_sos;
    bit          held_verify;
    logic [3:0]  held_nrz;
    logic [31:0] held_err;
    int          held_cycle;

    // expected outputs, by the cycle of the word
    logic [3:0]  out_valid [OUT_DEPTH];
    logic [23:0] out_code  [OUT_DEPTH];
    logic [3:0]  out_known [OUT_DEPTH];
    bit          out_write [OUT_DEPTH];

    function new();
      taps            = 16;
      latency         = 6;
      cycle           = 0;
      stimulus_errors = 0;
      dropped_updates = 0;
      coef_updates    = 0;
      weight_updates  = 0;
      switch_cycle    = -1;
      for (int b = 0; b < 2; b++) begin
        for (int e = 0; e < 128; e++) begin
          coef[b][e]    = 0;
          atiw[b][e]    = 0;
          touched[b][e] = 0;
        end
      end
      for (int i = 0; i < OUT_DEPTH; i++) begin
        out_valid[i] = '0;
        out_code[i]  = '0;
        out_known[i] = '0;
        out_write[i] = 0;
      end
      compute_reset(0);
    endfunction

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function void stimulus_error(string text);
      stimulus_errors++;
      stimulus_text = text;
    endfunction

    static function int sat18(int value);
      if (value > 131071) return 131071;
      if (value < -131072) return -131072;
      return value;
    endfunction

    static function int sat12(int value);
      if (value > 2047) return 2047;
      if (value < -2048) return -2048;
      return value;
    endfunction

    static function int sign_of(bit value);
      return value ? 1 : -1;
    endfunction

    static function int round_code(int shift);
      int code;
      code = (shift + 64) >>> 7;
      if (code > 31) code = 31;
      if (code < -32) code = -32;
      return code;
    endfunction

    function bit image_bit(int ring, int position);
      int word;
      word = position >> 6;
      if (word >= image_count[ring]) return 0;
      return image[ring][word][position & 63];
    endfunction

    function int latest_coef(bit b, int entry);
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].bank == b && pending[i].entry == entry) return pending[i].value;
      end
      return coef[b][entry];
    endfunction

    function void retire_updates(int limit);
      while (pending.size() > 0 && pending[0].cycle <= limit) begin
        coef[pending[0].bank][pending[0].entry] = pending[0].value;
        void'(pending.pop_front());
      end
    endfunction

    function int ring_fill(int ring);
      int freed;
      freed = (offset[ring] + 4 * word_count) >> 6;
      if (freed > image_count[ring]) freed = image_count[ring];
      return image_count[ring] - freed;
    endfunction

    // ------------------------------------------------------------------------
    // Commands and resets
    // ------------------------------------------------------------------------

    function void set_taps(int count);
      taps = count;
    endfunction

    // Codes of words whose output cycle is first_cleared or later are lost.
    function void compute_reset(int first_cleared);
      if (pending.size() > 0 && pending[pending.size() - 1].cycle > cycle - 4) begin
        stimulus_error("compute reset with an LMS update in flight");
      end
      retire_updates(cycle + 8);
      for (int t = 0; t < MAX_TAPS; t++) begin
        w1[t] = 0;
        w2[t] = 0;
        v1[t] = 0;
        v2[t] = 0;
      end
      bank           = 0;
      lms_en         = 0;
      lms_w_en       = 0;
      mu             = 0;
      mu_w           = 0;
      verify_count   = 0;
      lane_pointer   = 0;
      switch_pending = 0;
      last_bit2      = 0;
      last_bit3      = 0;
      word_count     = 0;
      track_started  = 0;
      track_defined  = 0;
      underrun_maybe = 0;
      for (int r = 0; r < 2; r++) begin
        offset[r]        = 0;
        image_count[r]   = 0;
        dropping[r]      = 0;
        image_open[r]    = 0;
        image_ended[r]   = 0;
        dropped_beats[r] = 0;
        underrun[r]      = 0;
      end
      ati_total  = 0;
      ati_open   = 0;
      ati_known  = 1;
      held_valid = 0;

      // codes still in the pipeline are cleared by the reset
      for (int w = first_cleared - latency; w < cycle; w++) begin
        if (w < 0) continue;
        out_valid[w % OUT_DEPTH] = '0;
        out_code[w % OUT_DEPTH]  = '0;
        out_known[w % OUT_DEPTH] = '0;
        out_write[w % OUT_DEPTH] = 0;
      end
    endfunction

    function void configure(bit coef_enable, bit weight_enable, int step, int weight_step);
      lms_en       = coef_enable;
      lms_w_en     = weight_enable;
      mu           = step;
      mu_w         = weight_step;
      verify_count = 0;
      lane_pointer = 0;
    endfunction

    function void track_start(int offset1, int offset2, bit discard1, bit discard2);
      bit discard [2];
      discard[0] = discard1;
      discard[1] = discard2;
      offset[0]  = offset1;
      offset[1]  = offset2;
      for (int r = 0; r < 2; r++) begin
        if (image_open[r] || discard[r]) dropping[r] = 1;
        image_count[r]   = 0;
        image_open[r]    = 0;
        image_ended[r]   = 0;
        dropped_beats[r] = 0;
        underrun[r]      = 0;
      end
      word_count     = 0;
      track_started  = 1;
      track_defined  = 1;
      underrun_maybe = 0;
      verify_count   = 0;
      lane_pointer   = 0;
    endfunction

    function void post_switch(bit commit, bit bank_enable, bit new_bank,
                              int shadow_w1 [MAX_TAPS], int shadow_w2 [MAX_TAPS],
                              int shadow_v1 [MAX_TAPS], int shadow_v2 [MAX_TAPS]);
      switch_pending = 1;
      switch_commit  = commit;
      switch_bank_en = bank_enable;
      switch_bank    = new_bank;
      switch_w1      = shadow_w1;
      switch_w2      = shadow_w2;
      switch_v1      = shadow_v1;
      switch_v2      = shadow_v2;
    endfunction

    function void cancel_switch();
      switch_pending = 0;
    endfunction

    function void table_write(bit b, int entry, logic [31:0] data);
      coef[b][entry] = int'($signed(data[31:14]));
      atiw[b][entry] = int'($signed(data[13:0]));
    endfunction

    function logic [31:0] table_read(bit b, int entry);
      int value;
      logic [17:0] coef_bits;
      logic [13:0] atiw_bits;
      retire_updates(cycle - 4);
      value     = latest_coef(b, entry);
      coef_bits = value[17:0];
      atiw_bits = atiw[b][entry][13:0];
      return {coef_bits, atiw_bits};
    endfunction

    function int weight_value(int index);
      if (index < taps) return w1[index];
      if (index < 2 * taps) return w2[index - taps];
      if (index < 3 * taps) return v1[index - 2 * taps];
      return v2[index - 3 * taps];
    endfunction

    function void flush();
      if (ati_open) publish();
    endfunction

    function void publish();
      publication_t item;
      item.cycle = cycle;
      item.total = ati_total;
      item.known = ati_known;
      publications.push_back(item);
      ati_total = 0;
      ati_open  = 0;
      ati_known = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Stream beats
    // ------------------------------------------------------------------------

    function void take_beat(bit ring, logic [63:0] data, bit last);
      if (!track_started) begin
        stimulus_error("beat taken before a track start");
        return;
      end
      if (dropping[ring]) begin
        dropped_beats[ring]++;
        if (last) dropping[ring] = 0;
        return;
      end
      if (image_ended[ring]) begin
        stimulus_error("beat after the end of an image");
        return;
      end
      if (image_count[ring] >= IMAGE_WORDS) begin
        stimulus_error("image longer than the model holds");
        return;
      end
      image[ring][image_count[ring]]       = data;
      taken_cycle[ring][image_count[ring]] = cycle;
      image_count[ring]++;
      image_open[ring]  = !last;
      image_ended[ring] = last;
    endfunction

    // ------------------------------------------------------------------------
    // One word, once its lookahead bit is known
    // ------------------------------------------------------------------------

    function void process_word(bit next_valid, bit next_bit0);
      bit          bits [7];
      bit          transition [4];
      int          index [4];
      int          slot;
      int          word;
      bit          defined;
      int          shift;
      int          term;
      longint      ati_sum;
      logic [3:0]  valid;
      logic [23:0] codes;
      logic [3:0]  known;

      word = held_cycle;
      slot = word % OUT_DEPTH;
      retire_updates(word - 4);

      // switch and publication at a sector start
      if (held_sos) begin
        if (switch_pending) begin
          if (switch_commit) begin
            w1 = switch_w1;
            w2 = switch_w2;
            v1 = switch_v1;
            v2 = switch_v2;
          end
          if (switch_bank_en) begin
            if (switch_bank != bank) begin
              dropped_updates += pending.size();
              pending.delete();
              bank = switch_bank;
            end else if (pending.size() > 0) begin
              stimulus_error("switch to the active bank with an LMS update in flight");
            end
          end
          switch_pending = 0;
          switch_cycle   = word;
        end
        if (ati_open) publish();
      end

      // image words needed by this word; each ring flags its own underrun
      defined = track_started && track_defined;
      if (!track_started) underrun_maybe = 1;
      if (track_started) begin
        for (int r = 0; r < 2; r++) begin
          int need;
          need = (offset[r] + 4 * word_count + taps + 2) >> 6;
          if (need >= image_count[r]) begin
            underrun[r] = 1;
            defined     = 0;
          end else if (defined && word - taken_cycle[r][need] < 9) begin
            stimulus_error($sformatf("ring %0d word %0d taken only %0d cycles ahead",
                                     r, need, word - taken_cycle[r][need]));
          end
        end
        if (!defined) track_defined = 0;
      end

      bits[0] = last_bit2;
      bits[1] = last_bit3;
      for (int i = 0; i < 4; i++) bits[i + 2] = held_nrz[i];
      bits[6] = next_valid ? next_bit0 : held_nrz[3];

      valid   = '0;
      codes   = '0;
      known   = '0;
      ati_sum = 0;
      for (int i = 0; i < 4; i++) begin
        int k;
        transition[i] = bits[i + 2] != bits[i + 1];
        index[i]      = 0;
        k             = 4 * word_count + i;
        if (defined) begin
          int base1;
          int base2;
          base1    = offset[0] + k;
          base2    = offset[1] + k;
          index[i] = (bits[i] << 6) | (bits[i + 1] << 5) | (bits[i + 2] << 4) | (bits[i + 3] << 3)
                   | (image_bit(0, base1 + taps / 2 - 1) << 2)
                   | (image_bit(0, base1 + taps / 2) << 1)
                   | image_bit(0, base1 + taps / 2 + 1);
          shift = coef[bank][index[i]];
          term  = atiw[bank][index[i]];
          for (int t = 0; t < taps; t++) begin
            shift += w1[t] * sign_of(image_bit(0, base1 + t)) + w2[t] * sign_of(image_bit(1, base2 + t));
            term  += v1[t] * sign_of(image_bit(0, base1 + t)) + v2[t] * sign_of(image_bit(1, base2 + t));
          end
          if (term < 0) term = 0;
          if (transition[i]) begin
            logic [5:0] code;
            code            = 6'(round_code(shift));
            codes[6*i +: 6] = code;
            known[i]        = 1;
            ati_sum += term;
          end
        end
        if (transition[i]) valid[i] = 1;
      end

      // write word: codes and ATI terms
      if (!held_verify) begin
        out_valid[slot] = valid;
        out_code[slot]  = codes;
        out_known[slot] = known | ~valid;
        out_write[slot] = 1;
        if (defined) begin
          ati_total += ati_sum;
          if (ati_total > 64'hFFFF_FFFF) ati_total = 64'hFFFF_FFFF;
        end else begin
          ati_known = 0;
        end
        ati_open = 1;
      end else begin
        out_valid[slot] = '0;
        out_code[slot]  = '0;
        out_known[slot] = '1;
        out_write[slot] = 0;
      end

      // LMS on verify words
      if (held_verify) begin
        if (verify_count % 2 == 0) begin
          int lane;
          lane = lane_pointer;
          if (transition[lane] && (lms_en || lms_w_en)) begin
            int error;
            int step;
            int weight_step;
            error       = int'($signed(held_err[8*lane +: 8]));
            step        = (error * 32) >>> mu;
            weight_step = (error * 32) >>> mu_w;
            if (!defined) stimulus_error("LMS update without a defined image");
            if (lms_en) begin
              coef_update_t update;
              update.cycle = word;
              update.bank  = bank;
              update.entry = index[lane];
              update.value = sat18(latest_coef(bank, index[lane]) - step);
              pending.push_back(update);
              touched[bank][index[lane]] = 1;
              coef_updates++;
            end
            if (lms_w_en) begin
              int base1;
              int base2;
              base1 = offset[0] + 4 * word_count + lane;
              base2 = offset[1] + 4 * word_count + lane;
              for (int t = 0; t < taps; t++) begin
                w1[t] = sat12(w1[t] - sign_of(image_bit(0, base1 + t)) * weight_step);
                w2[t] = sat12(w2[t] - sign_of(image_bit(1, base2 + t)) * weight_step);
              end
              weight_updates++;
            end
          end
          lane_pointer = (lane_pointer + 1) % 4;
        end
        verify_count++;
      end

      last_bit2 = held_nrz[2];
      last_bit3 = held_nrz[3];
      word_count++;
    endfunction

    // ------------------------------------------------------------------------
    // Cycle step
    // ------------------------------------------------------------------------

    // taken is low for a word that the compute domain does not take (reset).
    function void step(bit taken, bit wr_valid, bit wr_sos, logic [3:0] wr_nrz,
                       bit rb_valid, logic [31:0] rb_err,
                       bit beat_taken, logic [63:0] beat_data, bit beat_last, bit beat_dest);
      bit current;
      current = taken && wr_valid;

      if (held_valid) begin
        process_word(current, wr_nrz[0]);
      end else begin
        int slot;
        slot = (cycle - 1 + OUT_DEPTH) % OUT_DEPTH;
        out_valid[slot] = '0;
        out_code[slot]  = '0;
        out_known[slot] = '1;
        out_write[slot] = 0;
      end

      if (beat_taken) take_beat(beat_dest, beat_data, beat_last);

      held_valid  = current;
      held_sos    = wr_sos;
      held_verify = rb_valid;
      held_nrz    = wr_nrz;
      held_err    = rb_err;
      held_cycle  = cycle;
      cycle++;
    endfunction

  endclass

endpackage
