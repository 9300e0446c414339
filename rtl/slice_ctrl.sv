// ------------------------------------------------------------------------------
// slice_ctrl.sv          Slice registers, states, records and read-back
// ------------------------------------------------------------------------------

module slice_ctrl
  import tcal_pkg::*;
(
  input  logic                  clk_cal,
  input  logic                  rst,
  input  logic                  test_enable,

  input  logic                  cfg_valid,
  input  logic [11:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  mom_valid,
  input  logic                  mom_ready,
  output logic [31:0]           mom_data,
  output logic                  mom_last,
  output logic                  tbl_valid,
  input  logic                  tbl_ready,
  output logic [31:0]           tbl_data,
  output logic                  tbl_last,

  output logic                  bank_clear,
  input  logic [5:0]            bank_clear_busy,
  input  logic [5:0]            bank_idle,
  input  logic [5:0]            bank_drained,
  output logic                  bank_release,
  output logic                  stats_clear,
  input  logic [5:0][15:0]      marked_count,

  output logic                  count_enable,
  output logic [6:0]            pass_base,
  output logic                  off_we,
  output logic                  off_add,
  output logic                  off_init,
  output logic [6:0]            off_addr,
  output logic [14:0]           off_wdata,
  output logic [6:0]            off_raddr,
  input  logic [14:0]           off_rdata,
  input  logic                  mark_out,
  input  logic [1:0]            outside_hits,

  output logic                  pix_start,
  output logic [6:0]            pix,
  input  logic                  sw_valid,
  input  logic [23:0]           sw_m0,
  input  logic [27:0]           sw_m1,
  input  logic [33:0]           sw_m2,
  input  logic [5:0]            sw_peak,
  input  logic                  cd_valid,
  input  logic [20:0]           cd_n,
  input  logic                  cd_n_ok,
  input  logic [10:0]           cd_worst,
  output logic                  cd_commit,
  output logic                  cd_write,
  input  logic                  cd_done,
  output logic [15:0]           n_min,
  output logic [2:0]            gain_shift,

  output logic                  row_valid,
  output logic                  row_write,
  output logic [5:0]            row_addr,
  output logic [255:0]          row_wdata,
  input  logic                  row_ready,
  input  logic                  row_rvalid,
  input  logic [255:0]          row_rdata
);

  localparam logic [5:0]  LAST_INDEX   = 6'(PIXELS - 1);
  localparam logic [31:0] WIDTH_UNITY  = 32'h8080_8080;
  localparam int          RECORD_DEPTH = 4;
  localparam int          TABLE_DEPTH  = 4;

  // ----------------------------------------------------------------------------
  // Configuration pins
  // ----------------------------------------------------------------------------

  logic        cfg_valid_pin;
  logic [11:0] cfg_addr_pin;
  logic [31:0] cfg_wdata_pin;

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      cfg_valid_pin <= 1'b0;
    end
    else begin
      cfg_valid_pin <= cfg_valid;
    end
  end

  always_ff @(posedge clk_cal) begin
    cfg_addr_pin  <= cfg_addr;
    cfg_wdata_pin <= cfg_wdata;
  end

  // ----------------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------------

  logic write_command;
  logic write_register;
  logic write_offset_set;
  logic write_offset_add;
  logic write_width;

  assign write_command    = cfg_valid_pin && cfg_addr_pin == CFG_COMMAND;
  assign write_register   = cfg_valid_pin && cfg_addr_pin[11:3] == 9'd0;
  assign write_offset_set = cfg_valid_pin && cfg_addr_pin[11:6] == CFG_OFFSET_SET[11:6];
  assign write_offset_add = cfg_valid_pin && cfg_addr_pin[11:6] == CFG_OFFSET_ADD[11:6];
  assign write_width      = cfg_valid_pin && cfg_addr_pin[11:9] == CFG_WIDTH_ROW[11:9];

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------

  // Reset values follow the top's defaults, so a slice is consistent with
  // the top before the first forwarded write.
  logic [15:0] m0_min;
  logic        frozen;
  logic [6:0]  last_pixel;

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      pass_base  <= 7'd0;
      m0_min     <= 16'h0040;
      n_min      <= 16'h0100;
      gain_shift <= 3'd2;
      frozen     <= 1'b0;
      last_pixel <= 7'h7F;
    end
    else if (write_register) begin
      case (cfg_addr_pin)
        CFG_PASS_BASE:  pass_base  <= cfg_wdata_pin[6:0];
        CFG_M0_MIN:     m0_min     <= cfg_wdata_pin[15:0];
        CFG_N_MIN:      n_min      <= cfg_wdata_pin[15:0];
        CFG_GAIN_SHIFT: gain_shift <= cfg_wdata_pin[2:0];
        CFG_FROZEN:     frozen     <= cfg_wdata_pin[0];
        CFG_LAST_PIXEL: last_pixel <= cfg_wdata_pin[6:0];
        default: begin
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // States
  // ----------------------------------------------------------------------------

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_INIT,
    STATE_COUNT,
    STATE_DRAIN,
    STATE_SWEEP,
    STATE_READBACK
  } slice_state_t;

  typedef enum logic [2:0] {
    SWEEP_START,
    SWEEP_SETTLE,
    SWEEP_WAIT,
    SWEEP_DECIDE,
    SWEEP_FINISH,
    SWEEP_RELEASE,
    SWEEP_TRAILER
  } sweep_step_t;

  slice_state_t state;
  sweep_step_t  sweep_step;

  logic        in_idle;
  logic        command_clear;
  logic        command_init;
  logic        command_arm;
  logic        command_readback;
  logic        width_taken;

  assign in_idle          = state == STATE_IDLE;
  assign command_clear    = in_idle && write_command && cfg_wdata_pin[3:0] == CMD_CLEAR;
  assign command_init     = in_idle && write_command && cfg_wdata_pin[3:0] == CMD_INIT;
  assign command_arm      = in_idle && write_command && cfg_wdata_pin[3:0] == CMD_ARM;
  assign command_readback = in_idle && write_command && cfg_wdata_pin[3:0] == CMD_READBACK;
  assign width_taken      = in_idle && write_width;

  // ----------------------------------------------------------------------------
  // Bank status
  // ----------------------------------------------------------------------------

  // The marked counts come from six banks spread over the slice, so they
  // are added in pairs first and the total is ready two edges later.
  logic        clear_busy_any;
  logic        drained_all;
  logic        idle_all;
  logic [16:0] marked_fine_low;
  logic [16:0] marked_fine_high;
  logic [16:0] marked_density;
  logic [18:0] marked_total;

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      clear_busy_any   <= 1'b0;
      drained_all      <= 1'b0;
      idle_all         <= 1'b0;
      marked_fine_low  <= 17'd0;
      marked_fine_high <= 17'd0;
      marked_density   <= 17'd0;
      marked_total     <= 19'd0;
    end
    else begin
      clear_busy_any   <= |bank_clear_busy;
      drained_all      <= &bank_drained;
      idle_all         <= &bank_idle;
      marked_fine_low  <= 17'(marked_count[0]) + 17'(marked_count[1]);
      marked_fine_high <= 17'(marked_count[2]) + 17'(marked_count[3]);
      marked_density   <= 17'(marked_count[4]) + 17'(marked_count[5]);
      marked_total     <= 19'(marked_fine_low) + 19'(marked_fine_high) + 19'(marked_density);
    end
  end

  // ----------------------------------------------------------------------------
  // Outside hits of the flash
  // ----------------------------------------------------------------------------

  logic [7:0] outside_total;
  logic [8:0] outside_sum;

  assign outside_sum = {1'b0, outside_total} + {7'd0, outside_hits};

  always_ff @(posedge clk_cal) begin
    if (rst || command_arm) begin
      outside_total <= 8'd0;
    end
    else if (state == STATE_COUNT || state == STATE_DRAIN) begin
      outside_total <= outside_sum[8] ? 8'hFF : outside_sum[7:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Output streams
  // ----------------------------------------------------------------------------

  logic                              record_push;
  logic [31:0]                       record_data;
  logic                              record_last;
  logic [$clog2(RECORD_DEPTH):0]     record_used;
  logic                              record_room;
  logic                              table_push;
  logic [31:0]                       table_data;
  logic                              table_push_last;
  logic [$clog2(TABLE_DEPTH):0]      table_used;

  assign record_room = record_used < ($clog2(RECORD_DEPTH) + 1)'(RECORD_DEPTH);

  slice_stream_out #(
    .DEPTH (RECORD_DEPTH)
  ) u_record_out (
    .clk_cal    (clk_cal),
    .rst        (rst),
    .push       (record_push),
    .push_data  (record_data),
    .push_last  (record_last),
    .used       (record_used),
    .link_valid (mom_valid),
    .link_data  (mom_data),
    .link_last  (mom_last),
    .link_ready (mom_ready)
  );

  slice_stream_out #(
    .DEPTH (TABLE_DEPTH)
  ) u_table_out (
    .clk_cal    (clk_cal),
    .rst        (rst),
    .push       (table_push),
    .push_data  (table_data),
    .push_last  (table_push_last),
    .used       (table_used),
    .link_valid (tbl_valid),
    .link_data  (tbl_data),
    .link_last  (tbl_last),
    .link_ready (tbl_ready)
  );

  // ----------------------------------------------------------------------------
  // Width row buffer
  // ----------------------------------------------------------------------------

  // Words 0 to 7 of a row load their own 32 flops behind a clock gate. INIT
  // fills every word with 128 per code at the edge that issues its first row
  // write, and the row port samples the buffer an edge later.
  logic [2:0] width_word;
  logic [5:0] width_row;

  assign width_word = cfg_addr_pin[2:0];
  assign width_row  = cfg_addr_pin[8:3];

  for (genvar word = 0; word < 8; word++) begin : g_row_word
    logic        word_clk;
    logic        word_load;
    logic [31:0] word_value;

    assign word_load = command_init || (width_taken && width_word == 3'(word));

    tcal_clock_gate u_word_gate (
      .clk         (clk_cal),
      .enable      (word_load | rst),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (command_init) begin
        word_value <= WIDTH_UNITY;
      end
      else if (word_load) begin
        word_value <= cfg_wdata_pin;
      end
    end

    assign row_wdata[32*word +: 32] = word_value;
  end

  // ----------------------------------------------------------------------------
  // Read-back sequencer
  // ----------------------------------------------------------------------------

  // Requests go out in order and each returns at a fixed distance: an offset
  // three edges after its address, a row word two edges after the row port
  // takes it. A new request waits while a row read is not yet taken, so the
  // returns keep the request order.
  logic [5:0]  readback_pixel;
  logic [3:0]  readback_word;
  logic        readback_issuing;
  logic        readback_issue;
  logic        readback_final;
  logic [3:0]  readback_in_flight;
  logic        row_taken;
  logic        offset_stage1;
  logic        offset_stage2;
  logic        offset_stage3;
  logic [14:0] offset_hold;
  logic [2:0]  request_word;
  logic        request_final;
  logic [2:0]  return_word1;
  logic [2:0]  return_word2;
  logic        return_final1;
  logic        return_final2;

  assign row_taken      = row_valid && row_ready;
  assign readback_final = readback_pixel == LAST_INDEX && readback_word == 4'd8;
  assign readback_issue = state == STATE_READBACK && readback_issuing
                          && !(row_valid && !row_ready)
                          && 4'(table_used) + readback_in_flight < 4'(TABLE_DEPTH);

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      offset_stage1 <= 1'b0;
      offset_stage2 <= 1'b0;
      offset_stage3 <= 1'b0;
      request_word  <= 3'd0;
      request_final <= 1'b0;
      return_word1  <= 3'd0;
      return_word2  <= 3'd0;
      return_final1 <= 1'b0;
      return_final2 <= 1'b0;
    end
    else begin
      offset_stage1 <= readback_issue && readback_word == 4'd0;
      offset_stage2 <= offset_stage1;
      offset_stage3 <= offset_stage2;

      if (readback_issue && readback_word != 4'd0) begin
        request_word  <= 3'(readback_word - 4'd1);
        request_final <= readback_final;
      end

      if (row_taken) begin
        return_word1  <= request_word;
        return_final1 <= request_final;
      end

      return_word2  <= return_word1;
      return_final2 <= return_final1;
    end
  end

  always_ff @(posedge clk_cal) begin
    if (offset_stage2) begin
      offset_hold <= off_rdata;
    end
  end

  always_comb begin
    table_push      = 1'b0;
    table_data      = 32'd0;
    table_push_last = 1'b0;

    if (offset_stage3) begin
      table_push = 1'b1;
      table_data = {17'd0, offset_hold};
    end
    else if (row_rvalid && state == STATE_READBACK) begin
      table_push      = 1'b1;
      table_data      = row_rdata[32*return_word2 +: 32];
      table_push_last = return_final2;
    end
  end

  // ----------------------------------------------------------------------------
  // Record words
  // ----------------------------------------------------------------------------

  logic       m0_ok;
  logic [2:0] record_word;
  logic       record_word_push;
  logic [3:0] ack_code;
  logic       ack_push;
  logic       trailer_push;

  always_comb begin
    record_push = 1'b0;
    record_data = 32'd0;
    record_last = 1'b0;

    if (ack_push) begin
      record_push = 1'b1;
      record_data = {28'd0, ack_code};
      record_last = 1'b1;
    end
    else if (trailer_push) begin
      record_push = 1'b1;
      record_data = {5'd0, marked_total, outside_total};
      record_last = 1'b1;
    end
    else if (record_word_push) begin
      record_push = 1'b1;
      case (record_word[1:0])
        2'd0:    record_data = {m0_ok, cd_n_ok, sw_peak, sw_m0};
        2'd1:    record_data = {sw_m2[33:32], 2'b00, sw_m1};
        2'd2:    record_data = sw_m2[31:0];
        default: record_data = {cd_worst, cd_n};
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------

  logic [1:0] clear_guard;
  logic       init_done;
  logic [5:0] sweep_pixel;
  logic       commit_done;
  logic [7:0] pixel_position;

  assign pixel_position   = {1'b0, pass_base} + {2'd0, sweep_pixel};
  assign ack_push         = record_room
                            && ((state == STATE_CLEAR && clear_guard == 2'd0 && !clear_busy_any)
                             || (state == STATE_INIT && init_done));
  assign ack_code         = state == STATE_CLEAR ? CMD_CLEAR : CMD_INIT;
  assign trailer_push     = record_room && state == STATE_SWEEP && sweep_step == SWEEP_TRAILER;
  assign record_word_push = record_room && state == STATE_SWEEP && sweep_step == SWEEP_FINISH
                            && !record_word[2];

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      state              <= STATE_IDLE;
      sweep_step         <= SWEEP_START;
      count_enable       <= 1'b0;
      stats_clear        <= 1'b0;
      bank_clear         <= 1'b0;
      bank_release       <= 1'b0;
      off_we             <= 1'b0;
      off_add            <= 1'b0;
      off_init           <= 1'b0;
      off_addr           <= 7'd0;
      off_wdata          <= 15'd0;
      off_raddr          <= 7'd0;
      pix_start          <= 1'b0;
      pix                <= 7'd0;
      cd_commit          <= 1'b0;
      cd_write           <= 1'b0;
      row_valid          <= 1'b0;
      row_write          <= 1'b0;
      row_addr           <= 6'd0;
      init_done          <= 1'b0;
      clear_guard        <= 2'd0;
      sweep_pixel        <= 6'd0;
      commit_done        <= 1'b0;
      m0_ok              <= 1'b0;
      record_word        <= 3'd0;
      readback_pixel     <= 6'd0;
      readback_word      <= 4'd0;
      readback_issuing   <= 1'b0;
      readback_in_flight <= 4'd0;
    end
    else begin
      stats_clear  <= 1'b0;
      bank_clear   <= 1'b0;
      bank_release <= 1'b0;
      off_init     <= 1'b0;
      pix_start    <= 1'b0;
      cd_commit    <= 1'b0;

      // Offset writes, taken in every state
      off_we  <= write_offset_set || write_offset_add;
      off_add <= write_offset_add;

      if (write_offset_set || write_offset_add) begin
        off_addr  <= {1'b0, cfg_addr_pin[5:0]};
        off_wdata <= cfg_wdata_pin[14:0];
      end

      // Row port handshake
      if (row_taken) begin
        row_valid <= 1'b0;
        row_write <= 1'b0;
      end

      // Read-back words in flight
      readback_in_flight <= readback_in_flight + 4'(readback_issue) - 4'(table_push);

      case (state)
        STATE_IDLE: begin
          if (command_clear) begin
            state       <= STATE_CLEAR;
            bank_clear  <= 1'b1;
            clear_guard <= 2'd3;
          end
          else if (command_init) begin
            state     <= STATE_INIT;
            off_init  <= 1'b1;
            off_wdata <= cfg_wdata_pin[30:16];
            init_done <= 1'b0;
            row_valid <= 1'b1;
            row_write <= 1'b1;
            row_addr  <= 6'd0;
          end
          else if (command_arm) begin
            state        <= STATE_COUNT;
            count_enable <= 1'b1;
            stats_clear  <= 1'b1;
          end
          else if (command_readback) begin
            state            <= STATE_READBACK;
            readback_pixel   <= 6'd0;
            readback_word    <= 4'd0;
            readback_issuing <= 1'b1;
          end
          else if (width_taken && width_word == 3'd7) begin
            row_valid <= 1'b1;
            row_write <= 1'b1;
            row_addr  <= width_row;
          end
        end

        // The banks raise their busy flags an edge after the pulse, and the
        // flags are seen through a register, so they are not read for the
        // first three cycles.
        STATE_CLEAR: begin
          if (clear_guard != 2'd0) begin
            clear_guard <= clear_guard - 2'd1;
          end

          if (ack_push) begin
            state <= STATE_IDLE;
          end
        end

        STATE_INIT: begin
          if (row_taken) begin
            if (row_addr == LAST_INDEX) begin
              init_done <= 1'b1;
            end
            else begin
              row_valid <= 1'b1;
              row_write <= 1'b1;
              row_addr  <= row_addr + 6'd1;
            end
          end

          if (ack_push) begin
            state     <= STATE_IDLE;
            init_done <= 1'b0;
          end
        end

        STATE_COUNT: begin
          if (mark_out) begin
            state        <= STATE_DRAIN;
            count_enable <= 1'b0;
          end
        end

        STATE_DRAIN: begin
          if (drained_all) begin
            state       <= STATE_SWEEP;
            sweep_step  <= SWEEP_START;
            sweep_pixel <= 6'd0;
          end
        end

        STATE_SWEEP: begin
          case (sweep_step)
            SWEEP_START: begin
              pix_start  <= 1'b1;
              pix        <= {1'b0, sweep_pixel};
              sweep_step <= SWEEP_SETTLE;
            end

            // The units drop their previous results at the pulse's edge
            SWEEP_SETTLE: begin
              sweep_step <= SWEEP_WAIT;
            end

            SWEEP_WAIT: begin
              if (sw_valid && cd_valid) begin
                m0_ok      <= sw_m0 != 24'd0 && sw_m0 >= 24'(m0_min)
                              && pixel_position <= {1'b0, last_pixel};
                sweep_step <= SWEEP_DECIDE;
              end
            end

            SWEEP_DECIDE: begin
              cd_commit   <= 1'b1;
              cd_write    <= m0_ok && cd_n_ok && !frozen;
              commit_done <= 1'b0;
              record_word <= 3'd0;
              sweep_step  <= SWEEP_FINISH;
            end

            SWEEP_FINISH: begin
              if (cd_done) begin
                commit_done <= 1'b1;
              end

              if (record_word_push) begin
                record_word <= record_word + 3'd1;
              end

              if (record_word[2] && commit_done) begin
                if (sweep_pixel == LAST_INDEX) begin
                  sweep_step   <= SWEEP_RELEASE;
                  bank_release <= 1'b1;
                end
                else begin
                  sweep_pixel <= sweep_pixel + 6'd1;
                  pix_start   <= 1'b1;
                  pix         <= {1'b0, sweep_pixel + 6'd1};
                  sweep_step  <= SWEEP_SETTLE;
                end
              end
            end

            // Every bank holds its barrier until the release, so no idle
            // flag is high before the release has taken effect.
            SWEEP_RELEASE: begin
              if (idle_all) begin
                sweep_step <= SWEEP_TRAILER;
              end
            end

            SWEEP_TRAILER: begin
              if (trailer_push) begin
                state      <= STATE_IDLE;
                sweep_step <= SWEEP_START;
              end
            end

            default: begin
              sweep_step <= SWEEP_START;
            end
          endcase
        end

        STATE_READBACK: begin
          if (readback_issue) begin
            if (readback_word == 4'd0) begin
              off_raddr <= {1'b0, readback_pixel};
            end
            else begin
              row_valid <= 1'b1;
              row_write <= 1'b0;
              row_addr  <= readback_pixel;
            end

            if (readback_final) begin
              readback_issuing <= 1'b0;
            end
            else if (readback_word == 4'd8) begin
              readback_word  <= 4'd0;
              readback_pixel <= readback_pixel + 6'd1;
            end
            else begin
              readback_word <= readback_word + 4'd1;
            end
          end

          if (table_push && table_push_last) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
