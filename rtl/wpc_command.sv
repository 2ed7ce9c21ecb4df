// ============================================================================
// wpc_command.sv    Command crossing compute end and command execution
// ============================================================================

module wpc_command #(
  parameter int T = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hrst_level_n,

  // command crossing
  input  logic        cmd_req,
  output logic        cmd_ack,
  output logic        cmd_armed,
  input  logic        link_hold,
  // reserved bits of the held words are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cmd_word,
  input  logic [31:0] cmd_data,
  input  logic [15:0] ctrl_word,
  input  logic [13:0] offset_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] cmd_result,
  output logic        cmd_error,

  // configuration
  input  logic        bank_active,
  output logic        cfg_lms_en,
  output logic        cfg_lms_w_en,
  output logic [3:0]  cfg_mu,
  output logic [3:0]  cfg_mu_w,
  output logic        cfg_restart,

  // track start
  output logic        trk_start,
  output logic [5:0]  trk_offset1,
  output logic [5:0]  trk_offset2,
  output logic        trk_discard1,
  output logic        trk_discard2,

  // switch
  output logic        sw_pending,
  output logic        sw_commit,
  output logic        sw_bank_en,
  output logic        sw_bank,
  input  logic        sw_applied,

  // table write
  output logic        tw_req,
  output logic        tw_bank,
  output logic [6:0]  tw_entry,
  output logic [31:0] tw_data,
  input  logic        tw_done,

  // table read
  output logic        tr_req,
  output logic        tr_bank,
  output logic [1:0]  tr_copy,
  output logic [6:0]  tr_entry,
  input  logic        tr_done,
  input  logic [31:0] tr_data,

  // weight read
  output logic [6:0]  wrd_index,
  input  logic [11:0] wrd_value,

  // ATI
  output logic        ati_flush
);

  localparam logic [3:0] OP_CONFIG      = 4'd1;
  localparam logic [3:0] OP_TRACK_START = 4'd2;
  localparam logic [3:0] OP_SWITCH      = 4'd3;
  localparam logic [3:0] OP_TABLE_WRITE = 4'd4;
  localparam logic [3:0] OP_TABLE_READ  = 4'd5;
  localparam logic [3:0] OP_WEIGHT_READ = 4'd6;
  localparam logic [3:0] OP_ATI_FLUSH   = 4'd7;

  localparam logic [6:0] WEIGHTS = 7'(4 * T);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SWITCH_WAIT,
    WRITE_WAIT,
    READ_WAIT,
    WEIGHT_WAIT,
    ACK,
    DRAIN
  } state_t;

  // --------------------------------------------------------------------------
  // Request synchronizer and arming
  // --------------------------------------------------------------------------

  logic       req_sync;
  logic       link_rst_n;
  logic [1:0] settle;

  wpc_sync u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_req),
    .q     (req_sync)
  );

  // The fabric end holds link_hold high from its own reset, and from the
  // fall of crst_n, until it has seen cmd_armed low.
  logic hold_sync;

  wpc_sync u_sync_hold (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_hold),
    .q     (hold_sync)
  );

  assign link_rst_n = rst_n & hrst_level_n;

  // Arming waits four cycles after either reset so that the request and
  // the hold are seen through real synchronizer samples, not the reset value
  // of the second stage, and then until the fabric end has released the
  // hold, so that it has seen cmd_armed low whatever the clock ratio. A hold
  // raised while armed disarms, so a hold never waits on a stale arm.
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      settle    <= 2'd0;
      cmd_armed <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      if (hold_sync) begin
        cmd_armed <= 1'b0;
      end else if ((settle == 2'd3) & !req_sync) begin
        cmd_armed <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command capture
  // --------------------------------------------------------------------------

  state_t      state;
  logic        take;

  logic [3:0]  opcode;
  logic        field_bank;
  logic [1:0]  field_copy;
  logic [6:0]  field_entry;
  logic [6:0]  field_index;
  logic [31:0] data_q;
  logic [9:0]  ctrl_q;
  logic [11:0] offset_q;

  assign take = (state == IDLE) & cmd_armed & req_sync & !cmd_ack;

  // Fields are taken once under the synchronized request and held until the
  // next command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opcode      <= '0;
      field_bank  <= 1'b0;
      field_copy  <= '0;
      field_entry <= '0;
      field_index <= '0;
      ctrl_q      <= '0;
      offset_q    <= '0;
    end else if (take) begin
      opcode      <= cmd_word[3:0];
      field_bank  <= cmd_word[4];
      field_copy  <= cmd_word[6:5];
      field_entry <= cmd_word[14:8];
      field_index <= cmd_word[22:16];
      ctrl_q      <= {ctrl_word[15:8], ctrl_word[1:0]};
      offset_q    <= {offset_word[13:8], offset_word[5:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      data_q <= cmd_data;
    end
  end

  // --------------------------------------------------------------------------
  // Execution
  // --------------------------------------------------------------------------

  logic       cancel;
  logic       refuse_write;
  logic [1:0] wait_count;
  logic       sw_pending_q;

  // A fabric reset ends the command. Table accesses already handed to the
  // core are drained first, so that a late done pulse is never taken for the
  // next command.
  assign cancel       = !hrst_level_n | !req_sync;
  assign refuse_write = (field_bank == bank_active) & cfg_lms_en;

  // cmd_error, like cmd_result, is not cleared by the reset: both are read
  // only under cmd_ack and hold while the request is high, so the fabric end
  // never takes a value that a compute reset has changed.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      cmd_ack      <= 1'b0;
      cfg_lms_en   <= 1'b0;
      cfg_lms_w_en <= 1'b0;
      cfg_mu       <= '0;
      cfg_mu_w     <= '0;
      cfg_restart  <= 1'b0;
      trk_start    <= 1'b0;
      ati_flush    <= 1'b0;
      sw_pending_q <= 1'b0;
      tw_req       <= 1'b0;
      tr_req       <= 1'b0;
      wait_count   <= '0;
    end else begin
      cfg_restart <= 1'b0;
      trk_start   <= 1'b0;
      ati_flush   <= 1'b0;

      case (state)
        IDLE: begin
          if (take) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (cancel) begin
            state <= IDLE;
          end else begin
            case (opcode)
              OP_CONFIG: begin
                cfg_lms_en   <= ctrl_q[0];
                cfg_lms_w_en <= ctrl_q[1];
                cfg_mu       <= ctrl_q[5:2];
                cfg_mu_w     <= ctrl_q[9:6];
                cfg_restart  <= 1'b1;
                cmd_ack      <= 1'b1;
                cmd_error    <= 1'b0;
                state        <= ACK;
              end
              OP_TRACK_START: begin
                trk_start   <= 1'b1;
                cfg_restart <= 1'b1;
                cmd_ack     <= 1'b1;
                cmd_error   <= 1'b0;
                state       <= ACK;
              end
              OP_SWITCH: begin
                sw_pending_q <= 1'b1;
                state        <= SWITCH_WAIT;
              end
              OP_TABLE_WRITE: begin
                if (refuse_write) begin
                  cmd_ack   <= 1'b1;
                  cmd_error <= 1'b1;
                  state     <= ACK;
                end else begin
                  tw_req <= 1'b1;
                  state  <= WRITE_WAIT;
                end
              end
              OP_TABLE_READ: begin
                tr_req <= 1'b1;
                state  <= READ_WAIT;
              end
              OP_WEIGHT_READ: begin
                wait_count <= '0;
                state      <= WEIGHT_WAIT;
              end
              OP_ATI_FLUSH: begin
                ati_flush <= 1'b1;
                cmd_ack   <= 1'b1;
                cmd_error <= 1'b0;
                state     <= ACK;
              end
              default: begin
                cmd_ack   <= 1'b1;
                cmd_error <= 1'b1;
                state     <= ACK;
              end
            endcase
          end
        end

        SWITCH_WAIT: begin
          if (cancel) begin
            sw_pending_q <= 1'b0;
            state        <= IDLE;
          end else if (sw_applied) begin
            sw_pending_q <= 1'b0;
            cmd_ack      <= 1'b1;
            cmd_error    <= 1'b0;
            state        <= ACK;
          end
        end

        WRITE_WAIT: begin
          if (tw_done) begin
            tw_req <= 1'b0;
            if (cancel) begin
              state <= IDLE;
            end else begin
              cmd_ack   <= 1'b1;
              cmd_error <= 1'b0;
              state     <= ACK;
            end
          end else if (cancel) begin
            state <= DRAIN;
          end
        end

        READ_WAIT: begin
          if (tr_done) begin
            tr_req <= 1'b0;
            if (cancel) begin
              state <= IDLE;
            end else begin
              cmd_ack   <= 1'b1;
              cmd_error <= 1'b0;
              state     <= ACK;
            end
          end else if (cancel) begin
            state <= DRAIN;
          end
        end

        WEIGHT_WAIT: begin
          if (cancel) begin
            state <= IDLE;
          end else if (wait_count == 2'd2) begin
            cmd_ack   <= 1'b1;
            cmd_error <= 1'b0;
            state     <= ACK;
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end

        ACK: begin
          if (cancel) begin
            cmd_ack <= 1'b0;
            state   <= IDLE;
          end
        end

        DRAIN: begin
          if (tw_done | tr_done) begin
            tw_req <= 1'b0;
            tr_req <= 1'b0;
            state  <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // fabric reset
      if (!hrst_level_n) begin
        cmd_ack      <= 1'b0;
        sw_pending_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if ((state == READ_WAIT) & tr_done) begin
      cmd_result <= tr_data;
    end else if ((state == WEIGHT_WAIT) & (wait_count == 2'd2)) begin
      if (field_index < WEIGHTS) begin
        cmd_result <= {{20{wrd_value[11]}}, wrd_value};
      end else begin
        cmd_result <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Held fields toward the datapath
  // --------------------------------------------------------------------------

  // The pending switch is masked in the cycle after it applies, and while
  // the fabric reset level is low, which cancels it if that is before edge 2.
  assign sw_pending = sw_pending_q & hrst_level_n & !sw_applied;
  assign sw_commit  = field_index[0];
  assign sw_bank_en = field_index[1];
  assign sw_bank    = field_bank;

  assign trk_offset1  = offset_q[5:0];
  assign trk_offset2  = offset_q[11:6];
  assign trk_discard1 = field_index[0];
  assign trk_discard2 = field_index[1];

  assign tw_bank  = field_bank;
  assign tw_entry = field_entry;
  assign tw_data  = data_q;

  assign tr_bank  = field_bank;
  assign tr_copy  = field_copy;
  assign tr_entry = field_entry;

  assign wrd_index = field_index;

endmodule
