// ------------------------------------------------------------------------------
// top_link.svh           Clocks, link drivers, receivers and reset monitors
// ------------------------------------------------------------------------------

  // ----------------------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------------------

  int unsigned error_count;
  int unsigned max_errors;
  string       first_error;
  bit          finished;

  task automatic end_run();
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  function automatic void fail(string message);
    if (finished)
      return;
    if (error_count == 0)
      first_error = message;
    error_count++;
    $display("ERROR at %0t, clk_cal edge %0d, clk_rd edge %0d: %s", $time, cal_edge, rd_edge, message);
    if (error_count >= max_errors)
      stop_requested = 1'b1;
  endfunction

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  realtime cal_period;
  realtime rd_period;

  // Edge k falls at k half periods from the start, so the rounding of each
  // delay to the time precision does not pile up.
  initial begin : cal_clock
    real     period_ns;
    realtime half;
    longint  k;
    clk_cal   = 1'b0;
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    cal_period = period_ns * 1.0ns;
    half       = cal_period / 2.0;
    k          = 0;
    forever begin
      k++;
      /* verilator lint_off ZERODLY */
      #(half * k - $realtime);
      /* verilator lint_on ZERODLY */
      clk_cal = ~clk_cal;
    end
  end

  initial begin : rd_clock
    realtime half;
    realtime phase;
    longint  k;
    clk_rd    = 1'b0;
    rd_period = 1.0ns;
    half      = rd_period / 2.0;
    phase     = 0.137ns;
    k         = 0;
    forever begin
      /* verilator lint_off ZERODLY */
      #(phase + half * k - $realtime);
      /* verilator lint_on ZERODLY */
      clk_rd = ~clk_rd;
      k++;
    end
  end

  // ----------------------------------------------------------------------------
  // Receiver stall patterns
  // ----------------------------------------------------------------------------

  // Profile 0 is always ready, 1 mixes bursts of random and full stalls, 2
  // adds long stalls and ready toggling every cycle.
  int unsigned stall_profile;

  typedef struct {
    int unsigned mode;
    int unsigned left;
    bit          toggle;
  } stall_t;

  stall_t wb_stall;
  stall_t res_stall;

  function automatic bit stall_ready(int stream, ref stall_t stall);
    if (stall_profile == 0)
      return 1'b1;
    if (stall.left == 0) begin
      int unsigned pick;
      pick = rng.below(stream, 100);
      if (stall_profile == 1) begin
        stall.left = 64;
        stall.mode = (pick < 40) ? 0 : (pick < 70) ? 1 : (pick < 90) ? 2 : 3;
      end
      else begin
        stall.left = rng.between(stream, 1, 300);
        stall.mode = (pick < 25) ? 0 : (pick < 50) ? 1 : (pick < 75) ? 3 : 4;
      end
    end
    stall.left--;
    stall.toggle = !stall.toggle;
    case (stall.mode)
      0:       return 1'b1;
      1:       return rng.below(stream, 2) == 0;
      2:       return rng.below(stream, 10) == 0;
      3:       return 1'b0;
      default: return stall.toggle;
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // clk_cal domain: state of the monitor
  // ----------------------------------------------------------------------------

  longint      cal_edge;
  bit          cal_port_high;
  longint      cal_reset_a;
  longint      cal_reset_r;
  bit          cal_resetting;
  int unsigned cal_resets_done;
  bit          cal_checks_on;
  int unsigned cal_reset_left;
  int unsigned cal_reset_request;
  longint      cal_reset_drive_at;
  int unsigned cal_reset_drive_length;
  bit          stop_requested;

  // Reset triggers: 1 after a packet transfer, 2 after the Nth wb_ transfer,
  // 3 after the Nth res_ transfer; A falls trigger_delay edges later.
  int unsigned trigger_kind;
  int unsigned trigger_count;
  int unsigned trigger_delay;
  int unsigned trigger_length;
  bit          trigger_both;
  int unsigned rd_reset_request;

  logic [383:0] ev_queue [$];
  logic [383:0] ev_current;
  bit           ev_current_valid;
  bit           ev_probe_pending;
  int unsigned  ev_gap_pct;
  longint       ev_beats;
  longint       ev_hit_words;
  bit           ev_await_first;
  bit           ev_ready_slow_reported;

  // ev_ready after a packet in IDLE or LOAD, in PROCESS and in WRITEBACK
  bit           writeback_seen;
  longint       process_start;
  int unsigned  process_low_run;
  bit           expansion_watch;
  longint       expansion_start;
  int unsigned  expansion_longest;

  // SETUP clears banks of 256 words, one word a cycle, so the beat after a
  // PASS_START taken in IDLE comes 256 cycles later at the earliest.
  localparam longint SETUP_MIN_CYCLES = 256;
  bit           setup_watch;
  longint       setup_start;

  longint       measure_begin_beat;
  longint       measure_end_beat;
  longint       measure_begin_edge;
  longint       measure_end_edge;
  longint       measure_begin_hits;
  longint       measure_end_hits;

  bit           prev_wb_valid;
  bit           prev_wb_ready;
  logic [63:0]  prev_wb_data;
  bit           prev_res_valid;
  bit           prev_res_ready;
  logic [63:0]  prev_res_data;
  longint       wb_words;
  longint       res_words;
  int unsigned  readies_seen;
  logic [63:0]  last_ready_word;

  function automatic logic [383:0] probe_beat();
    logic [383:0] beat;
    beat             = {16{LANE_EMPTY}};
    beat[23:0]       = LANE_PACKET;
    beat[47:24]      = {OP_REG_WRITE, 8'd0, 8'd0};
    for (int k = 2; k < 16; k++)
      beat[24*k +: 24] = 24'h000000;
    return beat;
  endfunction

  function automatic int unsigned hit_words_of(logic [383:0] beat);
    int unsigned count;
    count = 0;
    if (beat[23:0] == LANE_PACKET)
      return 0;
    for (int k = 0; k < 16; k++)
      if (beat[24*k +: 24] != LANE_EMPTY)
        count++;
    return count;
  endfunction

  // ----------------------------------------------------------------------------
  // Checks of output words
  // ----------------------------------------------------------------------------

  function automatic void check_wb(logic [63:0] word);
    logic [63:0] expected;
    wb_words++;
    if (model.wb_expect.size() == 0) begin
      fail($sformatf("wb_ word %016h with none expected", word));
      return;
    end
    expected = model.wb_expect.pop_front();
    if (word !== expected)
      fail($sformatf("wb_ word %0d: expected %016h, seen %016h", wb_words, expected, word));
  endfunction

  function automatic void res_popped(logic [63:0] expected);
    if (expected[63:60] == RES_READY) begin
      readies_seen++;
      last_ready_word = expected;
      if (model.model_state == MODEL_PROCESS)
        model.model_state = MODEL_LOAD;
    end
    if (expected[63:60] == RES_PASS_DONE) begin
      model.passes_done++;
      if (model.model_state == MODEL_WRITEBACK)
        model.model_state = MODEL_IDLE;
    end
  endfunction

  function automatic void check_res(logic [63:0] word);
    res_entry_t front;
    int         index;
    res_words++;
    if (model.res_expect.size() == 0) begin
      fail($sformatf("res_ word %016h with none expected", word));
      return;
    end
    if (model.res_expect[0].word[63:60] == RES_PASS_DONE)
      model.res_expect[0].word = model.pass_done_counts(model.res_expect[0].word);
    front = model.res_expect[0];
    index = 0;
    // PIXEL records of one flash may interleave between slices.
    if (front.word[63:60] == RES_PIXEL) begin
      index = -1;
      for (int i = 0; i < model.res_expect.size() && model.res_expect[i].set == front.set; i++) begin
        if (model.res_expect[i].slice == int'(word[59:57])) begin
          index = i;
          break;
        end
      end
      if (index < 0 || word[63:60] !== RES_PIXEL)
        index = 0;
    end
    if (word !== model.res_expect[index].word)
      fail($sformatf("res_ word %0d: expected %016h, seen %016h%s", res_words,
                     model.res_expect[index].word, word, describe_res(model.res_expect[index].word, word)));
    front = model.res_expect[index];
    model.res_expect.delete(index);
    res_popped(front.word);
  endfunction

  function automatic string describe_res(logic [63:0] expected, logic [63:0] seen);
    if (expected[63:60] == RES_PIXEL && seen[63:60] == RES_PIXEL)
      return $sformatf(" (PIXEL slice %0d pixel %0d iter %0d: m0_ok %0d/%0d n_ok %0d/%0d centroid %0d/%0d spread %0d/%0d worst %0d/%0d passed %0d/%0d)",
                       expected[59:57], expected[56:50], expected[49:44],
                       expected[43], seen[43], expected[42], seen[42],
                       expected[41:28], seen[41:28], expected[27:10], seen[27:10],
                       expected[9:1], seen[9:1], expected[0], seen[0]);
    return "";
  endfunction

  // ----------------------------------------------------------------------------
  // clk_cal domain monitor and drivers
  // ----------------------------------------------------------------------------

  always @(posedge clk_cal) begin : cal_monitor
    bit      port_low;
    bit      closed;
    bit      ev_transfer;
    bit      wb_transfer;
    bit      res_transfer;
    bit      hold_exempt;

    cal_edge++;

    // Reset edges A and R as the design samples them
    port_low = (rst_cal_n !== 1'b1);
    if (port_low && cal_port_high) begin
      cal_reset_a   = cal_edge;
      cal_reset_r   = -1;
      cal_resetting = 1'b1;
      setup_watch   = 1'b0;
      ev_queue.delete();
    end
    if (!port_low && !cal_port_high)
      cal_reset_r = cal_edge;
    cal_port_high = !port_low;
    closed      = cal_resetting && cal_edge >= cal_reset_a + 3;
    hold_exempt = cal_resetting && cal_edge >= cal_reset_a + 3;

    // Ports closed from A + 3 to R + 2
    if (closed) begin
      if (ev_ready !== 1'b0)
        fail($sformatf("ev_ready is %b at edge A+%0d of a clk_cal reset", ev_ready, cal_edge - cal_reset_a));
      if (wb_valid !== 1'b0)
        fail($sformatf("wb_valid is %b at edge A+%0d of a clk_cal reset", wb_valid, cal_edge - cal_reset_a));
      if (res_valid !== 1'b0)
        fail($sformatf("res_valid is %b at edge A+%0d of a clk_cal reset", res_valid, cal_edge - cal_reset_a));
    end
    else if (cal_checks_on) begin
      if ($isunknown(ev_ready))
        fail("ev_ready unknown");
      if ($isunknown(wb_valid))
        fail("wb_valid unknown");
      if ($isunknown(res_valid))
        fail("res_valid unknown");
      if (wb_valid === 1'b1 && $isunknown(wb_data))
        fail("wb_data unknown while wb_valid");
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail("res_data unknown while res_valid");
    end

    // Event link: ev_ready stays high in PROCESS, bar a packet's expansion,
    // and low in WRITEBACK.
    if (cal_checks_on && !cal_resetting) begin
      if (writeback_seen && model.wb_expect.size() != 0 && ev_ready !== 1'b0)
        fail("ev_ready high while the tables go out on wb_");
      if (model.model_state == MODEL_PROCESS && cal_edge > process_start + 40) begin
        process_low_run = (ev_ready === 1'b1) ? 0 : process_low_run + 1;
        if (process_low_run == 18)
          fail("ev_ready low for more than 17 cycles in PROCESS");
      end
    end
    if (expansion_watch) begin
      if (ev_ready === 1'b1)
        expansion_watch = 1'b0;
      else if (cal_edge - expansion_start > longint'(expansion_longest))
        expansion_longest = int'(cal_edge - expansion_start);
    end
    ev_transfer = ev_valid && (ev_ready === 1'b1);
    if (ev_transfer) begin
      if (!cal_checks_on) begin
      end
      else if (cal_resetting && cal_edge > cal_reset_a) begin
        // Taken at A + 1 or A + 2 and dropped by the reset
      end
      else begin
        ev_beats++;
        ev_hit_words += hit_words_of(ev_data);
        if (ev_await_first) begin
          ev_await_first = 1'b0;
          $display("INFO first ev_ transfer after the clk_cal reset at edge R+%0d", cal_edge - cal_reset_r);
        end
        if (ev_beats == measure_begin_beat) begin
          measure_begin_edge = cal_edge;
          measure_begin_hits = ev_hit_words;
        end
        if (ev_beats == measure_end_beat) begin
          measure_end_edge = cal_edge;
          measure_end_hits = ev_hit_words;
        end
        if (ev_data[23:0] == LANE_PACKET) begin
          if ((model.model_state == MODEL_IDLE || model.model_state == MODEL_LOAD) &&
              ev_data[47:40] inside {OP_REG_WRITE, OP_OFFSET_LOAD, OP_WIDTH_LOAD}) begin
            expansion_watch = 1'b1;
            expansion_start = cal_edge;
          end
          if (trigger_kind == 1) begin
            cal_reset_drive_at     = cal_edge + trigger_delay - 1;
            cal_reset_drive_length = trigger_length;
            if (trigger_both)
              rd_reset_request = trigger_length;
            trigger_kind = 0;
          end
        end
        // ev_ready is low from PASS_START to the end of SETUP
        if (setup_watch && cal_edge - setup_start < SETUP_MIN_CYCLES)
          fail($sformatf("a beat was taken %0d cycles after PASS_START, before SETUP could clear the banks",
                         cal_edge - setup_start));
        setup_watch = 1'b0;
        if (ev_data[23:0] == LANE_PACKET && ev_data[47:40] == OP_PASS_START &&
            model.model_state == MODEL_IDLE && int'(ev_data[31:24]) * PIXELS < 128) begin
          setup_watch = 1'b1;
          setup_start = cal_edge;
        end
        model.model_beat(ev_data);
        if (model.model_state == MODEL_PROCESS && ev_data[23:0] == LANE_PACKET && ev_data[47:40] == OP_END_OF_FLASH) begin
          process_start   = cal_edge;
          process_low_run = 0;
        end
      end
      ev_current_valid = 1'b0;
    end
    if (ev_await_first && !cal_resetting && cal_checks_on &&
        cal_edge > cal_reset_r + 2 + 20 && !ev_ready_slow_reported) begin
      ev_ready_slow_reported = 1'b1;
      fail($sformatf("no ev_ transfer within 20 cycles of R+2 (R at edge %0d)", cal_reset_r));
    end

    // Correction words
    wb_transfer = (wb_valid === 1'b1) && wb_ready;
    if (cal_checks_on && !hold_exempt && prev_wb_valid && !prev_wb_ready &&
        !(cal_resetting && cal_edge > cal_reset_a + 2)) begin
      if (wb_valid !== 1'b1)
        fail("wb_valid withdrawn before its transfer");
      else if (wb_data !== prev_wb_data)
        fail($sformatf("wb_data changed before its transfer: %016h to %016h", prev_wb_data, wb_data));
    end
    if (wb_transfer && cal_checks_on) begin
      check_wb(wb_data);
      writeback_seen = (model.wb_expect.size() != 0);
      if (trigger_kind == 2)
        trigger_count--;
      if (trigger_kind == 2 && trigger_count == 0) begin
        cal_reset_drive_at     = cal_edge + trigger_delay - 1;
        cal_reset_drive_length = trigger_length;
        if (trigger_both)
          rd_reset_request = trigger_length;
        trigger_kind = 0;
      end
    end
    prev_wb_valid = (wb_valid === 1'b1);
    prev_wb_ready = wb_ready;
    prev_wb_data  = wb_data;

    // Result records
    res_transfer = (res_valid === 1'b1) && res_ready;
    if (cal_checks_on && !hold_exempt && prev_res_valid && !prev_res_ready &&
        !(cal_resetting && cal_edge > cal_reset_a + 2)) begin
      if (res_valid !== 1'b1)
        fail("res_valid withdrawn before its transfer");
      else if (res_data !== prev_res_data)
        fail($sformatf("res_data changed before its transfer: %016h to %016h", prev_res_data, res_data));
    end
    if (res_transfer && cal_checks_on) begin
      check_res(res_data);
      if (trigger_kind == 3)
        trigger_count--;
      if (trigger_kind == 3 && trigger_count == 0) begin
        cal_reset_drive_at     = cal_edge + trigger_delay - 1;
        cal_reset_drive_length = trigger_length;
        if (trigger_both)
          rd_reset_request = trigger_length;
        trigger_kind = 0;
      end
    end
    prev_res_valid = (res_valid === 1'b1);
    prev_res_ready = res_ready;
    prev_res_data  = res_data;

    // The reset has closed the ports: start the model again
    if (cal_resetting && cal_edge == cal_reset_a + 2) begin
      model.model_reset();
      writeback_seen   = 1'b0;
      ev_queue.delete();
      ev_current_valid = 1'b0;
      ev_probe_pending = 1'b1;
    end
    if (cal_resetting && cal_reset_r >= 0 && cal_edge == cal_reset_r + 2) begin
      cal_resetting          = 1'b0;
      cal_checks_on          = 1'b1;
      ev_await_first         = 1'b1;
      ev_ready_slow_reported = 1'b0;
      expansion_watch        = 1'b0;
      prev_wb_valid          = 1'b0;
      prev_res_valid         = 1'b0;
      cal_resets_done++;
    end

    // Next event beat: the probe first after a reset, then the queue
    if (!ev_current_valid) begin
      if (ev_probe_pending) begin
        ev_current       = probe_beat();
        ev_current_valid = 1'b1;
        ev_probe_pending = 1'b0;
      end
      else if (ev_queue.size() != 0 && !cal_resetting &&
               rng.below(STREAM_EV, 100) >= ev_gap_pct) begin
        ev_current       = ev_queue.pop_front();
        ev_current_valid = 1'b1;
      end
    end
    ev_valid <= ev_current_valid;
    ev_data  <= ev_current;

    // Receivers
    wb_ready  <= stall_ready(STREAM_WB, wb_stall);
    res_ready <= stall_ready(STREAM_RES, res_stall);

    // Reset port
    if (cal_reset_request != 0) begin
      rst_cal_n        <= 1'b0;
      cal_reset_left    = cal_reset_request;
      cal_reset_request = 0;
    end
    else if (cal_reset_drive_at >= 0 && cal_edge >= cal_reset_drive_at) begin
      rst_cal_n         <= 1'b0;
      cal_reset_left     = cal_reset_drive_length;
      cal_reset_drive_at = -1;
    end
    else if (cal_reset_left != 0) begin
      cal_reset_left--;
      if (cal_reset_left == 0)
        rst_cal_n <= 1'b1;
    end

    if (stop_requested)
      end_run();
  end

  // ----------------------------------------------------------------------------
  // clk_rd domain: through bus
  // ----------------------------------------------------------------------------

  typedef struct {
    logic [255:0] data;
    longint       sampled;
    bit           droppable;
  } rd_word_t;

  rd_word_t     rd_expect [$];
  longint       rd_edge;
  bit           rd_port_high;
  longint       rd_reset_a;
  longint       rd_reset_r;
  bit           rd_resetting;
  bit           rd_checks_on;
  int unsigned  rd_resets_done;
  int unsigned  rd_reset_left;
  int unsigned  rd_valid_pct;
  bit           rd_hold_known;
  logic [255:0] rd_last_carried;
  longint       rd_words_out;
  int unsigned  rd_latency_max;
  int unsigned  rd_latency_min;
  bit           rd_first_after_reset_pending;
  longint       rd_first_expected;

  always @(posedge clk_rd) begin : rd_monitor
    bit           port_low;
    bit           force_valid;
    logic [255:0] data;
    rd_word_t     word;

    rd_edge++;

    port_low = (rst_rd_n !== 1'b1);
    if (port_low && rd_port_high) begin
      rd_reset_a    = rd_edge;
      rd_reset_r    = -1;
      rd_resetting  = 1'b1;
      rd_hold_known = 1'b0;
      // Words still inside the bus at edge A may be dropped.
      foreach (rd_expect[i])
        if (rd_expect[i].sampled >= rd_edge - 2)
          rd_expect[i].droppable = 1'b1;
    end
    if (!port_low && !rd_port_high)
      rd_reset_r = rd_edge;
    rd_port_high = !port_low;

    // Output side
    if (rd_checks_on) begin
      if ($isunknown(rd_out_valid))
        fail("rd_out_valid unknown");
      else if (rd_resetting && rd_edge >= rd_reset_a + 5 && rd_out_valid !== 1'b0)
        fail($sformatf("rd_out_valid high at edge A+%0d of a clk_rd reset", rd_edge - rd_reset_a));
      else if (rd_out_valid === 1'b1) begin
        while (rd_expect.size() != 0 && rd_expect[0].droppable && rd_expect[0].sampled + 3 < rd_edge)
          void'(rd_expect.pop_front());
        if (rd_expect.size() == 0)
          fail($sformatf("rd_out_ word %h with none expected", rd_out_data[31:0]));
        else begin
          word = rd_expect.pop_front();
          if (rd_edge - word.sampled > rd_latency_max)
            rd_latency_max = int'(rd_edge - word.sampled);
          if (rd_edge - word.sampled < rd_latency_min)
            rd_latency_min = int'(rd_edge - word.sampled);
          if (rd_edge - word.sampled != 3)
            fail($sformatf("through bus: word sampled at edge %0d came out after %0d cycles",
                           word.sampled, rd_edge - word.sampled));
          else if (rd_out_data !== word.data)
            fail($sformatf("through bus: word sampled at edge %0d: expected %h..., seen %h...",
                           word.sampled, word.data[255:224], rd_out_data[255:224]));
          if (rd_first_after_reset_pending && word.sampled == rd_first_expected)
            rd_first_after_reset_pending = 1'b0;
          rd_words_out++;
          // The hold rule is taken to start again with the first word after
          // a reset, since the data flops may be cleared or loaded meanwhile.
          rd_last_carried = rd_out_data;
          rd_hold_known   = !rd_resetting;
        end
      end
      else begin
        while (rd_expect.size() != 0 && rd_expect[0].sampled + 3 <= rd_edge) begin
          word = rd_expect.pop_front();
          if (!word.droppable)
            fail($sformatf("through bus: word sampled at edge %0d missing", word.sampled));
        end
        if (rd_hold_known && rd_out_data !== rd_last_carried)
          fail("rd_out_data changed while rd_out_valid was low");
      end
    end

    // Input side: a word sampled at edge A + 2 up to R + 1 is dropped.
    if (rd_in_valid && rd_checks_on) begin
      word.data      = rd_in_data;
      word.sampled   = rd_edge;
      word.droppable = rd_resetting;
      if (!rd_resetting || rd_edge <= rd_reset_a + 1)
        rd_expect.push_back(word);
    end

    if (rd_resetting && rd_reset_r >= 0 && rd_edge == rd_reset_r + 1) begin
      rd_resetting                 = 1'b0;
      rd_checks_on                 = 1'b1;
      rd_first_after_reset_pending = 1'b1;
      rd_first_expected            = rd_edge + 1;
      rd_resets_done++;
    end
    if (rd_first_after_reset_pending && rd_edge > rd_first_expected + 3) begin
      rd_first_after_reset_pending = 1'b0;
      fail($sformatf("through bus: the word sampled at R+2 (edge %0d) did not come out", rd_first_expected));
    end

    // Next word: always valid around a reset, so edges R + 1 and R + 2 carry one.
    force_valid = rd_resetting || rd_reset_left != 0 || rd_first_after_reset_pending;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = 32'(rng.next(STREAM_RD));
    rd_in_valid <= force_valid || rng.below(STREAM_RD, 100) < rd_valid_pct;
    rd_in_data  <= data;

    if (rd_reset_request != 0) begin
      rst_rd_n        <= 1'b0;
      rd_reset_left    = rd_reset_request;
      rd_reset_request = 0;
    end
    else if (rd_reset_left != 0) begin
      rd_reset_left--;
      if (rd_reset_left == 0)
        rst_rd_n <= 1'b1;
    end
  end
