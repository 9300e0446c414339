// ------------------------------------------------------------------------------
// top_model.svh          Reference model of the calibration for the top bench
// ------------------------------------------------------------------------------

  // ----------------------------------------------------------------------------
  // Types
  // ----------------------------------------------------------------------------

  typedef enum int {
    MODEL_IDLE,
    MODEL_LOAD,
    MODEL_COUNT,
    MODEL_PROCESS,
    MODEL_WRITEBACK
  } model_state_t;

  localparam int BINS  = 64;
  localparam int CODES = 32;

  // Records of one set may interleave between slices but keep their order
  // within a slice. PIXEL records of one flash share a set; every other
  // record is a set of its own.
  typedef struct {
    logic [63:0] word;
    int          set;
    int          slice;
  } res_entry_t;

  class top_model;

    // --------------------------------------------------------------------------
    // Model state
    // --------------------------------------------------------------------------

    model_state_t model_state;

    logic [13:0] reg_target;
    logic [13:0] reg_thresh_c;
    logic [8:0]  reg_thresh_w;
    logic [7:0]  reg_iter_limit;
    logic [15:0] reg_m0_min;
    logic [15:0] reg_n_min;
    logic [2:0]  reg_gain_shift;
    logic [6:0]  reg_min_tested;
    logic [14:0] reg_offset_init;
    logic [6:0]  reg_last_pixel;

    int unsigned fine_count [SLICES][PIXELS][BINS];
    int unsigned cd_count   [SLICES][PIXELS][CODES];
    logic [14:0] model_offset [SLICES][PIXELS];
    logic [7:0]  model_width  [SLICES][PIXELS][CODES];
    bit          model_frozen [SLICES];

    int unsigned flash_marked    [SLICES];
    int unsigned flash_outside   [SLICES];
    int unsigned pass_marked     [SLICES];
    int unsigned pass_outside    [SLICES];
    int unsigned used_iterations [SLICES];

    int unsigned model_iteration;
    logic [7:0]  model_group;
    logic [6:0]  model_base;
    int unsigned dropped_beats;
    int unsigned dropped_packets;

    // --------------------------------------------------------------------------
    // Figures of the last flash, kept for the tests' own scenario checks
    // --------------------------------------------------------------------------

    bit          last_m0_ok    [SLICES][PIXELS];
    bit          last_n_ok     [SLICES][PIXELS];
    bit          last_passed   [SLICES][PIXELS];
    int unsigned last_worst    [SLICES][PIXELS];
    int unsigned last_n        [SLICES][PIXELS];
    int unsigned last_tested   [SLICES];
    bit          last_was_live [SLICES];
    int unsigned passes_done;
    int unsigned flashes_done;
    int unsigned width_updates;
    int unsigned offset_moves;
    logic [7:0]  last_converged;

    // --------------------------------------------------------------------------
    // Expected output words
    // --------------------------------------------------------------------------

    logic [63:0] wb_expect [$];
    res_entry_t  res_expect [$];
    int          res_set;

    // --------------------------------------------------------------------------
    // Helpers
    // --------------------------------------------------------------------------

    function int unsigned saturate(longint unsigned value, int bits);
      longint unsigned limit;
      limit = (64'd1 << bits) - 1;
      if (value > limit)
        return int'(limit);
      return int'(value);
    endfunction

    function int abs_int(int value);
      return (value < 0) ? -value : value;
    endfunction

    // --------------------------------------------------------------------------
    // Reset and pass start
    // --------------------------------------------------------------------------

    function new();
      res_set        = 0;
      passes_done    = 0;
      flashes_done   = 0;
      width_updates  = 0;
      offset_moves   = 0;
      last_converged = '0;
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < PIXELS; p++) begin
          model_offset[s][p] = '0;
          for (int c = 0; c < CODES; c++) begin
            model_width[s][p][c] = '0;
            cd_count[s][p][c]    = 0;
          end
          for (int b = 0; b < BINS; b++)
            fine_count[s][p][b] = 0;
        end
      end
      model_reset();
    endfunction

    function void model_reset();
      model_state     = MODEL_IDLE;
      reg_target      = 14'h2000;
      reg_thresh_c    = 14'h00C0;
      reg_thresh_w    = 9'h008;
      reg_iter_limit  = 8'h10;
      reg_m0_min      = 16'h0040;
      reg_n_min       = 16'h0100;
      reg_gain_shift  = 3'd2;
      reg_min_tested  = 7'd8;
      reg_offset_init = 15'h0000;
      reg_last_pixel  = 7'h7F;
      model_iteration = 0;
      model_group     = 8'd0;
      model_base      = 7'd0;
      dropped_beats   = 0;
      dropped_packets = 0;
      wb_expect.delete();
      res_expect.delete();
      for (int s = 0; s < SLICES; s++) begin
        model_frozen[s]    = 1'b0;
        flash_marked[s]    = 0;
        flash_outside[s]   = 0;
        pass_marked[s]     = 0;
        pass_outside[s]    = 0;
        used_iterations[s] = 0;
      end
    endfunction

    function void model_pass_start(logic [7:0] group);
      model_group     = group;
      model_base      = 7'(group * PIXELS);
      model_iteration = 0;
      for (int s = 0; s < SLICES; s++) begin
        model_frozen[s]    = 1'b0;
        pass_marked[s]     = 0;
        pass_outside[s]    = 0;
        used_iterations[s] = 0;
        for (int p = 0; p < PIXELS; p++) begin
          model_offset[s][p] = reg_offset_init;
          for (int c = 0; c < CODES; c++) begin
            model_width[s][p][c] = 8'd128;
            cd_count[s][p][c]    = 0;
          end
          for (int b = 0; b < BINS; b++)
            fine_count[s][p][b] = 0;
        end
      end
      model_state = MODEL_LOAD;
    endfunction

    // --------------------------------------------------------------------------
    // Registers
    // --------------------------------------------------------------------------

    // A register keeps the low bits of the 16-bit data; the upper bits are
    // ignored (interface specification, section 3.4, column Bits).
    function void model_reg_write(logic [7:0] address, logic [15:0] data);
      case (address)
        REG_TARGET      : reg_target      = data[13:0];
        REG_THRESH_C    : reg_thresh_c    = data[13:0];
        REG_THRESH_W    : reg_thresh_w    = data[8:0];
        REG_ITER_LIMIT  : reg_iter_limit  = data[7:0];
        REG_M0_MIN      : reg_m0_min      = data[15:0];
        REG_N_MIN       : reg_n_min       = data[15:0];
        REG_GAIN_SHIFT  : reg_gain_shift  = data[2:0];
        REG_MIN_TESTED  : reg_min_tested  = data[6:0];
        REG_OFFSET_INIT : reg_offset_init = data[14:0];
        REG_LAST_PIXEL  : reg_last_pixel  = data[6:0];
        default         : ;
      endcase
    endfunction

    // --------------------------------------------------------------------------
    // Hits
    // --------------------------------------------------------------------------

    function void model_hit(int slice, logic [23:0] word);
      int          p;
      logic [15:0] distance;
      p = int'(word[21:15]) - int'(model_base);
      if (p < 0 || p >= PIXELS) begin
        flash_outside[slice]++;
        return;
      end
      distance = {1'b0, word[14:0] - model_offset[slice][p]};
      if (distance < 16'd64) begin
        if (fine_count[slice][p][distance[5:0]] < 65535)
          fine_count[slice][p][distance[5:0]]++;
      end
      else begin
        if (cd_count[slice][p][word[4:0]] < 65535)
          cd_count[slice][p][word[4:0]]++;
      end
      // Revision A counts a marked word once, and only once it reaches a bank.
      if (word[23])
        flash_marked[slice]++;
    endfunction

    // --------------------------------------------------------------------------
    // Output words
    // --------------------------------------------------------------------------

    function logic [63:0] offset_word(int slice, int p);
      logic [63:0] word;
      word        = '0;
      word[63:62] = WB_OFFSET;
      word[61:59] = 3'(slice);
      word[58:52] = 7'(int'(model_base) + p);
      word[51:48] = 4'd0;
      word[14:0]  = model_offset[slice][p];
      return word;
    endfunction

    function logic [63:0] width_word(int slice, int p, int w);
      logic [63:0] word;
      word        = '0;
      word[63:62] = WB_WIDTH;
      word[61:59] = 3'(slice);
      word[58:52] = 7'(int'(model_base) + p);
      word[51:48] = 4'(w);
      for (int j = 0; j < 4; j++)
        word[8*j +: 8] = model_width[slice][p][4*w + j];
      return word;
    endfunction

    function void push_res(logic [63:0] word, int set, int slice);
      res_entry_t entry;
      entry.word  = word;
      entry.set   = set;
      entry.slice = slice;
      res_expect.push_back(entry);
    endfunction

    // --------------------------------------------------------------------------
    // End of a flash: sweep in the slices, then the top's decisions
    // --------------------------------------------------------------------------

    function void model_flash_end();
      bit          newly_frozen [SLICES];
      bit          all_frozen;
      int          pixel_set;
      logic [63:0] word;

      model_iteration++;
      flashes_done++;
      res_set++;
      pixel_set = res_set;

      for (int s = 0; s < SLICES; s++) begin
        int unsigned tested;
        bit          all_passed;
        bit          live;

        live               = !model_frozen[s];
        last_was_live[s]   = live;
        newly_frozen[s]    = 1'b0;
        pass_marked[s]     = saturate(longint'(pass_marked[s]) + saturate(flash_marked[s], 24), 24);
        pass_outside[s]    = saturate(longint'(pass_outside[s]) + saturate(flash_outside[s], 8), 24);
        tested             = 0;
        all_passed         = 1'b1;
        if (live)
          used_iterations[s] = model_iteration;

        for (int p = 0; p < PIXELS; p++) begin
          longint unsigned m0;
          longint unsigned m1;
          longint unsigned m2;
          longint unsigned n;
          longint unsigned recip;
          bit              m0_ok;
          bit              n_ok;
          int              worst;
          int              residual_w [CODES];
          int              centroid;
          int              mean_square;
          int              spread;
          int              residual;
          int              delta;
          bit              passed;

          // Slice sweep
          m0 = 0;
          m1 = 0;
          m2 = 0;
          for (int b = 0; b < BINS; b++) begin
            m0 += fine_count[s][p][b];
            m1 += longint'(b) * fine_count[s][p][b];
            m2 += longint'(b * b) * fine_count[s][p][b];
            fine_count[s][p][b] = 0;
          end
          m0_ok = (m0 > 0) && (m0 >= reg_m0_min) && ((int'(model_base) + p) <= int'(reg_last_pixel));

          // Code density and width residuals
          n = 0;
          for (int c = 0; c < CODES; c++)
            n += cd_count[s][p][c];
          n_ok  = (n >= reg_n_min) && (n > 0);
          recip = (n > 0) ? ((64'd1 << 30) / n) : 0;
          worst = 0;
          for (int c = 0; c < CODES; c++) begin
            longint unsigned width;
            width = (longint'(cd_count[s][p][c]) * recip) >> 18;
            if (width > 511)
              width = 511;
            residual_w[c] = int'(width) - int'(model_width[s][p][c]);
            if (n_ok && abs_int(residual_w[c]) > worst)
              worst = abs_int(residual_w[c]);
            cd_count[s][p][c] = 0;
          end

          // Width table update
          if (m0_ok && n_ok && live) begin
            width_updates++;
            for (int c = 0; c < CODES; c++) begin
              int step;
              int value;
              step  = abs_int(residual_w[c]) >> reg_gain_shift;
              value = int'(model_width[s][p][c]) + ((residual_w[c] < 0) ? -step : step);
              if (value < 0)
                value = 0;
              if (value > 255)
                value = 255;
              model_width[s][p][c] = 8'(value);
            end
          end

          // Top: centroid, spread, residual and offset
          centroid = 0;
          spread   = 0;
          passed   = 1'b0;
          if (m0_ok) begin
            centroid    = int'((m1 * 256) / m0);
            mean_square = int'((m2 * 256) / m0);
            spread      = mean_square - int'((longint'(centroid) * centroid) / 256);
            if (spread < 0)
              spread = 0;
            if (spread > 262143)
              spread = 262143;
            residual = centroid - int'(reg_target);
            delta    = (residual + 128) >>> 8;
            passed   = (abs_int(residual) <= int'(reg_thresh_c)) &&
                       (!n_ok || worst <= int'(reg_thresh_w));
            if (live) begin
              tested++;
              if (!passed)
                all_passed = 1'b0;
              if (abs_int(residual) > int'(reg_thresh_c) && delta != 0) begin
                model_offset[s][p] = 15'(int'(model_offset[s][p]) + delta);
                offset_moves++;
              end
            end
          end

          last_m0_ok[s][p]  = m0_ok;
          last_n_ok[s][p]   = n_ok;
          last_passed[s][p] = passed;
          last_worst[s][p]  = worst;
          last_n[s][p]      = int'(n);

          if (live) begin
            word        = '0;
            word[63:60] = RES_PIXEL;
            word[59:57] = 3'(s);
            word[56:50] = 7'(int'(model_base) + p);
            word[49:44] = 6'(saturate(model_iteration, 6));
            word[43]    = m0_ok;
            word[42]    = n_ok;
            word[41:28] = 14'(centroid);
            word[27:10] = 18'(spread);
            word[9:1]   = 9'(saturate(worst, 9));
            word[0]     = passed;
            push_res(word, pixel_set, s);
          end
        end

        last_tested[s] = tested;
        flash_marked[s]  = 0;
        flash_outside[s] = 0;
        if (live && tested >= ((reg_min_tested == 0) ? 1 : int'(reg_min_tested)) && all_passed)
          newly_frozen[s] = 1'b1;
      end

      // Revision A freezes a group after one passing iteration.
      all_frozen = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        if (newly_frozen[s])
          model_frozen[s] = 1'b1;
        if (!model_frozen[s])
          all_frozen = 1'b0;
      end

      if (!all_frozen && model_iteration < ((reg_iter_limit == 0) ? 1 : int'(reg_iter_limit))) begin
        word         = '0;
        word[63:60]  = RES_READY;
        word[59:52]  = 8'(saturate(model_iteration, 8));
        for (int s = 0; s < SLICES; s++)
          word[s] = model_frozen[s];
        res_set++;
        push_res(word, res_set, -1);
        model_state = MODEL_PROCESS;
        return;
      end

      // Write-back, slice 0 first
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < PIXELS; p++) begin
          wb_expect.push_back(offset_word(s, p));
          for (int w = 0; w < 8; w++)
            wb_expect.push_back(width_word(s, p, w));
        end
      end

      // GROUP records in slice order, then PASS_DONE
      for (int s = 0; s < SLICES; s++) begin
        word        = '0;
        word[63:60] = RES_GROUP;
        word[59:57] = 3'(s);
        word[56]    = model_frozen[s];
        word[55:48] = 8'(saturate(used_iterations[s], 8));
        word[47:24] = 24'(pass_marked[s]);
        word[23:0]  = 24'(pass_outside[s]);
        res_set++;
        push_res(word, res_set, -1);
      end

      // The drop counts go in when the record is checked, because beats
      // taken in PROCESS after END_OF_FLASH still count in this pass.
      word        = '0;
      word[63:60] = RES_PASS_DONE;
      word[59:52] = model_group;
      for (int s = 0; s < SLICES; s++)
        word[40 + s] = model_frozen[s];
      res_set++;
      push_res(word, res_set, -1);
      for (int s = 0; s < SLICES; s++)
        last_converged[s] = model_frozen[s];
      model_state     = MODEL_WRITEBACK;
    endfunction

    // --------------------------------------------------------------------------
    // Packets and beats
    // --------------------------------------------------------------------------

    function void model_drop_packet();
      dropped_packets++;
    endfunction

    // Fills in the drop counts of a PASS_DONE record and starts them again.
    function logic [63:0] pass_done_counts(logic [63:0] word);
      word[39:24]     = 16'(saturate(dropped_beats, 16));
      word[23:8]      = 16'(saturate(dropped_packets, 16));
      dropped_beats   = 0;
      dropped_packets = 0;
      return word;
    endfunction

    function void model_packet(logic [383:0] beat);
      logic [23:0]  header;
      logic [7:0]   opcode;
      logic [7:0]   slice;
      logic [7:0]   argument;
      logic [263:0] row;
      header   = beat[24 +: 24];
      opcode   = header[23:16];
      slice    = header[15:8];
      argument = header[7:0];
      case (opcode)
        OP_REG_WRITE: begin
          for (int k = 2; k < 16; k++)
            model_reg_write(beat[24*k+16 +: 8], beat[24*k +: 16]);
        end
        OP_PASS_START: begin
          if (model_state == MODEL_IDLE && argument < 2)
            model_pass_start(argument);
          else
            model_drop_packet();
        end
        OP_OFFSET_LOAD: begin
          if (model_state != MODEL_LOAD || slice >= SLICES)
            model_drop_packet();
          else if (!model_frozen[slice]) begin
            for (int k = 2; k < 16; k++) begin
              logic [23:0] lane;
              lane = beat[24*k +: 24];
              if (lane[23] && lane[22:16] < PIXELS)
                model_offset[slice][lane[22:16]] = lane[14:0];
            end
          end
        end
        OP_WIDTH_LOAD: begin
          if (model_state != MODEL_LOAD || slice >= SLICES)
            model_drop_packet();
          else if (!model_frozen[slice] && beat[48 +: 7] < PIXELS) begin
            row = beat[72 +: 264];
            for (int c = 0; c < CODES; c++)
              model_width[slice][beat[48 +: 7]][c] = row[8*c +: 8];
          end
        end
        OP_FLASH_START: begin
          if (model_state == MODEL_LOAD) begin
            model_state = MODEL_COUNT;
            for (int s = 0; s < SLICES; s++) begin
              flash_marked[s]  = 0;
              flash_outside[s] = 0;
            end
          end
          else
            model_drop_packet();
        end
        OP_END_OF_FLASH: begin
          if (model_state == MODEL_COUNT)
            model_flash_end();
          else
            model_drop_packet();
        end
        default: model_drop_packet();
      endcase
    endfunction

    function void model_beat(logic [383:0] beat);
      if (beat[23:0] == LANE_PACKET) begin
        model_packet(beat);
        return;
      end
      if (model_state != MODEL_COUNT) begin
        dropped_beats++;
        return;
      end
      for (int k = 0; k < 16; k++) begin
        if (beat[24*k +: 24] != LANE_EMPTY)
          model_hit(k / 2, beat[24*k +: 24]);
      end
    endfunction

  endclass
