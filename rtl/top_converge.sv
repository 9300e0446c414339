// ------------------------------------------------------------------------------
// top_converge.sv        Pass sequencer, pixel tests and group freezing
// ------------------------------------------------------------------------------

module top_converge
  import tcal_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // pass commands from the decoder
  input  logic        pass_start,
  input  logic [7:0]  pass_group,
  input  logic        flash_start,
  input  logic        end_of_flash,

  // pass state
  output logic        in_idle,
  output logic        in_setup,
  output logic        in_load,
  output logic        in_count,
  output logic        in_process,
  output logic        in_writeback,
  output logic        writeback_next,
  output logic [7:0]  frozen,
  output logic [6:0]  pass_base,

  // registers
  input  logic [13:0] target,
  input  logic [13:0] thresh_c,
  input  logic [8:0]  thresh_w,
  input  logic [7:0]  iter_limit,
  input  logic [15:0] m0_min,
  input  logic [15:0] n_min,
  input  logic [2:0]  gain_shift,
  input  logic [6:0]  min_tested,
  input  logic [14:0] offset_init,
  input  logic [6:0]  last_pixel,

  // record words from the gather
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [2:0]  word_slice,
  input  logic [1:0]  word_index,
  input  logic        word_last,
  input  logic [31:0] word_data,

  // divider
  output logic        div_start,
  output logic [23:0] div_m0,
  output logic [27:0] div_m1,
  output logic [33:0] div_m2,
  input  logic        div_done,
  input  logic [13:0] div_centroid,
  input  logic [17:0] div_spread,

  // slice writes
  output logic        cfg_request,
  output logic [7:0]  cfg_slices,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_data,
  input  logic        cfg_grant,

  // write-back
  output logic        wb_start,
  input  logic        wb_done,

  // result records
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [3:0]  rec_type,
  output logic [2:0]  rec_slice,
  output logic [6:0]  rec_pixel,
  output logic [7:0]  rec_iteration,
  output logic        rec_m0_ok,
  output logic        rec_n_ok,
  output logic [13:0] rec_centroid,
  output logic [17:0] rec_spread,
  output logic [10:0] rec_worst,
  output logic        rec_passed,
  output logic [7:0]  rec_frozen,
  output logic [23:0] rec_marked,
  output logic [23:0] rec_outside,
  output logic [7:0]  rec_group
);

  // ----------------------------------------------------------------------------
  // Pass state
  // ----------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE      = 3'd0,
    SETUP     = 3'd1,
    LOAD      = 3'd2,
    COUNT     = 3'd3,
    PROCESS   = 3'd4,
    WRITEBACK = 3'd5
  } pass_state_t;

  typedef enum logic [3:0] {
    P_IDLE      = 4'd0,
    P_DIVIDE    = 4'd1,
    P_RESIDUAL  = 4'd2,
    P_TEST      = 4'd3,
    P_EMIT      = 4'd4,
    P_SUM       = 4'd5,
    P_DECIDE    = 4'd6,
    P_FREEZE    = 4'd7,
    P_NEXT      = 4'd8,
    P_END       = 4'd9,
    P_READY     = 4'd10,
    P_WRITEBACK = 4'd11,
    P_GROUPS    = 4'd12,
    P_PASS_DONE = 4'd13
  } proc_state_t;

  pass_state_t state;
  proc_state_t proc;

  logic [7:0]  group;
  logic [7:0]  iteration;
  logic [2:0]  setup_step;
  logic        setup_wait;
  logic [3:0]  acks;
  logic        setup_done;
  logic        ack_take;
  logic [3:0]  ack_code;
  logic        setup_grant;
  logic        ready_sent;
  logic        pass_done_sent;
  logic        to_writeback;

  logic        pass_begin;
  logic        flash_begin;
  logic        flash_end;

  assign in_idle    = state == IDLE;
  assign in_setup   = state == SETUP;
  assign in_load    = state == LOAD;
  assign in_count   = state == COUNT;
  assign in_process = state == PROCESS;

  assign in_writeback   = state == WRITEBACK;
  assign writeback_next = (in_writeback & !pass_done_sent) | to_writeback;

  assign pass_begin  = pass_start & in_idle;
  assign flash_begin = flash_start & in_load;
  assign flash_end   = end_of_flash & in_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      group     <= 8'h00;
      pass_base <= 7'h00;
      iteration <= 8'h00;
    end
    else begin
      case (state)
        IDLE:      if (pass_begin) begin
                     state     <= SETUP;
                     group     <= pass_group;
                     pass_base <= 7'(32'(pass_group) * PIXELS);
                     iteration <= 8'h00;
                   end
        SETUP:     if (setup_done)
                     state <= LOAD;
        LOAD:      if (flash_begin) begin
                     state     <= COUNT;
                     iteration <= (iteration == 8'hFF) ? iteration : iteration + 8'h01;
                   end
        COUNT:     if (flash_end)
                     state <= PROCESS;
        PROCESS:   if (ready_sent)
                     state <= LOAD;
                   else if (to_writeback)
                     state <= WRITEBACK;
        WRITEBACK: if (pass_done_sent)
                     state <= IDLE;
        default:   state <= IDLE;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Setup of the slices
  // ----------------------------------------------------------------------------

  // Beside FROZEN, PASS_BASE, CLEAR and INIT, setup also copies the four
  // forwarded registers, so a slice never runs on its own reset values.
  logic [11:0] setup_addr;
  logic [31:0] setup_data;
  logic        setup_request;

  always_comb begin
    setup_addr = CFG_FROZEN;
    setup_data = 32'h0;
    case (setup_step)
      3'd0: begin
        setup_addr = CFG_FROZEN;
        setup_data = 32'h0;
      end
      3'd1: begin
        setup_addr = CFG_PASS_BASE;
        setup_data = {25'h0, pass_base};
      end
      3'd2: begin
        setup_addr = CFG_M0_MIN;
        setup_data = {16'h0, m0_min};
      end
      3'd3: begin
        setup_addr = CFG_N_MIN;
        setup_data = {16'h0, n_min};
      end
      3'd4: begin
        setup_addr = CFG_GAIN_SHIFT;
        setup_data = {29'h0, gain_shift};
      end
      3'd5: begin
        setup_addr = CFG_LAST_PIXEL;
        setup_data = {25'h0, last_pixel};
      end
      3'd6: begin
        setup_addr = CFG_COMMAND;
        setup_data = {28'h0, CMD_CLEAR};
      end
      default: begin
        setup_addr = CFG_COMMAND;
        setup_data = {1'b0, offset_init, 12'h0, CMD_INIT};
      end
    endcase
  end

  assign setup_request = in_setup & !setup_wait;
  assign setup_grant   = setup_request & cfg_grant;
  assign ack_code      = (setup_step == 3'd6) ? CMD_CLEAR : CMD_INIT;
  assign setup_done    = ack_take & (acks == 4'd7) & (setup_step == 3'd7);

  always_ff @(posedge clk) begin
    if (rst | pass_begin) begin
      setup_step <= 3'd0;
      setup_wait <= 1'b0;
      acks       <= 4'd0;
    end
    else if (setup_grant) begin
      setup_wait <= setup_step[2] & setup_step[1];
      acks       <= 4'd0;
      if (!(setup_step[2] & setup_step[1]))
        setup_step <= setup_step + 3'd1;
    end
    else if (ack_take) begin
      if (acks == 4'd7) begin
        acks       <= 4'd0;
        setup_wait <= 1'b0;
        setup_step <= 3'd7;
      end
      else begin
        acks <= acks + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Record staging
  // ----------------------------------------------------------------------------

  // Words of the next record collect here while the divider works on the
  // current one. A last word stays here until it has been handled.
  logic        staged;
  logic        staged_last;
  logic [2:0]  staged_slice;
  logic [5:0]  staged_pixel;
  logic        staged_m0_ok;
  logic        staged_n_ok;
  logic [23:0] staged_m0;
  logic [27:0] staged_m1;
  logic [33:0] staged_m2;
  logic [10:0] staged_worst;
  logic        word_take;
  logic        staged_release;
  logic [5:0]  pixel_count [8];

  assign word_ready = !staged;
  assign word_take  = word_valid & !staged;

  always_ff @(posedge clk) begin
    if (rst)
      staged <= 1'b0;
    else if (word_take & word_last)
      staged <= in_setup | in_process;
    else if (word_take & (word_index == 2'd3))
      staged <= in_process & !frozen[word_slice];
    else if (staged_release)
      staged <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      staged_last <= word_last;
      if (word_last) begin
        staged_slice     <= word_slice;
        staged_m2[31:0]  <= word_data;
      end
      else begin
        case (word_index)
          2'd0: begin
            staged_m0_ok <= word_data[31];
            staged_n_ok  <= word_data[30];
            staged_m0    <= word_data[23:0];
          end
          2'd1: begin
            staged_m2[33:32] <= word_data[31:30];
            staged_m1        <= word_data[27:0];
          end
          2'd2: begin
            staged_m2[31:0] <= word_data;
          end
          default: begin
            staged_worst <= word_data[31:21];
            staged_slice <= word_slice;
            staged_pixel <= pixel_count[word_slice];
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flash_begin) begin
      for (int slice = 0; slice < SLICES; slice++)
        pixel_count[slice] <= 6'd0;
    end
    else if (word_take & !word_last & (word_index == 2'd3)) begin
      pixel_count[word_slice] <= pixel_count[word_slice] + 6'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Record processing
  // ----------------------------------------------------------------------------

  logic [2:0]  slice_now;
  logic [5:0]  pixel_now;
  logic        m0_ok_now;
  logic        n_ok_now;
  logic [10:0] worst_now;
  logic [14:0] residual;
  logic [14:0] residual_abs;
  logic [7:0]  rounded;
  logic [7:0]  delta;
  logic        passed;
  logic        move;
  logic        record_sent;
  logic        offset_sent;
  logic        emit_done;
  logic [2:0]  group_index;
  logic [3:0]  trailers;

  assign ack_take = (proc == P_IDLE) & staged & staged_last & in_setup & setup_wait
                  & (staged_m2[3:0] == ack_code);

  always_ff @(posedge clk) begin
    if (proc == P_IDLE && staged && !staged_last) begin
      slice_now <= staged_slice;
      pixel_now <= staged_pixel;
      m0_ok_now <= staged_m0_ok;
      n_ok_now  <= staged_n_ok;
      worst_now <= staged_worst;
    end
  end

  assign div_start = (proc == P_IDLE) & staged & !staged_last & staged_m0_ok;
  assign div_m0    = staged_m0;
  assign div_m1    = staged_m1;
  assign div_m2    = staged_m2;

  // Residual and offset change
  assign residual_abs = residual[14] ? -residual : residual;
  assign rounded      = {residual[14], residual[14:8]} + {7'h00, residual[7]};

  always_ff @(posedge clk) begin
    if (proc == P_RESIDUAL)
      residual <= m0_ok_now ? {1'b0, div_centroid} - {1'b0, target} : 15'h0;
  end

  always_ff @(posedge clk) begin
    if (proc == P_TEST) begin
      delta  <= rounded;
      passed <= m0_ok_now & (residual_abs <= {1'b0, thresh_c})
              & (!n_ok_now | (worst_now <= {2'b00, thresh_w}));
      move   <= m0_ok_now & (residual_abs > {1'b0, thresh_c}) & (rounded != 8'h00);
    end
  end

  assign emit_done = (record_sent | rec_ready) & (offset_sent | !move | cfg_grant);

  always_ff @(posedge clk) begin
    if (proc != P_EMIT) begin
      record_sent <= 1'b0;
      offset_sent <= 1'b0;
    end
    else begin
      if (rec_ready)
        record_sent <= 1'b1;
      if (cfg_grant)
        offset_sent <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Group results
  // ----------------------------------------------------------------------------

  logic [6:0]  tested [8];
  logic [7:0]  all_pass;
  logic [23:0] marked [8];
  logic [23:0] outside [8];
  logic [7:0]  iter_used [8];
  logic [24:0] marked_sum;
  logic [24:0] outside_sum;
  logic [6:0]  tested_min;
  logic        group_pass;
  logic        group_freeze;

  // The trailer's counts are added in one cycle and written in the next
  always_ff @(posedge clk) begin
    if (proc == P_SUM) begin
      marked_sum  <= {1'b0, marked[staged_slice]} + {1'b0, staged_m2[31:8]};
      outside_sum <= {1'b0, outside[staged_slice]} + {17'h0, staged_m2[7:0]};
    end
  end

  // Revision A freezes a group after one passing iteration
  assign tested_min   = (min_tested == 7'h00) ? 7'h01 : min_tested;
  assign group_pass   = !frozen[staged_slice] & (tested[staged_slice] >= tested_min)
                      & all_pass[staged_slice];
  assign group_freeze = group_pass;

  always_ff @(posedge clk) begin
    if (flash_begin) begin
      all_pass <= 8'hFF;
      for (int slice = 0; slice < SLICES; slice++)
        tested[slice] <= 7'h00;
    end
    else if (proc == P_EMIT && emit_done && m0_ok_now) begin
      tested[slice_now]   <= tested[slice_now] + 7'h01;
      all_pass[slice_now] <= all_pass[slice_now] & passed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_begin) begin
      frozen <= 8'h00;
    end
    else if (proc == P_DECIDE && group_freeze) begin
      frozen[staged_slice] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_begin) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        marked[slice]    <= 24'h0;
        outside[slice]   <= 24'h0;
        iter_used[slice] <= 8'h00;
      end
    end
    else if (proc == P_DECIDE) begin
      marked[staged_slice]  <= marked_sum[24] ? 24'hFFFFFF : marked_sum[23:0];
      outside[staged_slice] <= outside_sum[24] ? 24'hFFFFFF : outside_sum[23:0];
      if (group_freeze)
        iter_used[staged_slice] <= iteration;
    end
  end

  // ----------------------------------------------------------------------------
  // Processor sequence
  // ----------------------------------------------------------------------------

  assign to_writeback   = (proc == P_END) & ((&frozen) | (iteration >= iter_limit));
  assign ready_sent     = (proc == P_READY) & rec_ready;
  assign pass_done_sent = (proc == P_PASS_DONE) & rec_ready;
  assign wb_start       = to_writeback;

  always_comb begin
    staged_release = 1'b0;
    if (proc == P_IDLE && staged)
      staged_release = !staged_last | !in_process;
    if (proc == P_NEXT)
      staged_release = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      proc        <= P_IDLE;
      trailers    <= 4'd0;
      group_index <= 3'd0;
    end
    else begin
      case (proc)
        P_IDLE: begin
          if (flash_end)
            trailers <= 4'd0;
          if (staged && !staged_last)
            proc <= staged_m0_ok ? P_DIVIDE : P_RESIDUAL;
          else if (staged && in_process)
            proc <= P_SUM;
        end
        P_DIVIDE:    if (div_done)
                       proc <= P_RESIDUAL;
        P_RESIDUAL:  proc <= P_TEST;
        P_TEST:      proc <= P_EMIT;
        P_EMIT:      if (emit_done)
                       proc <= P_IDLE;
        P_SUM:       proc <= P_DECIDE;
        P_DECIDE:    proc <= group_freeze ? P_FREEZE : P_NEXT;
        P_FREEZE:    if (cfg_grant)
                       proc <= P_NEXT;
        P_NEXT: begin
          trailers <= trailers + 4'd1;
          proc     <= (trailers == 4'd7) ? P_END : P_IDLE;
        end
        P_END:       proc <= to_writeback ? P_WRITEBACK : P_READY;
        P_READY:     if (rec_ready)
                       proc <= P_IDLE;
        P_WRITEBACK: begin
          group_index <= 3'd0;
          if (wb_done)
            proc <= P_GROUPS;
        end
        P_GROUPS:    if (rec_ready) begin
                       group_index <= group_index + 3'd1;
                       if (group_index == 3'd7)
                         proc <= P_PASS_DONE;
                     end
        P_PASS_DONE: if (rec_ready)
                       proc <= P_IDLE;
        default:     proc <= P_IDLE;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Slice writes
  // ----------------------------------------------------------------------------

  logic [7:0] slice_now_select;
  logic [7:0] staged_select;

  always_comb begin
    slice_now_select                = 8'h00;
    slice_now_select[slice_now]     = 1'b1;
    staged_select                   = 8'h00;
    staged_select[staged_slice]     = 1'b1;
  end

  always_comb begin
    cfg_request = 1'b0;
    cfg_slices  = 8'hFF;
    cfg_addr    = setup_addr;
    cfg_data    = setup_data;
    if (setup_request) begin
      cfg_request = 1'b1;
    end
    else if (proc == P_EMIT) begin
      cfg_request = move & !offset_sent;
      cfg_slices  = slice_now_select;
      cfg_addr    = CFG_OFFSET_ADD | {6'h00, pixel_now};
      cfg_data    = {{24{delta[7]}}, delta};
    end
    else if (proc == P_FREEZE) begin
      cfg_request = 1'b1;
      cfg_slices  = staged_select;
      cfg_addr    = CFG_FROZEN;
      cfg_data    = 32'h1;
    end
  end

  // ----------------------------------------------------------------------------
  // Result records
  // ----------------------------------------------------------------------------

  always_comb begin
    rec_valid     = 1'b0;
    rec_type      = RES_PIXEL;
    rec_slice     = slice_now;
    rec_iteration = iteration;
    if (proc == P_EMIT) begin
      rec_valid = !record_sent;
    end
    else if (proc == P_READY) begin
      rec_valid = 1'b1;
      rec_type  = RES_READY;
    end
    else if (proc == P_GROUPS) begin
      rec_valid     = 1'b1;
      rec_type      = RES_GROUP;
      rec_slice     = group_index;
      rec_iteration = frozen[group_index] ? iter_used[group_index] : iteration;
    end
    else if (proc == P_PASS_DONE) begin
      rec_valid = 1'b1;
      rec_type  = RES_PASS_DONE;
    end
  end

  assign rec_pixel    = pass_base + {1'b0, pixel_now};
  assign rec_m0_ok    = m0_ok_now;
  assign rec_n_ok     = n_ok_now;
  assign rec_centroid = m0_ok_now ? div_centroid : 14'h0;
  assign rec_spread   = m0_ok_now ? div_spread : 18'h0;
  assign rec_worst    = worst_now;
  assign rec_passed   = passed;
  assign rec_frozen   = frozen;
  assign rec_marked   = marked[group_index];
  assign rec_outside  = outside[group_index];
  assign rec_group    = group;

endmodule
