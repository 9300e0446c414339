// ------------------------------------------------------------------------------
// tb_top_converge.sv     Pass sequence, pixel tests and freezing
// ------------------------------------------------------------------------------

module tb_top_converge
  import tcal_pkg::*;
;

  logic        clk;
  logic        rst;
  int          errors = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // ----------------------------------------------------------------------------
  // Units under test
  // ----------------------------------------------------------------------------

  logic        pass_start;
  logic [7:0]  pass_group;
  logic        flash_start;
  logic        end_of_flash;
  logic        in_idle;
  logic        in_setup;
  logic        in_load;
  logic        in_count;
  logic        in_process;
  logic        in_writeback;
  logic        writeback_next;
  logic [7:0]  frozen_mask;
  logic [6:0]  pass_base;
  logic [13:0] target;
  logic [13:0] thresh_c;
  logic [8:0]  thresh_w;
  logic [7:0]  iter_limit;
  logic [15:0] m0_min;
  logic [15:0] n_min;
  logic [2:0]  gain_shift;
  logic [6:0]  min_tested;
  logic [14:0] offset_init;
  logic [6:0]  last_pixel;
  logic        word_valid;
  logic        word_ready;
  logic [2:0]  word_slice;
  logic [1:0]  word_index;
  logic        word_last;
  logic [31:0] word_data;
  logic        div_start;
  logic [23:0] div_m0;
  logic [27:0] div_m1;
  logic [33:0] div_m2;
  logic        div_done;
  logic [13:0] div_centroid;
  logic [17:0] div_spread;
  logic        cfg_request;
  logic [7:0]  cfg_slices;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_data;
  logic        cfg_grant;
  logic        wb_start;
  logic        wb_done;
  logic        rec_valid;
  logic        rec_ready;
  logic [3:0]  rec_type;
  logic [2:0]  rec_slice;
  logic [6:0]  rec_pixel;
  logic [7:0]  rec_iteration;
  logic        rec_m0_ok;
  logic        rec_n_ok;
  logic [13:0] rec_centroid;
  logic [17:0] rec_spread;
  logic [10:0] rec_worst;
  logic        rec_passed;
  logic [7:0]  rec_frozen;
  logic [23:0] rec_marked;
  logic [23:0] rec_outside;
  logic [7:0]  rec_group;
  logic [15:0] dropped_beats;
  logic [15:0] dropped_packets;
  logic        counts_clear;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;

  top_converge u_converge (
    .frozen (frozen_mask),
    .*
  );

  top_divide u_divide (
    .clk      (clk),
    .rst      (rst),
    .start    (div_start),
    .m0       (div_m0),
    .m1       (div_m1),
    .m2       (div_m2),
    .done     (div_done),
    .centroid (div_centroid),
    .spread   (div_spread)
  );

  top_res u_res (
    .clk      (clk),
    .rst      (rst),
    .port_rst (rst),
    .scan_en  (1'b0),
    .*
  );

  initial begin
    #50ms;
    $error("watchdog: convergence bench did not finish");
    $fatal(1);
  end

  // ----------------------------------------------------------------------------
  // Expected streams
  // ----------------------------------------------------------------------------

  typedef struct {
    logic [7:0]  slices;
    logic [11:0] addr;
    logic [31:0] data;
  } write_t;

  logic [63:0] expect_res [$];
  write_t      expect_cfg [$];
  int          res_seen = 0;
  int          cfg_seen = 0;
  int          grant_gap = 30;
  int          res_gap = 30;

  always @(negedge clk) begin
    res_ready = ($urandom_range(99) >= res_gap);
    cfg_grant = cfg_request && ($urandom_range(99) >= grant_gap);
  end

  always @(posedge clk) begin
    if (!rst && res_valid && res_ready) begin
      if (expect_res.size() == 0) begin
        $error("unexpected record %h", res_data);
        errors++;
      end
      else begin
        logic [63:0] want;
        want = expect_res.pop_front();
        if (res_data !== want) begin
          $error("record %h, expected %h", res_data, want);
          errors++;
        end
      end
      res_seen++;
    end
    if (!rst && cfg_request && cfg_grant) begin
      if (expect_cfg.size() == 0) begin
        $error("unexpected slice write %h to %h (slices %b)", cfg_data, cfg_addr, cfg_slices);
        errors++;
      end
      else begin
        write_t want;
        want = expect_cfg.pop_front();
        if (cfg_slices !== want.slices || cfg_addr !== want.addr || cfg_data !== want.data) begin
          $error("slice write %h to %h (slices %b), expected %h to %h (slices %b)", cfg_data,
                 cfg_addr, cfg_slices, want.data, want.addr, want.slices);
          errors++;
        end
      end
      cfg_seen++;
    end
  end

  function automatic void expect_write(input logic [7:0] slices, input logic [11:0] addr,
                                       input logic [31:0] data);
    write_t w;
    w.slices = slices;
    w.addr   = addr;
    w.data   = data;
    expect_cfg.push_back(w);
  endfunction

  // ----------------------------------------------------------------------------
  // Word stream, as the gather sends it
  // ----------------------------------------------------------------------------

  typedef struct {
    logic [2:0]  slice;
    logic [1:0]  index;
    logic        last;
    logic [31:0] data;
  } word_t;

  word_t words [$];

  always @(posedge clk) begin
    if (!rst && word_valid && word_ready)
      void'(words.pop_front());
  end

  always @(negedge clk) begin
    if (words.size() > 0 && (word_valid || $urandom_range(3) != 0)) begin
      word_valid = 1'b1;
      word_slice = words[0].slice;
      word_index = words[0].index;
      word_last  = words[0].last;
      word_data  = words[0].data;
    end
    else begin
      word_valid = 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Reference of the top's computation
  // ----------------------------------------------------------------------------

  typedef struct {
    logic        m0_ok;
    logic        n_ok;
    longint      m0;
    longint      m1;
    longint      m2;
    int          worst;
  } record_t;

  logic [7:0] frozen;
  int         iteration;
  int         tested [8];
  logic [7:0] all_pass;
  longint     marked [8];
  longint     outside [8];
  int         iter_used [8];
  int         base;
  int         group;

  function automatic record_t peak_record(input int bin, input int count, input int worst_value,
                                          input logic n_ok);
    record_t r;
    r.m0_ok = 1'b1;
    r.n_ok  = n_ok;
    r.m0    = count;
    r.m1    = longint'(bin) * count;
    r.m2    = longint'(bin * bin) * count;
    r.worst = n_ok ? worst_value : 0;
    return r;
  endfunction

  function automatic record_t invalid_record();
    record_t r;
    r.m0_ok = 1'b0;
    r.n_ok  = $urandom_range(1);
    r.m0    = $urandom_range(63);
    r.m1    = r.m0 * $urandom_range(63);
    r.m2    = r.m1 * 63;
    r.worst = r.n_ok ? $urandom_range(20) : 0;
    return r;
  endfunction

  function automatic record_t random_record();
    record_t r;
    r.m0_ok = ($urandom_range(9) != 0);
    r.n_ok  = $urandom_range(1);
    r.m0    = 0;
    r.m1    = 0;
    r.m2    = 0;
    for (int b = 0; b < 64; b++) begin
      int c;
      c = ($urandom_range(3) == 0) ? $urandom_range(2000) : 0;
      r.m0 += c;
      r.m1 += longint'(b) * c;
      r.m2 += longint'(b * b) * c;
    end
    if (r.m0 == 0) begin
      r.m0 = 1;
      r.m1 = 30;
      r.m2 = 900;
    end
    r.worst = r.n_ok ? $urandom_range(12) : 0;
    return r;
  endfunction

  // Record words and the expected PIXEL record, offset write and group counts
  function automatic void send_record(input int s, input int p, input record_t r);
    word_t  w;
    longint centroid;
    longint mean;
    longint spread;
    longint residual;
    longint delta;
    logic   passed;
    int     short_iteration;
    int     short_worst;
    w.slice = 3'(s);
    w.last  = 1'b0;
    w.index = 2'd0;
    w.data  = {r.m0_ok, r.n_ok, 6'h00, 24'(r.m0)};
    words.push_back(w);
    w.index = 2'd1;
    w.data  = {2'(r.m2 >> 32), 2'b00, 28'(r.m1)};
    words.push_back(w);
    w.index = 2'd2;
    w.data  = 32'(r.m2);
    words.push_back(w);
    w.index = 2'd3;
    w.data  = {11'(r.worst), 21'h0};
    words.push_back(w);
    if (frozen[s])
      return;

    centroid = 0;
    spread   = 0;
    passed   = 1'b0;
    if (r.m0_ok) begin
      centroid = (r.m1 * 256) / r.m0;
      mean     = (r.m2 * 256) / r.m0;
      spread   = mean - (centroid * centroid) / 256;
      spread   = (spread < 0) ? 0 : ((spread > 262143) ? 262143 : spread);
      residual = centroid - longint'(target);
      delta    = (residual + 128) >>> 8;
      passed   = (residual <= longint'(thresh_c)) && (residual >= -longint'(thresh_c))
               && (!r.n_ok || r.worst <= int'(thresh_w));
      if ((residual > longint'(thresh_c) || residual < -longint'(thresh_c)) && delta != 0)
        expect_write(8'(1 << s), 12'h180 + 12'(p), 32'(delta));
      tested[s]++;
      all_pass[s] &= passed;
    end
    short_iteration = (iteration > 63) ? 63 : iteration;
    short_worst     = (r.worst > 511) ? 511 : r.worst;
    expect_res.push_back({RES_PIXEL, 3'(s), 7'(base + p), 6'(short_iteration), r.m0_ok, r.n_ok,
                          14'(centroid), 18'(spread), 9'(short_worst), passed});
  endfunction

  function automatic void send_trailer(input int s, input int marked_words, input int outside_hits);
    word_t w;
    int    need;
    w.slice = 3'(s);
    w.last  = 1'b1;
    w.index = 2'd0;
    w.data  = {24'(marked_words), 8'(outside_hits)};
    words.push_back(w);
    marked[s]  = marked[s] + marked_words;
    outside[s] = outside[s] + outside_hits;
    if (marked[s] > 24'hFFFFFF)
      marked[s] = 24'hFFFFFF;
    if (outside[s] > 24'hFFFFFF)
      outside[s] = 24'hFFFFFF;
    need = (min_tested == 0) ? 1 : int'(min_tested);
    if (!frozen[s] && tested[s] >= need && all_pass[s]) begin
      frozen[s]    = 1'b1;
      iter_used[s] = iteration;
      expect_write(8'(1 << s), CFG_FROZEN, 32'h1);
    end
  endfunction

  function automatic void send_ack(input int s, input logic [3:0] code);
    word_t w;
    w.slice = 3'(s);
    w.last  = 1'b1;
    w.index = 2'd0;
    w.data  = {28'h0, code};
    words.push_back(w);
  endfunction

  // ----------------------------------------------------------------------------
  // Pass steps
  // ----------------------------------------------------------------------------

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic wait_for(input string label, ref logic condition, input int limit);
    int waited = 0;
    while (!condition) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        $error("%s: timed out", label);
        errors++;
        break;
      end
    end
  endtask

  task automatic wait_streams(input string label);
    int waited = 0;
    while (expect_res.size() != 0 || expect_cfg.size() != 0 || words.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        $error("%s: %0d records, %0d writes and %0d words still pending", label,
               expect_res.size(), expect_cfg.size(), words.size());
        errors++;
        break;
      end
    end
  endtask

  task automatic start_pass(input int g);
    group = g;
    base  = (g * 64) % 128;
    frozen    = '0;
    iteration = 0;
    for (int s = 0; s < 8; s++) begin
      marked[s]    = 0;
      outside[s]   = 0;
      iter_used[s] = 0;
    end
    expect_write(8'hFF, CFG_FROZEN, 32'h0);
    expect_write(8'hFF, CFG_PASS_BASE, 32'(base));
    expect_write(8'hFF, CFG_M0_MIN, {16'h0, m0_min});
    expect_write(8'hFF, CFG_N_MIN, {16'h0, n_min});
    expect_write(8'hFF, CFG_GAIN_SHIFT, {29'h0, gain_shift});
    expect_write(8'hFF, CFG_LAST_PIXEL, {25'h0, last_pixel});
    expect_write(8'hFF, CFG_COMMAND, {28'h0, CMD_CLEAR});
    pass_group = 8'(g);
    pulse(pass_start);
    wait_streams("setup writes");
    // a stray word and a wrong code do not count as acknowledgements
    send_ack(3, CMD_INIT);
    for (int s = 7; s >= 0; s--)
      send_ack(s, CMD_CLEAR);
    expect_write(8'hFF, CFG_COMMAND, {1'b0, offset_init, 12'h0, CMD_INIT});
    wait_streams("clear acknowledged");
    repeat (5) @(posedge clk);
    if (!in_setup) begin
      $error("setup ended before INIT was acknowledged");
      errors++;
    end
    for (int s = 0; s < 8; s++)
      send_ack(s, CMD_INIT);
    wait_for("load", in_load, 1000);
  endtask

  task automatic start_flash();
    iteration++;
    all_pass = '1;
    tested   = '{default: 0};
    pulse(flash_start);
    if (!in_count) begin
      $error("FLASH_START did not enter COUNT");
      errors++;
    end
    pulse(end_of_flash);
  endtask

  always @(posedge clk) begin
    if (!rst && frozen_mask !== frozen && u_converge.proc == 4'd0 && words.size() == 0
        && expect_cfg.size() == 0) begin
      $error("frozen groups %b, expected %b", frozen_mask, frozen);
      errors++;
    end
    if (!rst && in_writeback && (in_load || in_count)) begin
      $error("two pass states at once");
      errors++;
    end
  end

  task automatic end_flash(input string label);
    if ((&frozen) || iteration >= int'(iter_limit)) begin
      fork
        begin
          wait_for("write-back start", wb_start, 300000);
          repeat ($urandom_range(50, 1)) @(negedge clk);
          wb_done = 1'b1;
          @(negedge clk);
          wb_done = 1'b0;
        end
      join_none
      for (int s = 0; s < 8; s++)
        expect_res.push_back({RES_GROUP, 3'(s), frozen[s], 8'(frozen[s] ? iter_used[s] : iteration),
                              24'(marked[s]), 24'(outside[s])});
      expect_res.push_back({RES_PASS_DONE, 8'(group), 4'h0, frozen, dropped_beats,
                            dropped_packets, 8'h00});
      wait_streams(label);
      wait_for("idle", in_idle, 1000);
    end
    else begin
      expect_res.push_back({RES_READY, 8'(iteration), 44'h0, frozen});
      wait_streams(label);
      wait_for("load", in_load, 1000);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    rst             = 1'b1;
    pass_start      = 1'b0;
    pass_group      = 8'h00;
    flash_start     = 1'b0;
    end_of_flash    = 1'b0;
    word_valid      = 1'b0;
    wb_done         = 1'b0;
    target          = 14'h2000;
    thresh_c        = 14'h0080;
    thresh_w        = 9'h008;
    iter_limit      = 8'd2;
    m0_min          = 16'h0040;
    n_min           = 16'h0100;
    gain_shift      = 3'd2;
    min_tested      = 7'd8;
    offset_init     = 15'h1234;
    last_pixel      = 7'h7F;
    dropped_beats   = 16'd17;
    dropped_packets = 16'd3;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // pass of group 1, MIN_TESTED = 8, two flashes at most
    start_pass(1);

    start_flash();
    for (int p = 0; p < 64; p++) begin
      for (int s = 0; s < 8; s++) begin
        record_t r;
        case (s)
          0: r = peak_record(32, 500, 3, 1'b1);
          1: r = (p < 7) ? peak_record(32, 90, 2, 1'b1) : invalid_record();
          2: r = (p < 8) ? peak_record(32, 90, 2, 1'b1) : invalid_record();
          3: r = invalid_record();
          4: r = (p == 10) ? peak_record(35, 400, 1, 1'b1)
               : ((p == 30) ? peak_record(30, 400, 1, 1'b1) : peak_record(32, 300, 1, 1'b1));
          5: r = peak_record(32, 300, (p == 5) ? 9 : 8, 1'b1);
          6: r = peak_record(32, 300, (p == 7) ? 300 : 0, p != 7);
          default: r = random_record();
        endcase
        send_record(s, p, r);
      end
    end
    for (int s = 0; s < 8; s++)
      send_trailer(s, (s == 3) ? 24'hFFFFF0 : 100 * s, 200 + s);
    end_flash("first flash");

    start_flash();
    for (int s = 7; s >= 0; s--) begin
      for (int p = 0; p < 64; p++) begin
        record_t r;
        case (s)
          1: r = (p < 8) ? peak_record(31, 90, 2, 1'b1) : invalid_record();
          3: r = invalid_record();
          7: r = random_record();
          default: r = peak_record(32, 300, 1, 1'b1);
        endcase
        send_record(s, p, r);
      end
      send_trailer(s, (s == 3) ? 24'h000100 : 7, 255);
    end
    end_flash("second flash");

    // pass of group 0, MIN_TESTED = 0 acts as 1: a flash without a valid
    // pixel still fails, one valid pixel passes, and the pass ends early
    min_tested = 7'd0;
    thresh_c   = 14'h0040;
    iter_limit = 8'd3;
    start_pass(0);
    for (int flash = 0; flash < 2; flash++) begin
      start_flash();
      for (int p = 0; p < 64; p++) begin
        for (int s = 0; s < 8; s++) begin
          record_t r;
          if (s == 0)
            r = (p == 33 && flash == 1) ? peak_record(32, 64, 0, 1'b0) : invalid_record();
          else
            r = peak_record(32, 100 + s, 1, 1'b1);
          send_record(s, p, r);
        end
      end
      for (int s = 0; s < 8; s++)
        send_trailer(s, 1, 1);
      end_flash((flash == 0) ? "flash without valid pixels" : "flash with one valid pixel");
    end
    if (iteration != 2) begin
      $error("group 0 pass ran %0d flashes, expected 2", iteration);
      errors++;
    end

    $display("tb_top_converge: %0d records and %0d slice writes checked", res_seen, cfg_seen);
    if (errors != 0)
      $fatal(1, "tb_top_converge: FAIL, %0d errors", errors);
    $display("tb_top_converge: PASS");
    $finish;
  end

endmodule
