// ------------------------------------------------------------------------------
// tcal_slice_tb.sv       Self-checking testbench of the column-group slice
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module tcal_slice_tb;

  import tcal_pkg::*;

  // ----------------------------------------------------------------------------
  // Run options
  // ----------------------------------------------------------------------------

  localparam longint MAX_CYCLES   = 400_000;
  localparam int     WINDOW       = 2048;
  localparam int     WARM_UP      = 256;
  localparam int     RECORD_WORDS = PIXELS * 4 + 1;
  localparam int     TABLE_WORDS  = PIXELS * 9;

  localparam int RNG_MAIN   = 0;
  localparam int RNG_DRIVER = 1;
  localparam int RNG_MOM    = 2;
  localparam int RNG_TBL    = 3;

  localparam int STREAM_MOM = 0;
  localparam int STREAM_TBL = 1;

  real         period_ns;
  string       test_name;
  int unsigned seed;
  longint      cycle;

  // ----------------------------------------------------------------------------
  // Slice pins
  // ----------------------------------------------------------------------------

  logic        clk_cal   = 1'b0;
  logic        rst_cal_n = 1'b0;
  logic [1:0]  hit_valid;
  logic [47:0] hit_word;
  logic        hit_mark;
  logic        hit_ready;
  logic        cfg_valid;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        mom_valid;
  logic        mom_ready;
  logic [31:0] mom_data;
  logic        mom_last;
  logic        tbl_valid;
  logic        tbl_ready;
  logic [31:0] tbl_data;
  logic        tbl_last;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  tcal_slice dut (
    .clk_cal   (clk_cal),
    .rst_cal_n (rst_cal_n),
    .hit_valid (hit_valid),
    .hit_word  (hit_word),
    .hit_mark  (hit_mark),
    .hit_ready (hit_ready),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .mom_valid (mom_valid),
    .mom_ready (mom_ready),
    .mom_data  (mom_data),
    .mom_last  (mom_last),
    .tbl_valid (tbl_valid),
    .tbl_ready (tbl_ready),
    .tbl_data  (tbl_data),
    .tbl_last  (tbl_last),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Shared types
  // ----------------------------------------------------------------------------

  typedef enum logic [2:0] {
    M_IDLE,
    M_CLEAR,
    M_INIT,
    M_COUNT,
    M_SWEEP,
    M_READBACK
  } model_state_t;

  localparam logic [3:0] TAG_RECORD   = 4'd1;
  localparam logic [3:0] TAG_TRAILER  = 4'd2;
  localparam logic [3:0] TAG_ACK      = 4'd3;
  localparam logic [3:0] TAG_READBACK = 4'd4;

  typedef struct packed {
    logic        last;
    logic [31:0] data;
    logic [3:0]  kind;
    logic [11:0] index;
    logic        ends_command;
  } expect_t;

  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] data;
  } cfg_item_t;

  typedef struct packed {
    logic [1:0]  valid;
    logic [47:0] word;
    logic        mark;
  } beat_t;

  // ----------------------------------------------------------------------------
  // Random streams
  // ----------------------------------------------------------------------------

  // Each process draws from its own stream, so a seed gives the same run in
  // every simulator whatever order the processes of one edge run in.
  class bench_random;

    longint unsigned state [4];

    function new(int unsigned seed);
      for (int stream = 0; stream < 4; stream++) begin
        state[stream] = 64'h9E3779B97F4A7C15 * (longint'(seed) + 1) + 64'(stream) * 64'hD1B54A32D192ED03;
        for (int k = 0; k < 4; k++)
          void'(draw(stream));
      end
    endfunction

    function int unsigned draw(int stream);
      longint unsigned x;
      x = state[stream];
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      state[stream] = x;
      return x[63:32];
    endfunction

    function int unsigned below(int stream, int unsigned limit);
      if (limit == 0)
        return 0;
      return draw(stream) % limit;
    endfunction

    function int unsigned between(int stream, int unsigned low, int unsigned high);
      return low + below(stream, high - low + 1);
    endfunction

    function bit chance(int stream, int unsigned percent);
      return below(stream, 100) < percent;
    endfunction

  endclass

  // ----------------------------------------------------------------------------
  // Reference model of the slice
  // ----------------------------------------------------------------------------

  class slice_reference;

    bench_random  rng;
    model_state_t state;

    int unsigned  fine_count    [PIXELS][64];
    int unsigned  density_count [PIXELS][32];
    logic [14:0]  offset        [PIXELS];
    logic [7:0]   width         [PIXELS][32];
    logic [31:0]  row_buffer    [8];

    logic [6:0]   base;
    logic [15:0]  m0_min;
    logic [15:0]  n_min;
    logic [2:0]   gain_shift;
    logic         frozen;
    logic [6:0]   last_pixel;

    int unsigned  marked;
    int unsigned  outside;

    // What a reset leaves unknown: registers, offsets, widths and bank
    // contents. Records and read-backs are predicted only once they are set.
    logic [5:0]   registers_known;
    logic         offsets_known;
    logic         widths_known;
    logic         banks_known;

    // Outcome of the last sweep, for the notes of the density run
    int unsigned  sweep_worst [PIXELS];
    int unsigned  sweep_n     [PIXELS];

    expect_t      mom_expect [$];
    expect_t      tbl_expect [$];
    string        errors     [$];

    // Loop bounds held in variables, so the simulator does not unroll them
    int           pixel_count;
    int           bin_count;
    int           code_count;
    int           word_count;

    function new(bench_random streams);
      rng    = streams;
      pixel_count = PIXELS;
      bin_count   = 64;
      code_count  = 32;
      word_count  = 8;
      forget();
      for (int p = 0; p < pixel_count; p++) begin
        offset[p] = '0;
        for (int b = 0; b < bin_count; b++)
          fine_count[p][b] = 0;
        for (int c = 0; c < code_count; c++) begin
          density_count[p][c] = 0;
          width[p][c]         = 8'd128;
        end
      end
      for (int w = 0; w < word_count; w++)
        row_buffer[w] = '0;
      base       = '0;
      m0_min     = '0;
      n_min      = '0;
      gain_shift = '0;
      frozen     = 1'b0;
      last_pixel = 7'd127;
      marked     = 0;
      outside    = 0;
    endfunction

    // A reset returns the slice to IDLE and drops every word in flight
    function void forget();
      state           = M_IDLE;
      registers_known = '0;
      offsets_known   = 1'b0;
      widths_known    = 1'b0;
      banks_known     = 1'b0;
      mom_expect.delete();
      tbl_expect.delete();
    endfunction

    function expect_t make_expect(logic last, logic [31:0] data, logic [3:0] kind, int index,
                                  logic ends_command);
      expect_t item;
      item.last         = last;
      item.data         = data;
      item.kind         = kind;
      item.index        = index[11:0];
      item.ends_command = ends_command;
      return item;
    endfunction

    function string describe(expect_t item);
      case (item.kind)
        TAG_RECORD   : return $sformatf("record of pixel %0d word %0d", item.index / 4, item.index % 4);
        TAG_TRAILER  : return "trailer";
        TAG_ACK      : return $sformatf("acknowledgement of command %0d", item.index);
        TAG_READBACK : return $sformatf("read-back of pixel %0d word %0d", item.index / 9, item.index % 9);
        default      : return "word";
      endcase
    endfunction

    // --------------------------------------------------------------------------
    // Hits
    // --------------------------------------------------------------------------

    function int unsigned saturate16(int unsigned value);
      return (value > 65535) ? 65535 : value;
    endfunction

    // A return hit has code - offset, modulo 2^15, of 0 to 63
    function logic is_return(int p, logic [14:0] code);
      logic [15:0] difference;
      difference = {1'b0, code - offset[p]};
      return difference < 16'd64;
    endfunction

    // The group is base to base + P - 1 in plain integers. Only bases 0 and
    // 64 are used, where a 7-bit wrapped difference gives the same answer.
    function logic in_group(int pixel);
      return (pixel >= int'(base)) && (pixel < int'(base) + PIXELS);
    endfunction

    function void hit(logic [23:0] word);
      int          pixel;
      int          p;
      logic [15:0] difference;
      pixel = int'(word[21:15]);
      if (!in_group(pixel)) begin
        outside++;
        return;
      end
      p = pixel - int'(base);
      difference = {1'b0, word[14:0] - offset[p]};
      if (difference < 16'd64)
        fine_count[p][difference[5:0]] = saturate16(fine_count[p][difference[5:0]] + 1);
      else
        density_count[p][word[4:0]] = saturate16(density_count[p][word[4:0]] + 1);
      // Revision A counts a marked word once. Only words that reach a bank are
      // in the marked count; an outside word is dropped before it.
      if (word[23])
        marked++;
    endfunction

    // --------------------------------------------------------------------------
    // Sweep and records
    // --------------------------------------------------------------------------

    function int measured_width(int p, int c, longint unsigned recip);
      longint unsigned value;
      value = (longint'(density_count[p][c]) * recip) >> 18;
      return (value > 511) ? 511 : int'(value);
    endfunction

    function void sweep();
      longint unsigned m0;
      longint unsigned m1;
      longint unsigned m2;
      longint unsigned n;
      longint unsigned recip;
      int unsigned     best;
      int              peak;
      int              residual;
      int              magnitude;
      int              worst;
      int              moved;
      logic            m0_ok;
      logic            n_ok;
      logic [31:0]     record [4];

      if (!(&registers_known) || !offsets_known || !widths_known || !banks_known)
        errors.push_back("bench: sweep predicted from unknown slice state");

      for (int p = 0; p < pixel_count; p++) begin

        // Moments and peak
        m0   = 0;
        m1   = 0;
        m2   = 0;
        best = 0;
        peak = 0;
        for (int b = 0; b < bin_count; b++) begin
          m0 += fine_count[p][b];
          m1 += longint'(b) * fine_count[p][b];
          m2 += longint'(b * b) * fine_count[p][b];
          if (fine_count[p][b] > best) begin
            best = fine_count[p][b];
            peak = b;
          end
        end
        m0_ok = (m0 > 0) && (m0 >= m0_min) && (int'(base) + p <= int'(last_pixel));

        // Code density and worst residual
        n = 0;
        for (int c = 0; c < code_count; c++)
          n += density_count[p][c];
        n_ok  = (n >= n_min) && (n > 0);
        recip = (n > 0) ? ((64'd1 << 30) / n) : 0;
        worst = 0;
        for (int c = 0; c < code_count; c++) begin
          residual  = measured_width(p, c, recip) - int'(width[p][c]);
          magnitude = (residual < 0) ? -residual : residual;
          if (n_ok && magnitude > worst)
            worst = magnitude;
        end

        // Table update
        if (m0_ok && n_ok && !frozen) begin
          for (int c = 0; c < code_count; c++) begin
            residual  = measured_width(p, c, recip) - int'(width[p][c]);
            magnitude = (residual < 0) ? -residual : residual;
            moved     = magnitude >> gain_shift;
            if (residual < 0)
              moved = -moved;
            moved = int'(width[p][c]) + moved;
            if (moved < 0)
              moved = 0;
            if (moved > 255)
              moved = 255;
            width[p][c] = moved[7:0];
          end
        end

        // Record words. Bits 29:28 of word 1 are unused and taken as 0.
        record[0] = {m0_ok, n_ok, peak[5:0], m0[23:0]};
        record[1] = {m2[33:32], 2'b00, m1[27:0]};
        record[2] = m2[31:0];
        record[3] = {worst[10:0], n[20:0]};
        for (int w = 0; w < 4; w++)
          mom_expect.push_back(make_expect(1'b0, record[w], TAG_RECORD, p * 4 + w, 1'b0));
        sweep_worst[p] = worst;
        sweep_n[p]     = n[31:0];

        // The sweep reads and clears every count
        for (int b = 0; b < bin_count; b++)
          fine_count[p][b] = 0;
        for (int c = 0; c < code_count; c++)
          density_count[p][c] = 0;
      end

      // Trailer: marked words and outside hits, both taken as saturating
      mom_expect.push_back(make_expect(1'b1,
                                       {(marked > 24'hFFFFFF) ? 24'hFFFFFF : marked[23:0],
                                        (outside > 255) ? 8'hFF : outside[7:0]},
                                       TAG_TRAILER, 0, 1'b1));
    endfunction

    // --------------------------------------------------------------------------
    // Configuration writes
    // --------------------------------------------------------------------------

    function logic [31:0] width_word(int p, int w);
      return {width[p][4 * w + 3], width[p][4 * w + 2], width[p][4 * w + 1], width[p][4 * w]};
    endfunction

    // Offset words carry the offset in bits 14:0, and the rest is taken as 0
    function void readback();
      if (!offsets_known || !widths_known)
        errors.push_back("bench: read-back predicted from unknown slice state");
      for (int p = 0; p < pixel_count; p++) begin
        tbl_expect.push_back(make_expect(1'b0, {17'd0, offset[p]}, TAG_READBACK, p * 9, 1'b0));
        for (int w = 0; w < word_count; w++)
          tbl_expect.push_back(make_expect((p == PIXELS - 1) && (w == 7), width_word(p, w), TAG_READBACK,
                                           p * 9 + 1 + w, (p == PIXELS - 1) && (w == 7)));
      end
    endfunction

    // A command is taken only in IDLE. Codes other than 1 to 4 are taken as no
    // command at all.
    function void command(logic [31:0] data);
      if (state != M_IDLE)
        return;
      case (data[3:0])
        CMD_CLEAR : begin
          for (int p = 0; p < pixel_count; p++) begin
            for (int b = 0; b < bin_count; b++)
              fine_count[p][b] = 0;
            for (int c = 0; c < code_count; c++)
              density_count[p][c] = 0;
          end
          banks_known = 1'b1;
          state       = M_CLEAR;
          mom_expect.push_back(make_expect(1'b1, 32'd1, TAG_ACK, 1, 1'b1));
        end
        CMD_INIT : begin
          for (int p = 0; p < pixel_count; p++) begin
            offset[p] = data[30:16];
            for (int c = 0; c < code_count; c++)
              width[p][c] = 8'd128;
          end
          offsets_known = 1'b1;
          widths_known  = 1'b1;
          state         = M_INIT;
          mom_expect.push_back(make_expect(1'b1, 32'd2, TAG_ACK, 2, 1'b1));
        end
        CMD_ARM : begin
          marked  = 0;
          outside = 0;
          state   = M_COUNT;
        end
        CMD_READBACK : begin
          state = M_READBACK;
          readback();
        end
        default : ;
      endcase
    endfunction

    function void write(logic [11:0] addr, logic [31:0] data);
      int p;
      int w;
      if (addr == CFG_COMMAND) begin
        command(data);
      end
      else if (addr == CFG_PASS_BASE) begin
        base = data[6:0];
        registers_known[0] = 1'b1;
      end
      else if (addr == CFG_M0_MIN) begin
        m0_min = data[15:0];
        registers_known[1] = 1'b1;
      end
      else if (addr == CFG_N_MIN) begin
        n_min = data[15:0];
        registers_known[2] = 1'b1;
      end
      else if (addr == CFG_GAIN_SHIFT) begin
        gain_shift = data[2:0];
        registers_known[3] = 1'b1;
      end
      else if (addr == CFG_FROZEN) begin
        frozen = data[0];
        registers_known[4] = 1'b1;
      end
      else if (addr == CFG_LAST_PIXEL) begin
        last_pixel = data[6:0];
        registers_known[5] = 1'b1;
      end
      else if (addr >= CFG_OFFSET_SET && addr < CFG_OFFSET_SET + PIXELS) begin
        p = int'(addr - CFG_OFFSET_SET);
        offset[p] = data[14:0];
      end
      else if (addr >= CFG_OFFSET_ADD && addr < CFG_OFFSET_ADD + PIXELS) begin
        p = int'(addr - CFG_OFFSET_ADD);
        offset[p] = offset[p] + data[14:0];
      end
      else if (addr >= CFG_WIDTH_ROW && addr < CFG_WIDTH_ROW + PIXELS * 8) begin
        // Row words are taken in IDLE only, and word 7 writes the whole row
        if (state == M_IDLE) begin
          p = int'(addr - CFG_WIDTH_ROW) / 8;
          w = int'(addr - CFG_WIDTH_ROW) % 8;
          row_buffer[w] = data;
          if (w == 7) begin
            for (int c = 0; c < code_count; c++)
              width[p][c] = row_buffer[c / 4][8 * (c % 4) +: 8];
          end
        end
      end
      // Addresses not listed are taken as writing nothing
    endfunction

    // --------------------------------------------------------------------------
    // Hit words
    // --------------------------------------------------------------------------

    function logic [23:0] word_of(int pixel, logic [14:0] code, logic mark);
      logic [23:0] word;
      // The spare bit is ignored by the slice, so it is drawn at random
      word = {mark, rng.below(RNG_MAIN, 2) == 1, 7'(pixel), code};
      // The top never offers the empty-lane code as a hit
      if (word == LANE_EMPTY)
        word[22] = 1'b1;
      return word;
    endfunction

    function logic [23:0] return_hit(int p, int bin, logic mark = 1'b0);
      return word_of(int'(base) + p, offset[p] + 15'(bin), mark);
    endfunction

    function logic [23:0] ambient_hit(int p, int fine, logic mark = 1'b0);
      logic [14:0] code;
      code = {10'(rng.draw(RNG_MAIN)), 5'(fine)};
      while (is_return(p, code))
        code[14:5] = code[14:5] + 10'd7;
      return word_of(int'(base) + p, code, mark);
    endfunction

    function int outside_pixel();
      return (int'(base) + PIXELS + int'(rng.below(RNG_MAIN, 128 - PIXELS))) % 128;
    endfunction

    function logic [23:0] outside_hit(logic mark = 1'b0);
      return word_of(outside_pixel(), 15'(rng.draw(RNG_MAIN)), mark);
    endfunction

    // One hit of pixel_low to pixel_high: return, ambient or outside
    function logic [23:0] random_hit(int return_percent, int outside_percent, int mark_percent,
                                     int pixel_low, int pixel_high);
      int   p;
      int   pick;
      logic mark;
      mark = rng.chance(RNG_MAIN, mark_percent);
      pick = rng.below(RNG_MAIN, 100);
      p    = rng.between(RNG_MAIN, pixel_low, pixel_high);
      if (pick < outside_percent)
        return outside_hit(mark);
      if (pick < outside_percent + return_percent)
        return return_hit(p, rng.below(RNG_MAIN, 64), mark);
      return ambient_hit(p, rng.below(RNG_MAIN, 32), mark);
    endfunction

  endclass

  bench_random    rng;
  slice_reference model;

  // ----------------------------------------------------------------------------
  // Error reporting
  // ----------------------------------------------------------------------------

  int     error_count;
  string  first_error;
  int     flashes_checked;
  int     readbacks_checked;
  longint mom_words_checked;
  longint tbl_words_checked;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 40)
      $display("ERROR %s seed %0d cycle %0d time %0t: %s", test_name, seed, cycle, $time, message);
  endfunction

  function automatic void take_model_errors();
    while (model.errors.size() != 0)
      fail(model.errors.pop_front());
  endfunction

  task automatic finish_run();
    $display("SUMMARY %s seed %0d: %0d cycles, %0d flashes, %0d read-backs, %0d mom_ words and %0d tbl_ words checked, %0d errors",
             test_name, seed, cycle, flashes_checked, readbacks_checked, mom_words_checked, tbl_words_checked,
             error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endtask

  // ----------------------------------------------------------------------------
  // Top side: hit and configuration driver
  // ----------------------------------------------------------------------------

  cfg_item_t cfg_queue [$];
  beat_t     hit_queue [$];

  int          round_trip;
  int          hit_gap_percent;
  int          cfg_gap_percent;
  logic        junk_lanes;
  logic [31:0] ready_history;
  logic        reset_previous;
  logic        powered_up;
  longint      hits_sent;
  longint      beats_sent;
  longint      release_edge;
  longint      hit_ready_rise_edge;

  function automatic logic [23:0] filler_lane();
    if (junk_lanes)
      return 24'(rng.draw(RNG_DRIVER));
    return LANE_EMPTY;
  endfunction

  // Values for the next cycle are worked out at the rising edge and put on the
  // pins at the falling edge. An input that changed at the rising edge itself
  // could reach a flop behind a clock gate in the same step.
  logic [1:0]  next_hit_valid;
  logic [47:0] next_hit_word;
  logic        next_hit_mark;
  logic        next_cfg_valid;
  logic [11:0] next_cfg_addr;
  logic [31:0] next_cfg_wdata;
  logic        next_mom_ready;
  logic        next_tbl_ready;

  always @(negedge clk_cal) begin : pin_driver
    hit_valid <= next_hit_valid;
    hit_word  <= next_hit_word;
    hit_mark  <= next_hit_mark;
    cfg_valid <= next_cfg_valid;
    cfg_addr  <= next_cfg_addr;
    cfg_wdata <= next_cfg_wdata;
    mom_ready <= next_mom_ready;
    tbl_ready <= next_tbl_ready;
  end

  always @(posedge clk_cal) begin : top_driver
    logic      reset_now;
    logic      sent_command;
    cfg_item_t item;
    beat_t     beat;

    cycle = cycle + 1;
    reset_now = !rst_cal_n;

    // The top samples hit_ready only while it is out of reset itself
    if (reset_now || reset_previous)
      ready_history = '0;
    else
      ready_history = {ready_history[30:0], hit_ready === 1'b1};
    if (!reset_now && reset_previous)
      release_edge = cycle;
    if (!reset_now && hit_ready === 1'b1 && hit_ready_rise_edge < release_edge)
      hit_ready_rise_edge = cycle;
    reset_previous = reset_now;

    if (powered_up && !reset_now && $isunknown(hit_ready))
      fail("hit_ready is unknown");

    sent_command = 1'b0;
    if (model == null) begin
      next_cfg_valid = 1'b0;
      next_hit_valid = 2'b00;
      next_hit_mark  = 1'b0;
    end
    else if (reset_now) begin
      cfg_queue.delete();
      hit_queue.delete();
      model.forget();
      next_cfg_valid = 1'b0;
      next_cfg_addr  = '0;
      next_cfg_wdata = '0;
      next_hit_valid = 2'b00;
      next_hit_mark  = 1'b0;
      next_hit_word  = {LANE_EMPTY, LANE_EMPTY};
    end
    else begin

      // Configuration writes, one a cycle
      if (cfg_queue.size() != 0 && !rng.chance(RNG_DRIVER, cfg_gap_percent)) begin
        item = cfg_queue.pop_front();
        next_cfg_valid = 1'b1;
        next_cfg_addr  = item.addr;
        next_cfg_wdata = item.data;
        model.write(item.addr, item.data);
        // The order of a command and a beat in one cycle is not defined, so a
        // command or a base change never shares its cycle with a beat.
        sent_command = (item.addr == CFG_COMMAND) || (item.addr == CFG_PASS_BASE);
      end
      else begin
        next_cfg_valid = 1'b0;
        next_cfg_addr  = junk_lanes ? 12'(rng.draw(RNG_DRIVER)) : 12'h000;
        next_cfg_wdata = junk_lanes ? rng.draw(RNG_DRIVER) : 32'h0;
      end

      // Hit beats: a beat in cycle t needs hit_ready in cycle t - L
      if (!sent_command && hit_queue.size() != 0 && ready_history[round_trip - 1]
          && !rng.chance(RNG_DRIVER, hit_gap_percent)) begin
        beat = hit_queue.pop_front();
        next_hit_valid = beat.valid;
        next_hit_mark  = beat.mark;
        next_hit_word  = {beat.valid[1] ? beat.word[47:24] : filler_lane(),
                          beat.valid[0] ? beat.word[23:0]  : filler_lane()};
        beats_sent++;
        if (beat.mark) begin
          if (model.state == M_COUNT) begin
            model.state = M_SWEEP;
            model.sweep();
          end
        end
        else begin
          for (int lane = 0; lane < 2; lane++) begin
            if (beat.valid[lane]) begin
              hits_sent++;
              if (model.state == M_COUNT)
                model.hit(beat.word[24 * lane +: 24]);
            end
          end
        end
      end
      else begin
        next_hit_valid = 2'b00;
        next_hit_mark  = 1'b0;
        next_hit_word  = {filler_lane(), filler_lane()};
      end
      take_model_errors();
    end
  end

  // ----------------------------------------------------------------------------
  // Top side: mom_ and tbl_ receivers
  // ----------------------------------------------------------------------------

  // Each receiver is a queue of receiver_depth words that a consumer drains at
  // random. Ready is high only when every word that may still arrive fits.
  int          receiver_depth      [2];
  int          receiver_drain      [2];
  int          receiver_drop       [2];
  logic        receiver_hold       [2];
  int          receiver_occupancy  [2];
  logic [2:0]  receiver_history    [2];
  longint      receiver_reset_edge [2];
  logic        receiver_in_reset   [2];

  function automatic void check_word(int stream, logic [31:0] data, logic last);
    expect_t item;
    string   name;
    name = (stream == STREAM_MOM) ? "mom_" : "tbl_";
    if ($isunknown({data, last}))
      fail($sformatf("%s word with unknown bits: data %h last %b", name, data, last));
    if (stream == STREAM_MOM) begin
      if (model.mom_expect.size() == 0) begin
        fail($sformatf("unexpected mom_ word %h last %b", data, last));
        return;
      end
      item = model.mom_expect.pop_front();
      mom_words_checked++;
    end
    else begin
      if (model.tbl_expect.size() == 0) begin
        fail($sformatf("unexpected tbl_ word %h last %b", data, last));
        return;
      end
      item = model.tbl_expect.pop_front();
      tbl_words_checked++;
    end
    if (data !== item.data || last !== item.last)
      fail($sformatf("%s %s: expected %h last %b, seen %h last %b",
                     name, model.describe(item), item.data, item.last, data, last));
    if (item.ends_command) begin
      if (item.kind == TAG_TRAILER)
        flashes_checked++;
      if (item.kind == TAG_READBACK)
        readbacks_checked++;
      model.state = M_IDLE;
    end
  endfunction

  function automatic logic receiver_step(int stream, logic valid, logic [31:0] data, logic last,
                                         logic reset_now, logic ready_now);
    logic  may_arrive;
    string name;
    name = (stream == STREAM_MOM) ? "mom_" : "tbl_";

    // Ready driven so far: bit 0 is cycle t - 1 and bit 2 is cycle t - 3
    receiver_history[stream] = {receiver_history[stream][1:0], ready_now};

    if (reset_now) begin
      if (!receiver_in_reset[stream])
        receiver_reset_edge[stream] = cycle;
      receiver_in_reset[stream]  = 1'b1;
      receiver_occupancy[stream] = 0;
      // Words sampled at edges A to A + 2 are taken and dropped by the reset.
      // Section 11 gives these edges for the top's ports, and the slice's
      // valid flops are held to the same rule here.
      if (valid === 1'b1 && cycle > receiver_reset_edge[stream] + 2)
        fail($sformatf("%svalid high %0d edges into reset", name, cycle - receiver_reset_edge[stream]));
      return 1'b0;
    end
    receiver_in_reset[stream] = 1'b0;

    if (powered_up && $isunknown(valid))
      fail($sformatf("%svalid is unknown", name));

    if (valid === 1'b1 && cycle > receiver_reset_edge[stream] + 2) begin
      if (!receiver_history[stream][2])
        fail($sformatf("%svalid in a cycle whose ready two cycles earlier was low", name));
      receiver_occupancy[stream]++;
      if (receiver_occupancy[stream] > receiver_depth[stream])
        fail($sformatf("%sreceiver overrun: %0d words in a queue of %0d", name,
                       receiver_occupancy[stream], receiver_depth[stream]));
      check_word(stream, data, last);
    end

    // Consumer
    if (receiver_occupancy[stream] > 0
        && rng.chance(stream == STREAM_MOM ? RNG_MOM : RNG_TBL, receiver_drain[stream]))
      receiver_occupancy[stream]--;

    // Words that may still arrive: cycle t (ready in t - 2), t + 1 (ready in
    // t - 1) and t + 2 if ready is raised now
    may_arrive = receiver_occupancy[stream] + receiver_history[stream][1] + receiver_history[stream][0] + 1
                 <= receiver_depth[stream];
    return may_arrive && !receiver_hold[stream]
           && !rng.chance(stream == STREAM_MOM ? RNG_MOM : RNG_TBL, receiver_drop[stream]);
  endfunction

  always @(posedge clk_cal) begin : mom_receiver
    if (model != null)
      next_mom_ready = receiver_step(STREAM_MOM, mom_valid, mom_data, mom_last, !rst_cal_n, mom_ready);
  end

  always @(posedge clk_cal) begin : tbl_receiver
    if (model != null)
      next_tbl_ready = receiver_step(STREAM_TBL, tbl_valid, tbl_data, tbl_last, !rst_cal_n, tbl_ready);
  end

  // Mode 0 is always ready, 1 stalls at random, 2 stalls most of the time
  function automatic void set_receivers(int mode);
    for (int stream = 0; stream < 2; stream++) begin
      receiver_hold[stream] = 1'b0;
      case (mode)
        0 : begin
          receiver_depth[stream] = 4;
          receiver_drain[stream] = 100;
          receiver_drop[stream]  = 0;
        end
        1 : begin
          receiver_depth[stream] = rng.between(RNG_MAIN, 3, 8);
          receiver_drain[stream] = rng.between(RNG_MAIN, 30, 90);
          receiver_drop[stream]  = rng.between(RNG_MAIN, 0, 40);
        end
        default : begin
          receiver_depth[stream] = 3;
          receiver_drain[stream] = rng.between(RNG_MAIN, 5, 30);
          receiver_drop[stream]  = rng.between(RNG_MAIN, 20, 70);
        end
      endcase
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------------

  always @(posedge clk_cal) begin : watchdog
    if (cycle > MAX_CYCLES) begin
      fail($sformatf("watchdog: run still going after %0d cycles", MAX_CYCLES));
      finish_run();
    end
  end

  // ----------------------------------------------------------------------------
  // Test sequences
  // ----------------------------------------------------------------------------

  // The sequences are methods of one class, so that each is built once and
  // not copied into every place that calls it.
  class slice_tests;

    // --------------------------------------------------------------------------
    // Sequencing helpers
    // --------------------------------------------------------------------------

    // The test sequence acts on falling edges, so the driver and the receivers
    // see a whole step of it at the next rising edge.
    task cycles(int count);
      repeat (count) @(negedge clk_cal);
    endtask

    task cfg(logic [11:0] addr, logic [31:0] data);
      cfg_item_t item;
      item.addr = addr;
      item.data = data;
      cfg_queue.push_back(item);
    endtask

    task command(logic [3:0] code, logic [14:0] argument = 15'd0);
      cfg(CFG_COMMAND, {1'b0, argument, 12'd0, code});
    endtask

    task wait_sent(string what, int limit = 50000);
      int waited;
      waited = 0;
      while (cfg_queue.size() != 0 || hit_queue.size() != 0) begin
        cycles(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("timeout after %0d cycles sending %s (%0d beats left, hit_ready %b)",
                         waited, what, hit_queue.size(), hit_ready));
          finish_run();
        end
      end
    endtask

    task wait_idle(string what, int limit = 60000);
      int waited;
      wait_sent(what);
      waited = 0;
      while (model.state != M_IDLE || model.mom_expect.size() != 0 || model.tbl_expect.size() != 0) begin
        cycles(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("timeout after %0d cycles waiting for %s: %0d mom_ and %0d tbl_ words missing",
                         waited, what, model.mom_expect.size(), model.tbl_expect.size()));
          finish_run();
        end
      end
    endtask

    // Waits until at most left words of a stream are still expected
    task wait_words(int stream, int left, string what, int limit = 60000);
      int waited;
      waited = 0;
      while ((stream == STREAM_MOM ? model.mom_expect.size() : model.tbl_expect.size()) > left) begin
        cycles(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("timeout after %0d cycles waiting for %s", waited, what));
          finish_run();
        end
      end
    endtask

    task write_registers(logic [6:0] base, logic [15:0] m0_min, logic [15:0] n_min,
                         logic [2:0] gain, logic frozen, logic [6:0] last_pixel);
      cfg(CFG_PASS_BASE,  {25'd0, base});
      cfg(CFG_M0_MIN,     {16'd0, m0_min});
      cfg(CFG_N_MIN,      {16'd0, n_min});
      cfg(CFG_GAIN_SHIFT, {29'd0, gain});
      cfg(CFG_FROZEN,     {31'd0, frozen});
      cfg(CFG_LAST_PIXEL, {25'd0, last_pixel});
    endtask

    task clear_banks();
      command(CMD_CLEAR);
      wait_idle("CLEAR acknowledgement");
    endtask

    task init_tables(logic [14:0] offset);
      command(CMD_INIT, offset);
      wait_idle("INIT acknowledgement");
    endtask

    task readback();
      command(CMD_READBACK);
      wait_idle("READBACK");
    endtask

    task setup_slice(logic [6:0] base, logic [14:0] offset);
      write_registers(base, 16'd4, 16'd16, 3'd2, 1'b0, 7'd127);
      clear_banks();
      init_tables(offset);
    endtask

    task load_row(int p, logic [7:0] row [32]);
      for (int w = 0; w < 8; w++)
        cfg(CFG_WIDTH_ROW + 12'(8 * p + w), {row[4 * w + 3], row[4 * w + 2], row[4 * w + 1], row[4 * w]});
    endtask

    task load_random_row(int p, int low, int high);
      logic [7:0] row [32];
      for (int c = 0; c < 32; c++)
        row[c] = 8'(rng.between(RNG_MAIN, low, high));
      load_row(p, row);
    endtask

    task arm();
      command(CMD_ARM);
      wait_sent("ARM");
    endtask

    task push_beat(logic [1:0] valid, logic [23:0] lane0, logic [23:0] lane1);
      beat_t beat;
      beat.valid = valid;
      beat.word  = {lane1, lane0};
      beat.mark  = 1'b0;
      hit_queue.push_back(beat);
    endtask

    task push_mark();
      beat_t beat;
      beat.valid = 2'b00;
      beat.word  = {LANE_EMPTY, LANE_EMPTY};
      beat.mark  = 1'b1;
      hit_queue.push_back(beat);
    endtask

    task push_idle_beats(int count);
      for (int k = 0; k < count; k++)
        push_beat(2'b00, LANE_EMPTY, LANE_EMPTY);
    endtask

    task end_flash(string what);
      push_mark();
      wait_idle(what);
    endtask

    task push_random_beats(int count, int return_percent, int outside_percent, int mark_percent,
                           int pixel_low = 0, int pixel_high = PIXELS - 1);
      logic [1:0] valid;
      for (int k = 0; k < count; k++) begin
        valid = 2'(rng.between(RNG_MAIN, 1, 3));
        push_beat(valid,
                  model.random_hit(return_percent, outside_percent, mark_percent, pixel_low, pixel_high),
                  model.random_hit(return_percent, outside_percent, mark_percent, pixel_low, pixel_high));
      end
    endtask

    // --------------------------------------------------------------------------
    // Workload run
    // --------------------------------------------------------------------------

    localparam int LOAD_RETURN          = 0;
    localparam int LOAD_AMBIENT         = 1;
    localparam int LOAD_AMBIENT_RANDOM  = 2;
    localparam int LOAD_HOT_PIXEL       = 3;
    localparam int LOAD_RANDOM_RETURN   = 4;
    localparam int LOAD_SAME_BIN        = 5;
    localparam int LOAD_SAME_WORD       = 6;
    localparam int LOAD_SAME_CODE_WORD  = 7;

    int load_step;
    int hot_pixel;
    int hot_bin;
    int hot_fine;

    task push_load_beat(int load);
      int p0;
      int p1;
      case (load)
        LOAD_RETURN : begin
          // lane 0 pixel 2k, lane 1 pixel 2k + 1: the four fine banks in turn
          p0 = (2 * load_step) % PIXELS;
          p1 = (2 * load_step + 1) % PIXELS;
          push_beat(2'b11, model.return_hit(p0, rng.below(RNG_MAIN, 64)),
                    model.return_hit(p1, rng.below(RNG_MAIN, 64)));
        end
        LOAD_AMBIENT : begin
          // one hit a beat, pixels of alternating parity, lanes in turn
          p0 = load_step % PIXELS;
          if (load_step % 2 == 0)
            push_beat(2'b01, model.ambient_hit(p0, rng.below(RNG_MAIN, 32)), LANE_EMPTY);
          else
            push_beat(2'b10, LANE_EMPTY, model.ambient_hit(p0, rng.below(RNG_MAIN, 32)));
        end
        LOAD_AMBIENT_RANDOM : begin
          p0 = rng.below(RNG_MAIN, PIXELS);
          if (load_step % 2 == 0)
            push_beat(2'b01, model.ambient_hit(p0, rng.below(RNG_MAIN, 32)), LANE_EMPTY);
          else
            push_beat(2'b10, LANE_EMPTY, model.ambient_hit(p0, rng.below(RNG_MAIN, 32)));
        end
        LOAD_HOT_PIXEL : begin
          push_beat(2'b11, model.return_hit(hot_pixel, rng.below(RNG_MAIN, 64)),
                    model.return_hit(hot_pixel, rng.below(RNG_MAIN, 64)));
        end
        LOAD_RANDOM_RETURN : begin
          push_beat(2'b11, model.return_hit(rng.below(RNG_MAIN, PIXELS), rng.below(RNG_MAIN, 64)),
                    model.return_hit(rng.below(RNG_MAIN, PIXELS), rng.below(RNG_MAIN, 64)));
        end
        LOAD_SAME_BIN : begin
          push_beat(2'b11, model.return_hit(hot_pixel, hot_bin), model.return_hit(hot_pixel, hot_bin));
        end
        LOAD_SAME_CODE_WORD : begin
          // one ambient hit a beat, lanes in turn, every hit in one word
          p0 = (hot_fine & ~3) + int'(rng.below(RNG_MAIN, 4));
          if (load_step % 2 == 0)
            push_beat(2'b01, model.ambient_hit(hot_pixel, p0), LANE_EMPTY);
          else
            push_beat(2'b10, LANE_EMPTY, model.ambient_hit(hot_pixel, p0));
        end
        default : begin
          // both lanes and every beat in one word, bins in turn within it
          push_beat(2'b11, model.return_hit(hot_pixel, (hot_bin & ~3) + (load_step % 4)),
                    model.return_hit(hot_pixel, (hot_bin & ~3) + ((load_step + 1) % 4)));
        end
      endcase
      load_step++;
    endtask

    // Offers a load without pause and measures accepted increments a cycle
    // over a window after the warm-up
    task offer_load(int load, string figure, output real ipc, input int window = WINDOW);
      longint first_cycle;
      longint first_hits;
      longint first_beats;
      logic   starved;
      load_step = 0;
      starved   = 1'b0;
      first_beats = beats_sent;
      while (beats_sent - first_beats < WARM_UP) begin
        while (hit_queue.size() < 32)
          push_load_beat(load);
        cycles(1);
      end
      first_cycle = cycle;
      first_hits  = hits_sent;
      repeat (window) begin
        while (hit_queue.size() < 32)
          push_load_beat(load);
        cycles(1);
        if (hit_queue.size() == 0)
          starved = 1'b1;
      end
      ipc = real'(hits_sent - first_hits) / real'(cycle - first_cycle);
      if (starved)
        fail($sformatf("bench: the %s load ran dry inside its window", figure));
    endtask

    // One load in a flash of its own, then the records
    task measure_load(int load, string figure, output real ipc);
      arm();
      offer_load(load, figure, ipc);
      $display("FIGURE %s %.3f", figure, ipc);
      end_flash($sformatf("records after the %s load", figure));
    endtask

    task run_workload();
      real ipc;
      setup_slice(7'd0, 15'(rng.between(RNG_MAIN, 0, 15'h7F00)));
      set_receivers(1);
      round_trip      = 16;
      hit_gap_percent = 0;

      measure_load(LOAD_RETURN, "return_ipc", ipc);
      if (ipc < 2.0)
        fail($sformatf("return_ipc %.3f is below the required 2.0", ipc));

      measure_load(LOAD_AMBIENT, "ambient_ipc", ipc);
      if (ipc < 1.0)
        fail($sformatf("ambient_ipc %.3f is below the required 1.0", ipc));

      measure_load(LOAD_AMBIENT_RANDOM, "ambient_random_ipc", ipc);

      hot_pixel = rng.below(RNG_MAIN, PIXELS);
      measure_load(LOAD_HOT_PIXEL, "hot_pixel_ipc", ipc);

      measure_load(LOAD_RANDOM_RETURN, "random_return_ipc", ipc);

      readback();
    endtask

    // --------------------------------------------------------------------------
    // Ordering run
    // --------------------------------------------------------------------------

    task run_ordering();
      int   p;
      int   bin;
      int   fine;
      real  ipc;
      logic [7:0] row [32];

      setup_slice(7'd0, 15'(rng.between(RNG_MAIN, 0, 15'h7F00)));
      set_receivers(1);
      round_trip      = rng.between(RNG_MAIN, 1, 16);
      hit_gap_percent = 0;
      $display("NOTE round trip %0d cycles", round_trip);

      // Both lanes on one word and on one bin, then back-to-back beats on one
      // bin and on the word just written, at gaps of 0 to 5 idle beats
      arm();
      for (int k = 0; k < 24; k++) begin
        p   = rng.below(RNG_MAIN, PIXELS);
        bin = rng.below(RNG_MAIN, 64);
        push_beat(2'b11, model.return_hit(p, bin), model.return_hit(p, bin ^ 1));
        push_beat(2'b11, model.return_hit(p, bin), model.return_hit(p, bin));
        fine = rng.below(RNG_MAIN, 32);
        push_beat(2'b11, model.ambient_hit(p, fine), model.ambient_hit(p, fine ^ 2));
        push_beat(2'b11, model.ambient_hit(p, fine), model.ambient_hit(p, fine));
      end
      for (int gap = 0; gap <= 5; gap++) begin
        for (int k = 0; k < 8; k++) begin
          p   = rng.below(RNG_MAIN, PIXELS);
          bin = rng.below(RNG_MAIN, 64);
          push_beat(2'b01, model.return_hit(p, bin), LANE_EMPTY);
          push_idle_beats(gap);
          push_beat(2'b10, LANE_EMPTY, model.return_hit(p, bin));
          push_idle_beats(gap);
          push_beat(2'b11, model.return_hit(p, bin ^ 2), model.return_hit(p, bin ^ 3));
          push_idle_beats(gap);
          push_beat(2'b01, model.return_hit(p, bin ^ 1), LANE_EMPTY);
          fine = rng.below(RNG_MAIN, 32);
          push_beat(2'b01, model.ambient_hit(p, fine), LANE_EMPTY);
          push_idle_beats(gap);
          push_beat(2'b11, model.ambient_hit(p, fine ^ 1), model.ambient_hit(p, fine));
          push_idle_beats(gap);
        end
      end
      end_flash("records after same-word and same-bin hits");

      // A sustained stream to one bin and to one word must not stall
      hot_pixel = rng.below(RNG_MAIN, PIXELS);
      hot_bin   = rng.below(RNG_MAIN, 64);
      measure_load(LOAD_SAME_BIN, "same_bin_ipc", ipc);
      if (ipc < 2.0)
        fail($sformatf("back-to-back hits to one bin stalled: same_bin_ipc %.3f", ipc));
      measure_load(LOAD_SAME_WORD, "same_word_ipc", ipc);
      if (ipc < 2.0)
        fail($sformatf("back-to-back hits to one word stalled: same_word_ipc %.3f", ipc));

      // Mark straight behind a full queue on one fine bank, then on one
      // code-density bank
      for (int bank = 0; bank < 6; bank++) begin
        round_trip = (bank % 2 == 0) ? 16 : rng.between(RNG_MAIN, 1, 16);
        arm();
        for (int k = 0; k < 600; k++) begin
          if (bank < 4) begin
            p = 4 * rng.below(RNG_MAIN, PIXELS / 4) + bank;
            push_beat(2'b11, model.return_hit(p, rng.below(RNG_MAIN, 64)),
                      model.return_hit(p, rng.below(RNG_MAIN, 64)));
          end
          else begin
            p = 2 * rng.below(RNG_MAIN, PIXELS / 2) + bank - 4;
            push_beat(2'b11, model.ambient_hit(p, rng.below(RNG_MAIN, 32)),
                      model.ambient_hit(p, rng.below(RNG_MAIN, 32)));
          end
        end
        end_flash($sformatf("records after a full queue on bank %0d", bank));
      end

      // Hits straight after the mark are dropped, and none of them show up in
      // the next flash either
      round_trip = rng.between(RNG_MAIN, 1, 16);
      arm();
      push_random_beats(300, 60, 10, 10);
      push_mark();
      push_random_beats(400, 60, 10, 10);
      wait_idle("records with hits behind the mark");
      cycles(100);
      arm();
      push_random_beats(50, 60, 10, 10);
      end_flash("records of the flash after the dropped hits");

      // Pixels 0 to 127 with pass base 0 and 64; over 255 outside hits saturate
      // the trailer's count
      for (int base = 0; base < 128; base += 64) begin
        cfg(CFG_PASS_BASE, base);
        arm();
        for (int k = 0; k < 200; k++)
          push_beat(2'b11,
                    model.word_of(rng.below(RNG_MAIN, 128), 15'(rng.draw(RNG_MAIN)), rng.chance(RNG_MAIN, 20)),
                    model.word_of(rng.below(RNG_MAIN, 128), 15'(rng.draw(RNG_MAIN)), rng.chance(RNG_MAIN, 20)));
        end_flash($sformatf("records with pixels 0 to 127 at base %0d", base));
        arm();
        for (int k = 0; k < 64; k++)
          push_beat(2'b11, model.word_of(model.outside_pixel(), 15'(rng.draw(RNG_MAIN)), 1'b0),
                    model.random_hit(50, 50, 0, 0, PIXELS - 1));
        end_flash($sformatf("records at base %0d with few outside hits", base));
      end
      cfg(CFG_PASS_BASE, 0);
      arm();
      push_random_beats(400, 20, 80, 30);
      end_flash("records with over 255 outside hits");

      // Marked words: return, ambient and outside, both lanes
      arm();
      push_random_beats(500, 50, 10, 50);
      end_flash("records with marked words");

      // Hit word 24'hFFFFFF in lane 1 is pixel 127, marked: a hit at base 64
      cfg(CFG_PASS_BASE, 64);
      cfg(CFG_OFFSET_SET + 12'd63, 32'h7FE0);
      arm();
      for (int k = 0; k < 20; k++)
        push_beat(2'b10, LANE_EMPTY, 24'hFFFFFF);
      push_random_beats(20, 50, 20, 20);
      end_flash("records with 24'hFFFFFF hit words");

      // The first beat in the cycle after ARM counts, and so does a mark that
      // follows the last hit beat at once
      cfg(CFG_PASS_BASE, 0);
      wait_sent("base write");
      command(CMD_ARM);
      push_random_beats(3, 100, 0, 0);
      push_mark();
      wait_idle("records of hits right after ARM");

      // Marks and commands where they are ignored
      push_mark();
      push_idle_beats(20);
      wait_sent("a mark in IDLE");
      cycles(300);
      arm();
      push_random_beats(200, 60, 10, 10);
      command(CMD_CLEAR);
      command(CMD_INIT, 15'h1234);
      command(CMD_READBACK);
      command(CMD_ARM);
      for (int k = 0; k < 8; k++)
        cfg(CFG_WIDTH_ROW + 12'(8 * 5 + k), 32'hFFFFFFFF);
      push_random_beats(200, 60, 10, 10);
      end_flash("records after commands during COUNT");
      readback();

      // Commands during a sweep, while mom_ is held back
      arm();
      push_random_beats(300, 60, 10, 10);
      push_mark();
      wait_sent("hits before the held sweep");
      wait_words(STREAM_MOM, RECORD_WORDS - 20, "the first records of the held sweep");
      receiver_hold[STREAM_MOM] = 1'b1;
      cycles(50);
      command(CMD_READBACK);
      command(CMD_INIT, 15'h0ABC);
      command(CMD_CLEAR);
      for (int k = 0; k < 8; k++)
        cfg(CFG_WIDTH_ROW + 12'(8 * 9 + k), 32'h01010101);
      cycles(200);
      receiver_hold[STREAM_MOM] = 1'b0;
      wait_idle("records of the held sweep");
      readback();

      // Unlisted addresses and command codes write nothing
      for (int k = 0; k < 40; k++) begin
        case (rng.below(RNG_MAIN, 3))
          0       : cfg(12'(rng.between(RNG_MAIN, 12'h007, 12'h0FF)), rng.draw(RNG_MAIN));
          1       : cfg(12'(rng.between(RNG_MAIN, 12'h140, 12'h17F)), rng.draw(RNG_MAIN));
          default : cfg(12'(rng.between(RNG_MAIN, 12'h1C0, 12'h1FF)), rng.draw(RNG_MAIN));
        endcase
      end
      for (int k = 0; k < 8; k++)
        cfg(12'(rng.between(RNG_MAIN, 12'h400, 12'hFFF)), rng.draw(RNG_MAIN));
      command(4'd0);
      command(4'd5);
      command(4'd15);
      cycles(100);
      readback();
      arm();
      push_random_beats(200, 60, 10, 10);
      end_flash("records after unlisted writes");

      // Width rows loaded between flashes, and hits in IDLE. A hit sent just
      // before ARM may still be queued when ARM arrives, a case the
      // specification leaves open, so these hits end 200 cycles ahead of it.
      for (int k = 0; k < 6; k++) begin
        for (int c = 0; c < 32; c++)
          row[c] = 8'(rng.draw(RNG_MAIN));
        load_row(rng.below(RNG_MAIN, PIXELS), row);
      end
      push_random_beats(100, 60, 10, 10);
      wait_sent("hits in IDLE");
      cycles(200);
      readback();
      arm();
      push_random_beats(100, 60, 10, 10);
      end_flash("records of the flash after hits in IDLE");
    endtask

    // --------------------------------------------------------------------------
    // Saturation run
    // --------------------------------------------------------------------------

    task run_saturation();
      int p;
      int fine;
      int bin;
      setup_slice(7'd0, 15'(rng.between(RNG_MAIN, 0, 15'h7F00)));
      set_receivers(0);
      round_trip      = rng.between(RNG_MAIN, 1, 16);
      hit_gap_percent = 0;

      // 66,000 hits to one fine bin and to one code, with a few around them
      p    = rng.below(RNG_MAIN, PIXELS);
      bin  = rng.below(RNG_MAIN, 64);
      fine = rng.below(RNG_MAIN, 32);
      arm();
      for (int k = 0; k < 33000; k++) begin
        push_beat(2'b11, model.return_hit(p, bin), model.return_hit(p, bin));
        if (k % 4096 == 0) begin
          push_beat(2'b11, model.return_hit(p, bin ^ 1), model.ambient_hit(p, fine ^ 1));
          wait_sent("saturating hits", 40000);
        end
      end
      for (int k = 0; k < 33000; k++) begin
        push_beat(2'b11, model.ambient_hit(p ^ 1, fine), model.ambient_hit(p ^ 1, fine));
        if (k % 4096 == 0)
          wait_sent("saturating hits", 40000);
      end
      end_flash("records of saturated counts");

      // The banks are clear again after the sweep
      arm();
      push_random_beats(100, 50, 10, 10);
      end_flash("records after saturation");
    endtask

    // --------------------------------------------------------------------------
    // Code density run
    // --------------------------------------------------------------------------

    int          density_weight [PIXELS][32];
    logic [23:0] word_pool [$];

    task pool_density(int p, int total);
      int count [32];
      int weight_sum;
      int given;
      int c;
      weight_sum = 0;
      for (int code = 0; code < 32; code++)
        weight_sum += density_weight[p][code];
      given = 0;
      for (int code = 0; code < 32; code++) begin
        count[code] = (total * density_weight[p][code]) / weight_sum;
        given += count[code];
      end
      // The rounding remainder goes one count each to the lowest codes
      for (c = 0; given < total; c++) begin
        count[c]++;
        given++;
      end
      for (int code = 0; code < 32; code++)
        for (int k = 0; k < count[code]; k++)
          word_pool.push_back(model.ambient_hit(p, code));
    endtask

    task pool_returns(int p, int total);
      int center;
      center = rng.between(RNG_MAIN, 8, 55);
      for (int k = 0; k < total; k++)
        word_pool.push_back(model.return_hit(p, (center + int'(rng.below(RNG_MAIN, 17)) - 8) & 63));
    endtask

    // Shuffles the pool, so that pixels and codes arrive mixed, and sends it
    // two words a beat
    task send_pool();
      logic [23:0] swap;
      int          other;
      for (int k = word_pool.size() - 1; k > 0; k--) begin
        other = rng.below(RNG_MAIN, k + 1);
        swap = word_pool[k];
        word_pool[k] = word_pool[other];
        word_pool[other] = swap;
      end
      while (word_pool.size() > 1) begin
        swap = word_pool.pop_front();
        push_beat(2'b11, swap, word_pool.pop_front());
      end
      if (word_pool.size() == 1)
        push_beat(2'b01, word_pool.pop_front(), LANE_EMPTY);
    endtask

    task density_flash(string what, int n_target [PIXELS], int m0_target [PIXELS]);
      arm();
      for (int p = 0; p < PIXELS; p++) begin
        pool_density(p, n_target[p]);
        pool_returns(p, m0_target[p]);
      end
      send_pool();
      end_flash(what);
    endtask

    task run_density();
      int   n_target  [PIXELS];
      int   m0_target [PIXELS];
      int   gains     [4];
      logic [7:0] row [32];

      set_receivers(1);
      round_trip      = rng.between(RNG_MAIN, 1, 16);
      hit_gap_percent = 10;

      // INIT and read-back under random tbl_ stalls
      write_registers(7'd64, 16'd20, 16'd64, 3'd1, 1'b0, 7'd127);
      clear_banks();
      init_tables(15'(rng.between(RNG_MAIN, 0, 15'h7F00)));
      set_receivers(2);
      readback();
      set_receivers(1);

      // Width rows at the clamps: all 0 and all 255
      for (int c = 0; c < 32; c++)
        row[c] = 8'd0;
      load_row(10, row);
      for (int c = 0; c < 32; c++)
        row[c] = 8'd255;
      load_row(11, row);
      load_random_row(12, 0, 255);
      readback();

      // A known nonuniform code density: every fourth code 50% wide, every
      // seventh 40% narrow, and a ramp that differs from pixel to pixel
      for (int p = 0; p < PIXELS; p++)
        for (int c = 0; c < 32; c++)
          density_weight[p][c] = 20 + ((c % 4 == 0) ? 10 : 0) - ((c % 7 == 3) ? 8 : 0) + ((c + p) % 5);

      // Pixel classes: N = 0, N just under, at and over N_MIN, M0 just under
      // and at M0_MIN, M0 = 0, and the rest above both
      for (int p = 0; p < PIXELS; p++) begin
        n_target[p]  = 100;
        m0_target[p] = 24;
      end
      n_target[0]  = 0;
      n_target[1]  = 63;
      n_target[2]  = 64;
      n_target[3]  = 65;
      m0_target[4] = 19;
      m0_target[5] = 20;
      m0_target[6] = 0;
      n_target[10] = 300;
      n_target[11] = 300;

      // Repeated flashes with the same density: the worst residual falls
      cfg(CFG_GAIN_SHIFT, 1);
      for (int flash = 0; flash < 4; flash++) begin
        density_flash($sformatf("records of density flash %0d", flash), n_target, m0_target);
        $display("NOTE density flash %0d: worst residual of pixel 10 %0d, pixel 11 %0d, pixel 20 %0d",
                 flash, model.sweep_worst[10], model.sweep_worst[11], model.sweep_worst[20]);
        readback();
      end

      // FROZEN keeps every row
      cfg(CFG_FROZEN, 1);
      density_flash("records of a frozen flash", n_target, m0_target);
      readback();
      cfg(CFG_FROZEN, 0);

      // LAST_PIXEL below the group's last pixel, and gain shifts up to 7
      gains[0] = 0;
      gains[1] = 3;
      gains[2] = 5;
      gains[3] = 7;
      for (int flash = 0; flash < 4; flash++) begin
        cfg(CFG_GAIN_SHIFT, gains[flash]);
        cfg(CFG_LAST_PIXEL, 64 + rng.between(RNG_MAIN, 20, 62));
        for (int p = 0; p < PIXELS; p++) begin
          n_target[p]  = rng.between(RNG_MAIN, 50, 120);
          m0_target[p] = rng.between(RNG_MAIN, 15, 30);
        end
        if (flash == 1) begin
          load_random_row(7, 0, 30);
          load_random_row(8, 225, 255);
        end
        density_flash($sformatf("records with gain shift %0d", gains[flash]), n_target, m0_target);
      end
      readback();

      // N_MIN = 0 still needs N > 0, and M0_MIN = 0 still needs M0 > 0
      cfg(CFG_N_MIN, 0);
      cfg(CFG_M0_MIN, 0);
      cfg(CFG_LAST_PIXEL, 127);
      for (int p = 0; p < PIXELS; p++) begin
        n_target[p]  = (p % 3 == 0) ? 0 : rng.between(RNG_MAIN, 1, 40);
        m0_target[p] = (p % 5 == 0) ? 0 : rng.between(RNG_MAIN, 1, 10);
      end
      density_flash("records with N_MIN and M0_MIN at 0", n_target, m0_target);
      readback();

      // INIT again sets every width back to 128
      init_tables(15'(rng.draw(RNG_MAIN)));
      readback();
    endtask

    // --------------------------------------------------------------------------
    // Reset run
    // --------------------------------------------------------------------------

    // After a reset the slice must offer no stale word, raise hit_ready and
    // take a cfg write and a beat in the first cycle after the release edge
    // (the first edge that samples rst_cal_n high). Section 11 sets this for
    // the top's ports only, and the slice is held to the same rule here.
    task recover_from_reset(int scenario);
      int   first;
      logic [15:0] m0_min;
      logic [6:0]  last_pixel;
      logic [14:0] offset;

      first      = rng.below(RNG_MAIN, 3);
      m0_min     = 16'(rng.between(RNG_MAIN, 2, 30));
      last_pixel = 7'(rng.between(RNG_MAIN, 20, 127));
      cfg_gap_percent = 0;
      hit_gap_percent = 0;
      case (first)
        0       : cfg(CFG_M0_MIN, m0_min);
        1       : cfg(CFG_LAST_PIXEL, last_pixel);
        default : cfg(CFG_PASS_BASE, 64);
      endcase
      $display("NOTE first write after reset: %s", (first == 0) ? $sformatf("M0_MIN = %0d", m0_min)
                                                   : (first == 1) ? $sformatf("LAST_PIXEL = %0d", last_pixel)
                                                   : "PASS_BASE = 64");
      push_random_beats(4, 60, 10, 10);

      // The release edge is the next rising edge
      rst_cal_n = 1'b1;
      cycles(64);
      if (hit_ready_rise_edge < release_edge) begin
        fail($sformatf("hit_ready still low 64 cycles after reset (scenario %0d)", scenario));
        finish_run();
      end
      wait_sent("first accesses after reset");
      if (error_count == 0 && model.mom_expect.size() + model.tbl_expect.size() != 0)
        fail("bench: expectations left after reset");

      // Setup, leaving the first register as written in the first cycle
      offset = 15'(rng.between(RNG_MAIN, 0, 15'h7F00));
      if (first != 0)
        cfg(CFG_M0_MIN, m0_min);
      if (first != 1)
        cfg(CFG_LAST_PIXEL, 64 + last_pixel[5:0]);
      if (first != 2)
        cfg(CFG_PASS_BASE, 64);
      cfg(CFG_N_MIN, 16'(rng.between(RNG_MAIN, 1, 20)));
      cfg(CFG_GAIN_SHIFT, rng.below(RNG_MAIN, 8));
      cfg(CFG_FROZEN, rng.chance(RNG_MAIN, 20));
      cfg_gap_percent = 10;
      clear_banks();
      init_tables(offset);
      load_random_row(rng.below(RNG_MAIN, PIXELS), 0, 255);

      // A whole flash with records and a read-back
      hit_gap_percent = 10;
      arm();
      push_random_beats(rng.between(RNG_MAIN, 100, 500), 50, 10, 10);
      end_flash($sformatf("records of the flash after reset scenario %0d", scenario));
      readback();
    endtask

    task run_reset();
      int scenario;
      int length;
      int count;

      set_receivers(1);
      round_trip = rng.between(RNG_MAIN, 1, 16);

      for (int trial = 0; trial < 16; trial++) begin
        scenario = trial % 8;
        length   = (trial < 8) ? 4 : rng.between(RNG_MAIN, 4, 12);
        set_receivers(1 + rng.below(RNG_MAIN, 2));
        round_trip      = rng.between(RNG_MAIN, 1, 16);
        hit_gap_percent = rng.between(RNG_MAIN, 0, 30);

        case (scenario)
          0 : begin
            // a packet of configuration writes: offsets and width rows
            for (int p = 0; p < PIXELS; p++) begin
              cfg(CFG_OFFSET_SET + 12'(p), rng.draw(RNG_MAIN));
              load_random_row(p, 0, 255);
            end
            cycles(rng.between(RNG_MAIN, 1, 400));
          end
          1 : begin
            // hit traffic in COUNT
            arm();
            push_random_beats(2000, 50, 10, 10);
            cycles(rng.between(RNG_MAIN, 1, 600));
          end
          2 : begin
            // a sweep
            arm();
            push_random_beats(200, 50, 10, 10);
            push_mark();
            wait_sent("hits before the sweep");
            count = rng.between(RNG_MAIN, 1, RECORD_WORDS - 2);
            wait_words(STREAM_MOM, RECORD_WORDS - count, "records before the reset");
            cycles(rng.below(RNG_MAIN, 4));
          end
          3 : begin
            // a read-back
            command(CMD_READBACK);
            wait_sent("READBACK");
            count = rng.between(RNG_MAIN, 0, TABLE_WORDS - 2);
            wait_words(STREAM_TBL, TABLE_WORDS - count, "read-back words before the reset");
            cycles(rng.below(RNG_MAIN, 4));
          end
          4 : begin
            // a CLEAR
            command(CMD_CLEAR);
            cycles(rng.between(RNG_MAIN, 1, 200));
          end
          5 : begin
            // an INIT
            command(CMD_INIT, 15'(rng.draw(RNG_MAIN)));
            cycles(rng.between(RNG_MAIN, 1, 60));
          end
          6 : begin
            // the drain straight after the mark, at full load on one bank
            arm();
            for (int k = 0; k < 300; k++)
              push_beat(2'b11, model.return_hit(4 * rng.below(RNG_MAIN, 16), rng.below(RNG_MAIN, 64)),
                        model.return_hit(4 * rng.below(RNG_MAIN, 16), rng.below(RNG_MAIN, 64)));
            push_mark();
            wait_sent("hits before the drain");
            cycles(rng.below(RNG_MAIN, 8));
          end
          default : begin
            // quiet IDLE
            cycles(rng.between(RNG_MAIN, 1, 50));
          end
        endcase

        $display("NOTE reset trial %0d: scenario %0d, %0d cycles low at cycle %0d", trial, scenario, length, cycle);
        rst_cal_n = 1'b0;
        cycles(length);
        recover_from_reset(scenario);
      end
    endtask

    // --------------------------------------------------------------------------
    // Random stress run
    // --------------------------------------------------------------------------

    task run_stress();
      int          flashes;
      int          quiet_low;
      int          quiet_high;
      int          count;
      logic [11:0] addr;

      setup_slice(7'd0, 15'(rng.between(RNG_MAIN, 0, 15'h7F00)));
      flashes = 10;
      junk_lanes = 1'b1;

      for (int flash = 0; flash < flashes; flash++) begin
        set_receivers(rng.below(RNG_MAIN, 3));
        round_trip      = rng.between(RNG_MAIN, 1, 16);
        hit_gap_percent = rng.between(RNG_MAIN, 0, 60);
        cfg_gap_percent = rng.between(RNG_MAIN, 0, 50);

        // Registers, offsets and rows while IDLE
        if (rng.chance(RNG_MAIN, 30))
          cfg(CFG_PASS_BASE, rng.chance(RNG_MAIN, 50) ? 64 : 0);
        cfg(CFG_M0_MIN, rng.between(RNG_MAIN, 0, 24));
        cfg(CFG_N_MIN, rng.between(RNG_MAIN, 0, 24));
        cfg(CFG_GAIN_SHIFT, rng.below(RNG_MAIN, 8));
        cfg(CFG_FROZEN, rng.chance(RNG_MAIN, 25));
        cfg(CFG_LAST_PIXEL, rng.between(RNG_MAIN, 40, 127));
        count = rng.below(RNG_MAIN, 12);
        for (int k = 0; k < count; k++) begin
          addr = rng.chance(RNG_MAIN, 50) ? CFG_OFFSET_SET : CFG_OFFSET_ADD;
          cfg(addr + 12'(rng.below(RNG_MAIN, PIXELS)), rng.draw(RNG_MAIN));
        end
        count = rng.below(RNG_MAIN, 4);
        for (int k = 0; k < count; k++)
          load_random_row(rng.below(RNG_MAIN, PIXELS), 0, 255);
        if (rng.chance(RNG_MAIN, 15))
          init_tables(15'(rng.draw(RNG_MAIN)));
        if (rng.chance(RNG_MAIN, 15))
          clear_banks();
        wait_sent("setup writes");

        // Pixels quiet_low to quiet_high get no hits in this flash, so that
        // offset writes to them during COUNT cannot meet a hit in flight
        quiet_low  = rng.between(RNG_MAIN, 0, PIXELS - 8);
        quiet_high = quiet_low + 7;

        arm();
        count = rng.between(RNG_MAIN, 100, 1500);
        for (int k = 0; k < count; k++) begin
          if (rng.chance(RNG_MAIN, 3)) begin
            // a burst to one word
            hot_pixel = (quiet_high + 1 + int'(rng.below(RNG_MAIN, PIXELS - 8))) % PIXELS;
            hot_bin   = rng.below(RNG_MAIN, 64);
            for (int j = 0; j < 8; j++)
              push_beat(2'(rng.between(RNG_MAIN, 1, 3)),
                        model.return_hit(hot_pixel, (hot_bin & ~3) + rng.below(RNG_MAIN, 4), rng.chance(RNG_MAIN, 10)),
                        model.return_hit(hot_pixel, (hot_bin & ~3) + rng.below(RNG_MAIN, 4), rng.chance(RNG_MAIN, 10)));
          end
          else if (rng.below(RNG_MAIN, 2) == 0 && quiet_low > 0) begin
            push_random_beats(1, 50, 10, 10, 0, quiet_low - 1);
          end
          else if (quiet_high < PIXELS - 1) begin
            push_random_beats(1, 50, 10, 10, quiet_high + 1, PIXELS - 1);
          end
          else begin
            push_random_beats(1, 50, 10, 10, 0, quiet_low - 1);
          end
          if (k % 64 == 63) begin
            // Register and offset writes amid the hits, once most of the beats
            // before them are out
            while (hit_queue.size() > 16)
              cycles(1);
            if (rng.chance(RNG_MAIN, 30))
              cfg(rng.chance(RNG_MAIN, 50) ? CFG_OFFSET_SET + 12'(rng.between(RNG_MAIN, quiet_low, quiet_high))
                                           : CFG_OFFSET_ADD + 12'(rng.between(RNG_MAIN, quiet_low, quiet_high)),
                  rng.draw(RNG_MAIN));
            if (rng.chance(RNG_MAIN, 20))
              cfg(CFG_M0_MIN, rng.between(RNG_MAIN, 0, 24));
            if (rng.chance(RNG_MAIN, 20))
              cfg(CFG_N_MIN, rng.between(RNG_MAIN, 0, 24));
            if (rng.chance(RNG_MAIN, 10))
              cfg(CFG_FROZEN, rng.chance(RNG_MAIN, 25));
          end
        end
        push_mark();
        // hits behind the mark, sent while the sweep is still early
        if (rng.chance(RNG_MAIN, 50))
          push_random_beats(rng.between(RNG_MAIN, 1, 100), 50, 10, 10);
        wait_idle($sformatf("records of stress flash %0d", flash));
        cycles(rng.below(RNG_MAIN, 4));
        if (rng.chance(RNG_MAIN, 40))
          readback();
      end
      readback();
    endtask

    // --------------------------------------------------------------------------
    // Lane and merge run
    // --------------------------------------------------------------------------

    // F0 to F3 hold the pixels with p[1:0] = bank, C0 and C1 those with p[0]
    function int bank_pixel(int bank);
      if (bank < 4)
        return 4 * int'(rng.below(RNG_MAIN, PIXELS / 4)) + bank;
      return 2 * int'(rng.below(RNG_MAIN, PIXELS / 2)) + bank - 4;
    endfunction

    // A word of a fine bank holds bins 4g to 4g + 3 of its pixel, and a word of
    // a code-density bank holds fine codes 4g to 4g + 3
    function logic [23:0] lane_hit(int bank, int p, int group, int lane, logic mark);
      if (bank < 4)
        return model.return_hit(p, 4 * group + lane, mark);
      return model.ambient_hit(p, 4 * group + lane, mark);
    endfunction

    function int word_groups(int bank);
      return (bank < 4) ? 16 : 8;
    endfunction

    task wait_queue(int depth, string what, int limit = 20000);
      int waited;
      waited = 0;
      while (hit_queue.size() > depth) begin
        cycles(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("timeout after %0d cycles sending %s (%0d beats left, hit_ready %b)",
                         waited, what, hit_queue.size(), hit_ready));
          finish_run();
        end
      end
    endtask

    // Every lane of one word in each of the six banks counts past 2048, in
    // runs of same-word beats that lean on one lane. Most words are marked, so
    // each bank applies thousands of marked words in the flash.
    task lanes_flash();
      int   pixel [6];
      int   group [6];
      int   left  [6][4];
      int   total;
      int   bank;
      int   favourite;
      int   lane;
      int   run;
      int   sent;
      logic [23:0] words [2];

      total = 0;
      for (int b = 0; b < 6; b++) begin
        pixel[b] = bank_pixel(b);
        group[b] = rng.below(RNG_MAIN, word_groups(b));
        for (int l = 0; l < 4; l++) begin
          left[b][l] = rng.between(RNG_MAIN, 2100, 4200);
          total += left[b][l];
        end
      end

      arm();
      while (total > 0) begin
        bank = rng.below(RNG_MAIN, 6);
        while (left[bank][0] + left[bank][1] + left[bank][2] + left[bank][3] == 0)
          bank = (bank + 1) % 6;
        favourite = rng.below(RNG_MAIN, 4);
        run       = rng.between(RNG_MAIN, 1, 48);
        for (int k = 0; k < run && total > 0; k++) begin
          sent = 0;
          for (int h = 0; h < 2; h++) begin
            lane = rng.chance(RNG_MAIN, 60) ? favourite : int'(rng.below(RNG_MAIN, 4));
            for (int step = 0; step < 4 && left[bank][lane] == 0; step++)
              lane = (lane + 1) % 4;
            if (left[bank][lane] != 0) begin
              words[h] = lane_hit(bank, pixel[bank], group[bank], lane, rng.chance(RNG_MAIN, 70));
              left[bank][lane]--;
              total--;
              sent++;
            end
          end
          if (sent == 2)
            push_beat(2'b11, words[0], words[1]);
          else if (sent == 1)
            push_beat(2'b01, words[0], LANE_EMPTY);
        end
        wait_queue(256, "lane hits");
      end
      end_flash("records with every lane of every bank past 2048");
    endtask

    // The word whose bank address differs from that of pixel p, group g in one
    // bit. Fine banks take the address {p[5:2], g[3:0]}, code-density banks
    // {p[5:1], g[2:0]}.
    task neighbour_word(int bank, int p, int group, int bit_index, output int other_p, output int other_group);
      other_p     = p;
      other_group = group;
      if (bank < 4) begin
        if (bit_index < 4)
          other_group = group ^ (1 << bit_index);
        else
          other_p = p ^ (1 << (bit_index - 2));
      end
      else begin
        if (bit_index < 3)
          other_group = group ^ (1 << bit_index);
        else
          other_p = p ^ (1 << (bit_index - 2));
      end
    endtask

    // Both lanes draw from two words of a bank, or lane 1 from another bank,
    // with marks at random, so either lane's word meets the youngest queued
    // word of its bank with and without a mark.
    task merge_pair_run();
      int   bank   [2];
      int   pixel  [2][2];
      int   group  [2][2];
      int   length;
      int   pick;
      logic [1:0]  valid;
      logic [23:0] words [2];

      bank[0] = rng.below(RNG_MAIN, 6);
      bank[1] = rng.chance(RNG_MAIN, 25) ? int'(rng.below(RNG_MAIN, 6)) : bank[0];
      for (int h = 0; h < 2; h++) begin
        pixel[h][0] = bank_pixel(bank[h]);
        group[h][0] = rng.below(RNG_MAIN, word_groups(bank[h]));
        pick        = rng.below(RNG_MAIN, 4);
        if (pick < 2) begin
          neighbour_word(bank[h], pixel[h][0], group[h][0], rng.below(RNG_MAIN, 8), pixel[h][1], group[h][1]);
        end
        else begin
          pixel[h][1] = (pick == 2) ? pixel[h][0] : bank_pixel(bank[h]);
          group[h][1] = rng.below(RNG_MAIN, word_groups(bank[h]));
        end
      end
      if (bank[1] == bank[0] && rng.chance(RNG_MAIN, 50)) begin
        pixel[1] = pixel[0];
        group[1] = group[0];
      end
      length = rng.between(RNG_MAIN, 4, 40);
      for (int k = 0; k < length; k++) begin
        for (int h = 0; h < 2; h++) begin
          pick     = rng.below(RNG_MAIN, 2);
          words[h] = lane_hit(bank[h], pixel[h][pick], group[h][pick], rng.below(RNG_MAIN, 4),
                              rng.chance(RNG_MAIN, 50));
        end
        valid = rng.chance(RNG_MAIN, 80) ? 2'b11 : 2'(rng.between(RNG_MAIN, 1, 2));
        push_beat(valid, valid[0] ? words[0] : LANE_EMPTY, valid[1] ? words[1] : LANE_EMPTY);
      end
    endtask

    function logic [23:0] scattered_hit(int bank);
      return lane_hit(bank, bank_pixel(bank), rng.below(RNG_MAIN, word_groups(bank)), rng.below(RNG_MAIN, 4),
                      rng.chance(RNG_MAIN, 50));
    endfunction

    // Beats to scattered words of one bank fill its queue, and a stream that
    // leans on one lane of one word then piles onto the youngest entry.
    task merge_backlog_run();
      int bank;
      int pixel;
      int group;
      int favourite;
      int length;
      int lanes [2];

      bank   = rng.below(RNG_MAIN, 6);
      length = rng.between(RNG_MAIN, 2, 8);
      for (int k = 0; k < length; k++)
        push_beat(2'b11, scattered_hit(bank), scattered_hit(bank));

      pixel     = bank_pixel(bank);
      group     = rng.below(RNG_MAIN, word_groups(bank));
      favourite = rng.below(RNG_MAIN, 4);
      length    = rng.between(RNG_MAIN, 4, 32);
      for (int k = 0; k < length; k++) begin
        for (int h = 0; h < 2; h++)
          lanes[h] = rng.chance(RNG_MAIN, 85) ? favourite : int'(rng.below(RNG_MAIN, 4));
        push_beat(2'b11, lane_hit(bank, pixel, group, lanes[0], rng.chance(RNG_MAIN, 50)),
                  lane_hit(bank, pixel, group, lanes[1], rng.chance(RNG_MAIN, 50)));
      end
    endtask

    // Both lanes on two words of one bank whose addresses differ in one bit,
    // for every bit of every bank, so that a merge never joins the two
    task alias_flash();
      int         pixel [2];
      int         group [2];
      int         pick  [2];
      logic [1:0] valid;

      arm();
      for (int pass = 0; pass < 2; pass++) begin
        for (int bank = 0; bank < 6; bank++) begin
          for (int bit_index = 0; bit_index < 8; bit_index++) begin
            pixel[0] = bank_pixel(bank);
            group[0] = rng.below(RNG_MAIN, word_groups(bank));
            neighbour_word(bank, pixel[0], group[0], bit_index, pixel[1], group[1]);
            for (int k = 0; k < 64; k++) begin
              pick[0] = rng.below(RNG_MAIN, 2);
              pick[1] = rng.below(RNG_MAIN, 2);
              valid   = rng.chance(RNG_MAIN, 80) ? 2'b11 : 2'(rng.between(RNG_MAIN, 1, 2));
              push_beat(valid,
                        valid[0] ? lane_hit(bank, pixel[pick[0]], group[pick[0]], rng.below(RNG_MAIN, 4),
                                            rng.chance(RNG_MAIN, 50))
                                 : LANE_EMPTY,
                        valid[1] ? lane_hit(bank, pixel[pick[1]], group[pick[1]], rng.below(RNG_MAIN, 4),
                                            rng.chance(RNG_MAIN, 50))
                                 : LANE_EMPTY);
            end
            wait_queue(64, "hits to neighbouring words");
          end
        end
      end
      end_flash("records of hits to words one address bit apart");
    endtask

    task merge_flash(int runs);
      arm();
      for (int run = 0; run < runs; run++) begin
        if (rng.chance(RNG_MAIN, 50))
          merge_pair_run();
        else
          merge_backlog_run();
        wait_queue(128, "merge hits");
      end
      end_flash("records of merged and backed-up words");
    endtask

    task run_lanes();
      real ipc;

      setup_slice(7'd0, 15'(rng.between(RNG_MAIN, 0, 15'h7F00)));
      set_receivers(1);
      round_trip      = rng.between(RNG_MAIN, 1, 16);
      hit_gap_percent = 0;
      $display("NOTE round trip %0d cycles", round_trip);

      lanes_flash();
      merge_flash(150);
      alias_flash();

      // Same-bin and same-word streams on each bank in turn, none of which may
      // stall. An ambient stream is held to one hit a cycle.
      round_trip = 16;
      set_receivers(0);
      arm();
      for (int bank = 0; bank < 6; bank++) begin
        hot_pixel = bank_pixel(bank);
        if (bank < 4) begin
          hot_bin = rng.below(RNG_MAIN, 64);
          offer_load(LOAD_SAME_BIN, $sformatf("same-bin load on bank %0d", bank), ipc, 512);
          $display("NOTE same-bin rate on bank %0d %.3f", bank, ipc);
          if (ipc < 2.0)
            fail($sformatf("back-to-back hits to one bin of bank %0d stalled: %.3f a cycle", bank, ipc));
          offer_load(LOAD_SAME_WORD, $sformatf("same-word load on bank %0d", bank), ipc, 512);
          $display("NOTE same-word rate on bank %0d %.3f", bank, ipc);
          if (ipc < 2.0)
            fail($sformatf("back-to-back hits to one word of bank %0d stalled: %.3f a cycle", bank, ipc));
        end
        else begin
          hot_fine = rng.below(RNG_MAIN, 32);
          offer_load(LOAD_SAME_CODE_WORD, $sformatf("same-word ambient load on bank %0d", bank), ipc, 512);
          $display("NOTE same-word ambient rate on bank %0d %.3f", bank, ipc);
          if (ipc < 1.0)
            fail($sformatf("back-to-back ambient hits to one word of bank %0d stalled: %.3f a cycle", bank, ipc));
        end
      end
      end_flash("records after the same-bin and same-word loads");

      // CLEAR in the cycle after the trailer, with the receiver slow to take
      // the records, then a flash whose mark follows ARM at once
      set_receivers(2);
      round_trip = rng.between(RNG_MAIN, 1, 16);
      arm();
      push_random_beats(300, 50, 10, 30);
      end_flash("records before the CLEAR behind the trailer");
      clear_banks();
      arm();
      push_mark();
      wait_idle("records of a flash with no hits after CLEAR");
      clear_banks();
      command(CMD_ARM);
      push_random_beats(2, 100, 0, 50);
      push_mark();
      wait_idle("records of a two-beat flash after CLEAR");
      readback();
    endtask

  endclass

  slice_tests tests;

  // ----------------------------------------------------------------------------
  // Start and test selection
  // ----------------------------------------------------------------------------

  initial begin
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_cal = 1'b0;
    forever #(period_ns / 2.0) clk_cal = ~clk_cal;
  end

  initial begin
    int power_up_length;

    // Options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Bench state
    rng                 = new(seed);
    model               = new(rng);
    tests               = new;
    cycle               = 0;
    error_count         = 0;
    first_error         = "";
    flashes_checked     = 0;
    readbacks_checked   = 0;
    mom_words_checked   = 0;
    tbl_words_checked   = 0;
    round_trip          = 16;
    hit_gap_percent     = 0;
    cfg_gap_percent     = 0;
    junk_lanes          = 1'b0;
    ready_history       = '0;
    reset_previous      = 1'b1;
    powered_up          = 1'b0;
    hits_sent           = 0;
    beats_sent          = 0;
    release_edge        = 0;
    hit_ready_rise_edge = -1;
    for (int stream = 0; stream < 2; stream++) begin
      receiver_depth[stream]      = 4;
      receiver_drain[stream]      = 100;
      receiver_drop[stream]       = 0;
      receiver_hold[stream]       = 1'b0;
      receiver_occupancy[stream]  = 0;
      receiver_history[stream]    = '0;
      receiver_reset_edge[stream] = -10;
      receiver_in_reset[stream]   = 1'b0;
    end
    $display("NOTE test %s seed %0d period %.4f ns", test_name, seed, period_ns);

    // Pins at rest and the power-up reset, at the minimum of 4 edges in the
    // reset run and longer elsewhere
    next_hit_valid = 2'b00;
    next_hit_word  = {LANE_EMPTY, LANE_EMPTY};
    next_hit_mark  = 1'b0;
    next_cfg_valid = 1'b0;
    next_cfg_addr  = '0;
    next_cfg_wdata = '0;
    next_mom_ready = 1'b0;
    next_tbl_ready = 1'b0;
    rst_cal_n = 1'b0;
    hit_valid = 2'b00;
    hit_word  = {LANE_EMPTY, LANE_EMPTY};
    hit_mark  = 1'b0;
    cfg_valid = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    mom_ready = 1'b0;
    tbl_ready = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    power_up_length = (test_name == "reset") ? 4 : 8;
    repeat (power_up_length) @(posedge clk_cal);
    @(negedge clk_cal);
    rst_cal_n = 1'b1;
    tests.cycles(2);
    powered_up = 1'b1;
    tests.cycles(30);
    if (hit_ready !== 1'b1) begin
      fail("hit_ready not high 30 cycles after the power-up reset");
      finish_run();
    end

    case (test_name)
      "workload"   : tests.run_workload();
      "ordering"   : tests.run_ordering();
      "saturation" : tests.run_saturation();
      "density"    : tests.run_density();
      "reset"      : tests.run_reset();
      "stress"     : tests.run_stress();
      "lanes"      : tests.run_lanes();
      default      : fail($sformatf("unknown test %s", test_name));
    endcase
    tests.cycles(20);
    finish_run();
  end

endmodule
