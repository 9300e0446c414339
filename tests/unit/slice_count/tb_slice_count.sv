// ------------------------------------------------------------------------------
// tb_slice_count.sv      Unit testbench of the slice counting path
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_slice_count #(
  parameter int PIXELS = 64
);

  localparam int BANKS    = 6;
  localparam int WORDS    = 256;
  localparam int LANES    = 4;
  localparam int LATENCY  = 16;
  localparam int WATCHDOG = 400000;

  // ----------------------------------------------------------------------------
  // Clock and devices
  // ----------------------------------------------------------------------------

  logic clk_cal = 1'b0;
  logic rst     = 1'b1;

  always #0.5 clk_cal = ~clk_cal;

  logic [1:0]  hit_valid;
  logic [47:0] hit_word;
  logic        hit_mark;
  logic        hit_ready;

  logic        count_enable;
  logic [6:0]  pass_base;
  logic        off_we;
  logic        off_add;
  logic        off_init;
  logic [6:0]  off_addr;
  logic [14:0] off_wdata;
  logic [6:0]  off_raddr;
  logic [14:0] off_rdata;
  logic        mark_out;
  logic [1:0]  outside_hits;

  logic              bank_clear;
  logic              bank_release;
  logic              stats_clear;
  logic [5:0]        bank_clear_busy;
  logic [5:0]        bank_idle;
  logic [5:0]        bank_drained;
  logic [5:0][15:0]  marked_count;
  logic [5:0]        mnt_valid;
  logic [5:0][7:0]   mnt_addr;
  logic [5:0]        mnt_ready;
  logic [5:0]        mnt_rvalid;
  logic [5:0][63:0]  mnt_rdata;

  logic        beat_valid;
  logic [1:0]  beat_hit;
  logic [45:0] beat_lanes;
  logic        beat_mark;
  logic        beat_take;

  logic            advance;
  logic [1:0]      window_valid;
  logic [1:0]      window_return;
  logic [1:0][5:0] window_pixel;
  logic [1:0][5:0] window_bin;
  logic [1:0][4:0] window_fine;
  logic [1:0]      window_marked;
  logic            window_mark;

  logic [5:0]        push_first;
  logic              push_first_barrier;
  logic [5:0][7:0]   push_first_address;
  logic [5:0][11:0]  push_first_hits;
  logic [5:0][11:0]  push_first_marks;
  logic [5:0]        push_second;
  logic [7:0]        push_second_address;
  logic [11:0]       push_second_hits;
  logic [11:0]       push_second_marks;
  logic [5:0]        room_one;
  logic [5:0]        room_two;

  slice_hit_in u_hit_in (
    .clk_cal     (clk_cal),
    .rst         (rst),
    .test_enable (1'b0),
    .hit_valid   (hit_valid),
    .hit_word    (hit_word),
    .hit_mark    (hit_mark),
    .hit_ready   (hit_ready),
    .beat_valid  (beat_valid),
    .beat_hit    (beat_hit),
    .beat_lanes  (beat_lanes),
    .beat_mark   (beat_mark),
    .beat_take   (beat_take)
  );

  slice_window #(
    .PIXELS (PIXELS)
  ) u_window (
    .clk_cal      (clk_cal),
    .rst          (rst),
    .test_enable  (1'b0),
    .beat_valid   (beat_valid),
    .beat_hit     (beat_hit),
    .beat_lanes   (beat_lanes),
    .beat_mark    (beat_mark),
    .beat_take    (beat_take),
    .count_enable (count_enable),
    .pass_base    (pass_base),
    .off_we       (off_we),
    .off_add      (off_add),
    .off_init     (off_init),
    .off_addr     (off_addr),
    .off_wdata    (off_wdata),
    .off_raddr    (off_raddr),
    .off_rdata    (off_rdata),
    .mark_out     (mark_out),
    .outside_hits (outside_hits),
    .advance      (advance),
    .hit_valid    (window_valid),
    .hit_return   (window_return),
    .hit_pixel    (window_pixel),
    .hit_bin      (window_bin),
    .hit_fine     (window_fine),
    .hit_marked   (window_marked),
    .mark_valid   (window_mark)
  );

  slice_steer u_steer (
    .clk_cal             (clk_cal),
    .rst                 (rst),
    .test_enable         (1'b0),
    .hit_valid           (window_valid),
    .hit_return          (window_return),
    .hit_pixel           (window_pixel),
    .hit_bin             (window_bin),
    .hit_fine            (window_fine),
    .hit_marked          (window_marked),
    .mark_valid          (window_mark),
    .advance             (advance),
    .push_first          (push_first),
    .push_first_barrier  (push_first_barrier),
    .push_first_address  (push_first_address),
    .push_first_hits     (push_first_hits),
    .push_first_marks    (push_first_marks),
    .push_second         (push_second),
    .push_second_address (push_second_address),
    .push_second_hits    (push_second_hits),
    .push_second_marks   (push_second_marks),
    .room_one            (room_one),
    .room_two            (room_two)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    slice_bank u_bank (
      .clk_cal             (clk_cal),
      .rst                 (rst),
      .test_enable         (1'b0),
      .push_first          (push_first[bank]),
      .push_first_barrier  (push_first_barrier),
      .push_first_address  (push_first_address[bank]),
      .push_first_hits     (push_first_hits[bank]),
      .push_first_marks    (push_first_marks[bank]),
      .push_second         (push_second[bank]),
      .push_second_address (push_second_address),
      .push_second_hits    (push_second_hits),
      .push_second_marks   (push_second_marks),
      .room_one            (room_one[bank]),
      .room_two            (room_two[bank]),
      .bank_clear          (bank_clear),
      .bank_clear_busy     (bank_clear_busy[bank]),
      .bank_idle           (bank_idle[bank]),
      .bank_drained        (bank_drained[bank]),
      .bank_release        (bank_release),
      .stats_clear         (stats_clear),
      .marked_count        (marked_count[bank]),
      .mnt_valid           (mnt_valid[bank]),
      .mnt_addr            (mnt_addr[bank]),
      .mnt_ready           (mnt_ready[bank]),
      .mnt_rvalid          (mnt_rvalid[bank]),
      .mnt_rdata           (mnt_rdata[bank])
    );
  end

  // ----------------------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------------------

  int          expected [BANKS][WORDS][LANES];
  logic [14:0] offset   [PIXELS];
  int          outside_expected;
  int          outside_seen;
  int          marked_expected;
  bit          counting;
  int          errors;
  int          words_checked;
  int          cycle;
  string       test_name;

  task automatic fail(string message);
    errors++;
    $display("FAIL %s: %s (cycle %0d)", test_name, message, cycle);
  endtask

  // Applies one hit word of a beat the window will count
  task automatic account(logic [23:0] word);
    int          relative;
    int          pixel;
    logic [15:0] delta;
    int          bank;
    int          address;
    int          lane;
    relative = int'(word[21:15]) - int'(pass_base);
    if (relative < 0 || relative >= PIXELS) begin
      outside_expected++;
      return;
    end
    pixel = relative;
    delta = {1'b0, word[14:0]} - {1'b0, offset[pixel]};
    if (delta < 16'd64) begin
      bank    = pixel % 4;
      address = (pixel / 4) * 16 + int'(delta[5:2]);
      lane    = int'(delta[1:0]);
    end
    else begin
      bank    = 4 + pixel % 2;
      address = (pixel / 2) * 8 + int'(word[4:2]);
      lane    = int'(word[1:0]);
    end
    expected[bank][address][lane]++;
    if (word[23]) begin
      marked_expected++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------------------

  int pushed_increments;
  int stall_cycles;
  int first_push;
  int last_push;
  int ready_low_cycles;
  bit measuring;
  int marks_out;

  int fifo_peak;
  int ready_low_total;

  always @(posedge clk_cal) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (int'(u_hit_in.stored) + int'(u_hit_in.beat_valid) > fifo_peak) begin
        fifo_peak <= int'(u_hit_in.stored) + int'(u_hit_in.beat_valid);
      end
      if (!hit_ready) begin
        ready_low_total <= ready_low_total + 1;
      end
      outside_seen <= outside_seen + int'(outside_hits);
      if (mark_out) begin
        marks_out <= marks_out + 1;
      end
    end
    if (!rst && measuring) begin
      if (u_steer.occupied && !u_steer.accept) begin
        stall_cycles <= stall_cycles + 1;
      end
      if (!hit_ready) begin
        ready_low_cycles <= ready_low_cycles + 1;
      end
      if (u_steer.accept && u_steer.held_valid != 2'b00) begin
        pushed_increments <= pushed_increments + int'(u_steer.held_valid[0]) + int'(u_steer.held_valid[1]);
        if (first_push < 0) begin
          first_push <= cycle;
        end
        last_push <= cycle;
      end
    end
  end

  always @(negedge clk_cal) begin
    if (!rst && $isunknown({hit_ready, mark_out, outside_hits, advance, bank_idle,
                            bank_drained, bank_clear_busy, mnt_ready, mnt_rvalid})) begin
      fail("control output unknown");
    end
  end

  // ----------------------------------------------------------------------------
  // Top side: beats sent under the ready latency
  // ----------------------------------------------------------------------------

  // ready_history[k] is hit_ready k cycles before the current one
  logic [LATENCY:0] ready_history;
  int               beats_sent;

  always @(negedge clk_cal) begin
    ready_history <= {ready_history[LATENCY-1:0], hit_ready};
  end

  task automatic idle_pins();
    hit_valid = 2'b00;
    hit_word  = {24'h007FFF, 24'h007FFF};
    hit_mark  = 1'b0;
  endtask

  // A beat may be sent in a cycle only if hit_ready was high LATENCY cycles
  // earlier, as the top does at its longest round trip.
  task automatic send_beat(logic [1:0] valid, logic [23:0] word0, logic [23:0] word1, bit mark);
    while (!ready_history[LATENCY - 1]) begin
      @(negedge clk_cal);
    end
    hit_valid = valid;
    hit_word  = {valid[1] ? word1 : 24'h007FFF, valid[0] ? word0 : 24'h007FFF};
    hit_mark  = mark;
    if (counting && !mark) begin
      if (valid[0]) begin
        account(word0);
      end
      if (valid[1]) begin
        account(word1);
      end
    end
    beats_sent++;
    @(negedge clk_cal);
    idle_pins();
  endtask

  function automatic logic [23:0] hit(int pixel, int code, bit marked);
    return {marked, 1'($urandom_range(0, 1)), 7'(pixel), 15'(code)};
  endfunction

  function automatic int return_code(int pixel, int bin);
    return (int'(offset[pixel - int'(pass_base)]) + bin) % 32768;
  endfunction

  function automatic int ambient_code(int pixel);
    int code;
    logic [15:0] delta;
    do begin
      code  = $urandom_range(0, 32767);
      delta = {1'b0, 15'(code)} - {1'b0, offset[pixel - int'(pass_base)]};
    end while (delta < 16'd64);
    return code;
  endfunction

  // ----------------------------------------------------------------------------
  // Controller side
  // ----------------------------------------------------------------------------

  task automatic idle_control();
    off_we       = 1'b0;
    off_add      = 1'b0;
    off_init     = 1'b0;
    off_addr     = 7'd0;
    off_wdata    = 15'd0;
    bank_clear   = 1'b0;
    bank_release = 1'b0;
    stats_clear  = 1'b0;
    mnt_valid    = '0;
  endtask

  task automatic offset_init(logic [14:0] value);
    off_init  = 1'b1;
    off_wdata = value;
    @(negedge clk_cal);
    off_init = 1'b0;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      offset[pixel] = value;
    end
  endtask

  task automatic offset_write(int pixel, logic [14:0] value, bit add);
    off_we    = 1'b1;
    off_add   = add;
    off_addr  = 7'(pixel);
    off_wdata = value;
    @(negedge clk_cal);
    off_we  = 1'b0;
    off_add = 1'b0;
    offset[pixel] = add ? offset[pixel] + value : value;
  endtask

  task automatic offset_check();
    repeat (2) @(negedge clk_cal);
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      off_raddr = 7'(pixel);
      @(negedge clk_cal);
      if (off_rdata !== offset[pixel]) begin
        fail($sformatf("offset %0d reads %0h, expected %0h", pixel, off_rdata, offset[pixel]));
      end
    end
  endtask

  task automatic arm();
    stats_clear = 1'b1;
    @(negedge clk_cal);
    stats_clear     = 1'b0;
    count_enable    = 1'b1;
    counting        = 1'b1;
    marked_expected = 0;
  endtask

  task automatic end_flash();
    int marks_before;
    marks_before = marks_out;
    send_beat(2'b00, 24'h0, 24'h0, 1'b1);
    counting = 1'b0;
    finish_flash(marks_before);
  endtask

  // Drain behind the mark, sweep every word of every bank, release
  task automatic finish_flash(int marks_before);
    int marked_total;
    while (marks_out == marks_before) begin
      @(negedge clk_cal);
    end
    count_enable = 1'b0;
    while (bank_drained != 6'b111111) begin
      @(negedge clk_cal);
    end

    marked_total = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      marked_total += int'(marked_count[bank]);
    end
    if (marked_total != marked_expected) begin
      fail($sformatf("marked words %0d, expected %0d", marked_total, marked_expected));
    end

    sweep_release(1'b0);
    while (bank_idle != 6'b111111) begin
      @(negedge clk_cal);
    end
    if (outside_seen != outside_expected) begin
      fail($sformatf("outside hits %0d, expected %0d", outside_seen, outside_expected));
    end
  endtask

  // Words taken by each bank's maintenance port and not yet returned
  int taken_word [BANKS][4];
  int taken_head [BANKS];
  int taken_tail [BANKS];

  // With held set, the sweep expects empty banks and the counts stay in the
  // reference for a later flash, because they wait behind the barrier.
  task automatic sweep_release(bit held);
    int next [BANKS];
    int done;
    for (int bank = 0; bank < BANKS; bank++) begin
      next[bank]       = 0;
      taken_head[bank] = 0;
      taken_tail[bank] = 0;
    end
    done = 0;
    while (done < BANKS * WORDS) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (mnt_rvalid[bank]) begin
          int word;
          if (taken_head[bank] == taken_tail[bank]) begin
            fail($sformatf("bank %0d returned data for no access", bank));
          end
          word = taken_word[bank][taken_head[bank] % 4];
          taken_head[bank]++;
          for (int lane = 0; lane < LANES; lane++) begin
            int want;
            want = expected[bank][word][lane] > 65535 ? 65535 : expected[bank][word][lane];
            if (held) begin
              want = 0;
            end
            if (mnt_rdata[bank][16*lane +: 16] !== 16'(want)) begin
              fail($sformatf("bank %0d word %0d lane %0d reads %0d, expected %0d",
                             bank, word, lane, mnt_rdata[bank][16*lane +: 16], want));
            end
            if (!held) begin
              expected[bank][word][lane] = 0;
            end
          end
          done++;
          words_checked++;
        end
        if (next[bank] < WORDS) begin
          mnt_valid[bank] = 1'b1;
          mnt_addr[bank]  = 8'(next[bank]);
          if (mnt_ready[bank]) begin
            taken_word[bank][taken_tail[bank] % 4] = next[bank];
            taken_tail[bank]++;
            next[bank]++;
          end
        end
        else begin
          mnt_valid[bank] = 1'b0;
        end
      end
      @(negedge clk_cal);
    end

    bank_release = 1'b1;
    @(negedge clk_cal);
    bank_release = 1'b0;
  endtask

  task automatic clear_banks();
    bank_clear = 1'b1;
    @(negedge clk_cal);
    bank_clear = 1'b0;
    @(negedge clk_cal);
    while (bank_clear_busy != 6'd0) begin
      @(negedge clk_cal);
    end
  endtask

  task automatic measure_start();
    pushed_increments = 0;
    stall_cycles      = 0;
    ready_low_cycles  = 0;
    first_push        = -1;
    last_push         = 0;
    measuring         = 1'b1;
  endtask

  function automatic real measured_rate();
    return real'(pushed_increments) / real'(last_push - first_push + 1);
  endfunction

  // ----------------------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------------------

  // Return hits rotating over F0 to F3, two per beat, one beat per cycle
  real return_rate;
  int  return_stalls;
  int  return_cycles;

  task automatic test_return_rate(int beats);
    test_name = "return_rate";
    arm();
    measure_start();
    for (int beat = 0; beat < beats; beat++) begin
      int pixel0;
      int pixel1;
      pixel0 = int'(pass_base) + (2 * beat) % PIXELS;
      pixel1 = int'(pass_base) + (2 * beat + 1) % PIXELS;
      send_beat(2'b11, hit(pixel0, return_code(pixel0, $urandom_range(0, 63)), 1'($urandom_range(0, 1))),
                       hit(pixel1, return_code(pixel1, $urandom_range(0, 63)), 1'b0), 1'b0);
    end
    repeat (20) @(negedge clk_cal);
    measuring     = 1'b0;
    return_rate   = measured_rate();
    return_stalls = stall_cycles;
    return_cycles = last_push - first_push + 1;
    if (stall_cycles != 0 || ready_low_cycles != 0 || return_rate < 2.0) begin
      fail($sformatf("rate %0.3f, %0d stall cycles, ready low %0d cycles",
                     return_rate, stall_cycles, ready_low_cycles));
    end
    end_flash();
  endtask

  // Ambient hits alternating between C0 and C1, one per cycle
  real ambient_rate;
  int  ambient_stalls;

  task automatic test_ambient_rate(int beats);
    test_name = "ambient_rate";
    arm();
    measure_start();
    for (int beat = 0; beat < beats; beat++) begin
      int pixel;
      pixel = int'(pass_base) + (beat * 7) % PIXELS;
      if (pixel % 2 != beat % 2) begin
        pixel = pixel ^ 1;
      end
      if (beat % 4 < 2) begin
        send_beat(2'b01, hit(pixel, ambient_code(pixel), 1'b0), 24'h0, 1'b0);
      end
      else begin
        send_beat(2'b10, 24'h0, hit(pixel, ambient_code(pixel), 1'b1), 1'b0);
      end
    end
    repeat (20) @(negedge clk_cal);
    measuring      = 1'b0;
    ambient_rate   = measured_rate();
    ambient_stalls = stall_cycles;
    if (stall_cycles != 0 || ambient_rate < 1.0) begin
      fail($sformatf("rate %0.3f, %0d stall cycles", ambient_rate, stall_cycles));
    end
    end_flash();
  endtask

  // Ambient hits two per beat in random pixel order: the rate has no bound
  // and is reported only.
  real ambient_random_rate;

  task automatic test_ambient_random(int beats);
    test_name = "ambient_random";
    arm();
    measure_start();
    for (int beat = 0; beat < beats; beat++) begin
      int pixel0;
      int pixel1;
      pixel0 = int'(pass_base) + $urandom_range(0, PIXELS - 1);
      pixel1 = int'(pass_base) + $urandom_range(0, PIXELS - 1);
      send_beat(2'b11, hit(pixel0, ambient_code(pixel0), 1'b0), hit(pixel1, ambient_code(pixel1), 1'b0), 1'b0);
    end
    repeat (40) @(negedge clk_cal);
    measuring           = 1'b0;
    ambient_random_rate = measured_rate();
    end_flash();
  endtask

  // Every hit on one fine bank, then the mark at full load
  task automatic test_mark_at_full_load(int beats);
    test_name = "mark_at_full_load";
    arm();
    for (int beat = 0; beat < beats; beat++) begin
      int pixel;
      pixel = int'(pass_base) + 4 * $urandom_range(0, PIXELS / 4 - 1);
      send_beat(2'b11, hit(pixel, return_code(pixel, $urandom_range(0, 63)), 1'b1),
                       hit(pixel, return_code(pixel, $urandom_range(0, 63)), 1'b1), 1'b0);
    end
    end_flash();
  endtask

  // Back-to-back hits on one bin through the whole path
  task automatic test_one_bin(int beats);
    int pixel;
    test_name = "one_bin";
    pixel = int'(pass_base) + 5;
    arm();
    for (int beat = 0; beat < beats; beat++) begin
      send_beat(2'b11, hit(pixel, return_code(pixel, 9), 1'b0), hit(pixel, return_code(pixel, 9), 1'b1), 1'b0);
      send_beat(2'b01, hit(pixel, return_code(pixel, 9), 1'b0), 24'h0, 1'b0);
    end
    end_flash();
  endtask

  // Random traffic: outside hits, marks, both kinds, gaps
  task automatic test_random(int beats);
    test_name = "random";
    arm();
    for (int beat = 0; beat < beats; beat++) begin
      logic [1:0]  valid;
      logic [23:0] word [2];
      valid = 2'($urandom_range(0, 3));
      for (int lane = 0; lane < 2; lane++) begin
        int pixel;
        pixel = $urandom_range(0, 7) == 0 ? $urandom_range(0, 127)
                                          : int'(pass_base) + $urandom_range(0, PIXELS - 1);
        if (pixel < int'(pass_base) || pixel >= int'(pass_base) + PIXELS) begin
          word[lane] = hit(pixel, $urandom_range(0, 32767), 1'($urandom_range(0, 1)));
        end
        else if ($urandom_range(0, 1) == 0) begin
          word[lane] = hit(pixel, return_code(pixel, $urandom_range(0, 63)), 1'($urandom_range(0, 1)));
        end
        else begin
          word[lane] = hit(pixel, ambient_code(pixel), 1'($urandom_range(0, 1)));
        end
      end
      if ($urandom_range(0, 4) == 0) begin
        @(negedge clk_cal);
      end
      else begin
        send_beat(valid, word[0], word[1], 1'b0);
      end
    end
    end_flash();
  endtask

  // Hits before ARM and between the mark and the controller leaving COUNT
  // are dropped, and a second mark is ignored.
  task automatic test_dropped();
    int pixel;
    int marks_before;
    test_name = "dropped";
    pixel = int'(pass_base) + 3;
    repeat (10) begin
      send_beat(2'b11, hit(pixel, return_code(pixel, 1), 1'b1), hit(127, 0, 1'b0), 1'b0);
    end
    marks_before = marks_out;
    send_beat(2'b00, 24'h0, 24'h0, 1'b1);
    repeat (30) @(negedge clk_cal);
    if (outside_seen != outside_expected || marks_out != marks_before || bank_idle != 6'b111111) begin
      fail("hits or a mark taken outside COUNT");
    end
    arm();
    send_beat(2'b01, hit(pixel, return_code(pixel, 2), 1'b0), 24'h0, 1'b0);
    marks_before = marks_out;
    send_beat(2'b00, 24'h0, 24'h0, 1'b1);
    counting = 1'b0;
    send_beat(2'b11, hit(pixel, return_code(pixel, 3), 1'b0), hit(127, 0, 1'b0), 1'b0);
    send_beat(2'b00, 24'h0, 24'h0, 1'b1);
    send_beat(2'b10, 24'h0, hit(pixel, return_code(pixel, 4), 1'b0), 1'b0);
    repeat (30) @(negedge clk_cal);
    if (marks_out != marks_before + 1) begin
      fail($sformatf("%0d marks left the window, expected 1", marks_out - marks_before));
    end
    finish_flash(marks_before);
  endtask

  // The controller re-arms while every bank still holds its barrier, so the
  // queues fill behind it and the slice stops taking beats. The FIFO must
  // then take every beat in flight and no more.
  int skid_peak;

  task automatic test_skid(int beats);
    int marks_before;
    int low;
    test_name = "skid";
    arm();
    marks_before = marks_out;
    send_beat(2'b00, 24'h0, 24'h0, 1'b1);
    while (marks_out == marks_before) begin
      @(negedge clk_cal);
    end
    count_enable = 1'b0;
    @(negedge clk_cal);
    while (bank_drained != 6'b111111) begin
      @(negedge clk_cal);
    end
    count_enable = 1'b1;
    fifo_peak    = 0;
    fork
      for (int beat = 0; beat < beats; beat++) begin
        int pixel;
        pixel = int'(pass_base) + $urandom_range(0, PIXELS - 1);
        send_beat(2'b11, hit(pixel, return_code(pixel, $urandom_range(0, 63)), 1'b0),
                         hit(pixel, ambient_code(pixel), 1'b1), 1'b0);
      end
      begin
        low = 0;
        while (low < 3 * LATENCY) begin
          @(negedge clk_cal);
          low = hit_ready ? 0 : low + 1;
        end
        skid_peak = fifo_peak;
        if (skid_peak != 33) begin
          fail($sformatf("FIFO peak %0d beats, expected the full 33", skid_peak));
        end
        sweep_release(1'b1);
      end
    join
    end_flash();
  endtask

  // Offset port: set, add back to back on one pixel, init, read back
  task automatic test_offsets();
    test_name = "offsets";
    offset_init(15'h1234);
    offset_check();
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      offset_write(pixel, 15'($urandom_range(0, 32767)), 1'b0);
    end
    offset_write(7, 15'h7FF0, 1'b0);
    offset_write(7, 15'h0020, 1'b1);
    offset_write(7, 15'h7FFF, 1'b1);
    offset_write(8, 15'h0100, 1'b0);
    offset_write(7, 15'h0003, 1'b1);
    offset_write(8, 15'h7F00, 1'b1);
    offset_check();
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    idle_pins();
    idle_control();
    count_enable  = 1'b0;
    counting      = 1'b0;
    pass_base     = 7'd0;
    off_raddr     = 7'd0;
    ready_history = '0;
    measuring     = 1'b0;
    test_name     = "reset";
    repeat (4) @(negedge clk_cal);
    if (hit_ready !== 1'b0) begin
      fail("hit_ready high in reset");
    end
    rst = 1'b0;
    @(negedge clk_cal);
    @(negedge clk_cal);
    if (hit_ready !== 1'b1) begin
      fail("hit_ready low after reset");
    end

    clear_banks();
    test_offsets();

    pass_base = 7'(PIXELS);
    if (int'(pass_base) + PIXELS > 128) begin
      pass_base = 7'd0;
    end
    test_return_rate(3000);
    test_ambient_rate(3000);
    test_ambient_random(2000);
    test_mark_at_full_load(400);
    test_one_bin(200);
    test_dropped();
    test_skid(120);
    pass_base = 7'd0;
    for (int pixel = 0; pixel < PIXELS; pixel += 5) begin
      offset_write(pixel, 15'($urandom_range(0, 32767)), 1'b0);
    end
    offset_write(1, 15'h7FE0, 1'b0);
    test_random(6000);
    pass_base = 7'(128 - PIXELS);
    test_random(3000);

    $display("throughput: return %0.3f increments per cycle over %0d cycles, %0d stall cycles",
             return_rate, return_cycles, return_stalls);
    $display("throughput: ambient alternating %0.3f increments per cycle, %0d stall cycles",
             ambient_rate, ambient_stalls);
    $display("throughput: ambient random order %0.3f increments per cycle (reported only)",
             ambient_random_rate);
    $display("checks: %0d words swept, %0d beats sent, %0d outside hits", words_checked,
             beats_sent, outside_seen);
    $display("checks: hit_ready low for %0d cycles, FIFO peak %0d of 33 beats with the slice stalled",
             ready_low_total, skid_peak);
    if (ready_low_total == 0) begin
      fail("hit_ready never dropped, so the skid room was not tested");
    end
    if (errors == 0 && words_checked > 0) begin
      $display("PASS tb_slice_count");
    end
    else begin
      $fatal(1, "FAIL tb_slice_count: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * 1.0);
    $fatal(1, "FAIL tb_slice_count: watchdog at cycle %0d in %s", cycle, test_name);
  end

endmodule
