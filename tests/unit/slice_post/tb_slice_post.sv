// ------------------------------------------------------------------------------
// tb_slice_post.sv       Control, sweep and CDU against bank stand-ins
// ------------------------------------------------------------------------------

module tb_slice_post;

  // ----------------------------------------------------------------------------
  // Clock, reset, watchdog
  // ----------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  int cycle = 0;
  int pixel_cycles_max = 0;
  int pixel_cycles_sum = 0;
  int pixel_count = 0;
  int last_start = 0;

  initial begin
    #20_000_000;
    $fatal(1, "watchdog: bench did not finish");
  end

  // ----------------------------------------------------------------------------
  // Pins and unit connections
  // ----------------------------------------------------------------------------

  logic              cfg_valid = 1'b0;
  logic [11:0]       cfg_addr = 12'd0;
  logic [31:0]       cfg_wdata = 32'd0;
  logic              mom_valid;
  logic              mom_ready = 1'b0;
  logic [31:0]       mom_data;
  logic              mom_last;
  logic              tbl_valid;
  logic              tbl_ready = 1'b0;
  logic [31:0]       tbl_data;
  logic              tbl_last;

  logic              bank_clear;
  logic [5:0]        bank_clear_busy;
  logic [5:0]        bank_idle;
  logic [5:0]        bank_drained;
  logic              bank_release;
  logic              stats_clear;
  logic [5:0][15:0]  marked_count;
  logic [5:0]        barrier = 6'd0;

  logic              count_enable;
  logic [6:0]        pass_base;
  logic              off_we;
  logic              off_add;
  logic              off_init;
  logic [6:0]        off_addr;
  logic [14:0]       off_wdata;
  logic [6:0]        off_raddr;
  logic [14:0]       off_rdata;
  logic              mark_out = 1'b0;
  logic [1:0]        outside_hits = 2'd0;

  logic              pix_start;
  logic [6:0]        pix;
  logic              sw_valid;
  logic [23:0]       sw_m0;
  logic [27:0]       sw_m1;
  logic [33:0]       sw_m2;
  logic [5:0]        sw_peak;
  logic              cd_valid;
  logic [20:0]       cd_n;
  logic              cd_n_ok;
  logic [10:0]       cd_worst;
  logic              cd_commit;
  logic              cd_write;
  logic              cd_done;
  logic [15:0]       n_min;
  logic [2:0]        gain_shift;

  logic              row_valid;
  logic              row_write;
  logic [5:0]        row_addr;
  logic [255:0]      row_wdata;
  logic              row_ready;
  logic              row_rvalid;
  logic [255:0]      row_rdata;

  logic [3:0]        fine_valid;
  logic [7:0]        fine_addr;
  logic [3:0]        fine_ready;
  logic [3:0]        fine_rvalid;
  logic [3:0][63:0]  fine_rdata;
  logic [1:0]        density_valid;
  logic [7:0]        density_addr;
  logic [1:0]        density_ready;
  logic [1:0]        density_rvalid;
  logic [1:0][63:0]  density_rdata;
  logic [1:0]        ready_mode = 2'd0;

  slice_ctrl u_ctrl (
    .clk_cal         (clk),
    .rst             (rst),
    .test_enable     (1'b0),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .mom_valid       (mom_valid),
    .mom_ready       (mom_ready),
    .mom_data        (mom_data),
    .mom_last        (mom_last),
    .tbl_valid       (tbl_valid),
    .tbl_ready       (tbl_ready),
    .tbl_data        (tbl_data),
    .tbl_last        (tbl_last),
    .bank_clear      (bank_clear),
    .bank_clear_busy (bank_clear_busy),
    .bank_idle       (bank_idle),
    .bank_drained    (bank_drained),
    .bank_release    (bank_release),
    .stats_clear     (stats_clear),
    .marked_count    (marked_count),
    .count_enable    (count_enable),
    .pass_base       (pass_base),
    .off_we          (off_we),
    .off_add         (off_add),
    .off_init        (off_init),
    .off_addr        (off_addr),
    .off_wdata       (off_wdata),
    .off_raddr       (off_raddr),
    .off_rdata       (off_rdata),
    .mark_out        (mark_out),
    .outside_hits    (outside_hits),
    .pix_start       (pix_start),
    .pix             (pix),
    .sw_valid        (sw_valid),
    .sw_m0           (sw_m0),
    .sw_m1           (sw_m1),
    .sw_m2           (sw_m2),
    .sw_peak         (sw_peak),
    .cd_valid        (cd_valid),
    .cd_n            (cd_n),
    .cd_n_ok         (cd_n_ok),
    .cd_worst        (cd_worst),
    .cd_commit       (cd_commit),
    .cd_write        (cd_write),
    .cd_done         (cd_done),
    .n_min           (n_min),
    .gain_shift      (gain_shift),
    .row_valid       (row_valid),
    .row_write       (row_write),
    .row_addr        (row_addr),
    .row_wdata       (row_wdata),
    .row_ready       (row_ready),
    .row_rvalid      (row_rvalid),
    .row_rdata       (row_rdata)
  );

  slice_sweep u_sweep (
    .clk_cal     (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .pix_start   (pix_start),
    .pix         (pix),
    .sw_valid    (sw_valid),
    .sw_m0       (sw_m0),
    .sw_m1       (sw_m1),
    .sw_m2       (sw_m2),
    .sw_peak     (sw_peak),
    .mnt_valid   (fine_valid),
    .mnt_addr    (fine_addr),
    .mnt_ready   (fine_ready),
    .mnt_rvalid  (fine_rvalid),
    .mnt_rdata   (fine_rdata)
  );

  slice_cdu u_cdu (
    .clk_cal     (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .pix_start   (pix_start),
    .pix         (pix),
    .n_min       (n_min),
    .gain_shift  (gain_shift),
    .cd_valid    (cd_valid),
    .cd_n        (cd_n),
    .cd_n_ok     (cd_n_ok),
    .cd_worst    (cd_worst),
    .cd_commit   (cd_commit),
    .cd_write    (cd_write),
    .cd_done     (cd_done),
    .mnt_valid   (density_valid),
    .mnt_addr    (density_addr),
    .mnt_ready   (density_ready),
    .mnt_rvalid  (density_rvalid),
    .mnt_rdata   (density_rdata),
    .row_valid   (row_valid),
    .row_write   (row_write),
    .row_addr    (row_addr),
    .row_wdata   (row_wdata),
    .row_ready   (row_ready),
    .row_rvalid  (row_rvalid),
    .row_rdata   (row_rdata)
  );

  tb_window_model u_window (
    .clk       (clk),
    .off_we    (off_we),
    .off_add   (off_add),
    .off_init  (off_init),
    .off_addr  (off_addr),
    .off_wdata (off_wdata),
    .off_raddr (off_raddr),
    .off_rdata (off_rdata)
  );

  // Banks 0 to 3 are F0 to F3 on the sweep, 4 and 5 are C0 and C1 on the CDU
  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    logic        valid;
    logic [7:0]  address;
    logic        ready;
    logic        rvalid;
    logic [63:0] rdata;

    if (bank < 4) begin : g_fine
      assign valid             = fine_valid[bank];
      assign address           = fine_addr;
      assign fine_ready[bank]  = ready;
      assign fine_rvalid[bank] = rvalid;
      assign fine_rdata[bank]  = rdata;
    end
    else begin : g_density
      assign valid                    = density_valid[bank-4];
      assign address                  = density_addr;
      assign density_ready[bank-4]    = ready;
      assign density_rvalid[bank-4]   = rvalid;
      assign density_rdata[bank-4]    = rdata;
    end

    tb_bank_model u_bank (
      .clk             (clk),
      .rst             (rst),
      .ready_mode      (ready_mode),
      .mnt_valid       (valid),
      .mnt_addr        (address),
      .mnt_ready       (ready),
      .mnt_rvalid      (rvalid),
      .mnt_rdata       (rdata),
      .barrier         (barrier[bank]),
      .bank_clear      (bank_clear),
      .bank_clear_busy (bank_clear_busy[bank]),
      .bank_idle       (bank_idle[bank]),
      .bank_drained    (bank_drained[bank]),
      .bank_release    (bank_release),
      .stats_clear     (stats_clear),
      .marked_count    (marked_count[bank])
    );
  end

  // ----------------------------------------------------------------------------
  // Bank access by index
  // ----------------------------------------------------------------------------

  function automatic void bank_write(int bank, int address, logic [63:0] value);
    case (bank)
      0:       g_bank[0].u_bank.words[address] = value;
      1:       g_bank[1].u_bank.words[address] = value;
      2:       g_bank[2].u_bank.words[address] = value;
      3:       g_bank[3].u_bank.words[address] = value;
      4:       g_bank[4].u_bank.words[address] = value;
      default: g_bank[5].u_bank.words[address] = value;
    endcase
  endfunction

  function automatic logic [63:0] bank_read(int bank, int address);
    case (bank)
      0:       return g_bank[0].u_bank.words[address];
      1:       return g_bank[1].u_bank.words[address];
      2:       return g_bank[2].u_bank.words[address];
      3:       return g_bank[3].u_bank.words[address];
      4:       return g_bank[4].u_bank.words[address];
      default: return g_bank[5].u_bank.words[address];
    endcase
  endfunction

  function automatic void marked_add(int bank, int amount);
    case (bank)
      0:       g_bank[0].u_bank.marked_count += 16'(amount);
      1:       g_bank[1].u_bank.marked_count += 16'(amount);
      2:       g_bank[2].u_bank.marked_count += 16'(amount);
      3:       g_bank[3].u_bank.marked_count += 16'(amount);
      4:       g_bank[4].u_bank.marked_count += 16'(amount);
      default: g_bank[5].u_bank.marked_count += 16'(amount);
    endcase
  endfunction

  function automatic int bank_clears();
    return g_bank[0].u_bank.clears + g_bank[1].u_bank.clears + g_bank[2].u_bank.clears
         + g_bank[3].u_bank.clears + g_bank[4].u_bank.clears + g_bank[5].u_bank.clears;
  endfunction

  function automatic int bank_releases();
    return g_bank[0].u_bank.releases + g_bank[1].u_bank.releases + g_bank[2].u_bank.releases
         + g_bank[3].u_bank.releases + g_bank[4].u_bank.releases + g_bank[5].u_bank.releases;
  endfunction

  // ----------------------------------------------------------------------------
  // Receivers with the ready latency rule
  // ----------------------------------------------------------------------------

  // Mode 0 is always ready, mode 1 random, mode 2 long stalls
  logic [1:0]  mom_mode = 2'd0;
  logic [1:0]  tbl_mode = 2'd0;
  int          mom_run = 0;
  int          tbl_run = 0;
  logic        mom_ready1 = 1'b0;
  logic        mom_ready2 = 1'b0;
  logic        tbl_ready1 = 1'b0;
  logic        tbl_ready2 = 1'b0;
  logic [32:0] mom_words [$];
  logic [32:0] tbl_words [$];
  int          errors = 0;

  function automatic logic next_ready(logic [1:0] mode, logic current, ref int run);
    case (mode)
      2'd1: begin
        return $urandom_range(1) == 1;
      end
      2'd2: begin
        if (run > 0) begin
          run--;
          return current;
        end
        run = $urandom_range(40);
        return !current;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  always @(negedge clk) begin
    if (!rst) begin
      mom_ready <= next_ready(mom_mode, mom_ready, mom_run);
      tbl_ready <= next_ready(tbl_mode, tbl_ready, tbl_run);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      mom_ready1 <= 1'b0;
      mom_ready2 <= 1'b0;
      tbl_ready1 <= 1'b0;
      tbl_ready2 <= 1'b0;
      if (mom_valid === 1'b1 || tbl_valid === 1'b1) begin
        errors++;
        $display("FAIL valid during reset");
      end
    end
    else begin
      mom_ready1 <= mom_ready;
      mom_ready2 <= mom_ready1;
      tbl_ready1 <= tbl_ready;
      tbl_ready2 <= tbl_ready1;

      if (mom_valid !== 1'b0 && mom_valid !== 1'b1 || tbl_valid !== 1'b0 && tbl_valid !== 1'b1) begin
        errors++;
        $display("FAIL unknown valid at %0t", $time);
      end

      if (mom_valid) begin
        if (!mom_ready2) begin
          errors++;
          $display("FAIL mom_valid at %0t without ready two cycles earlier", $time);
        end
        mom_words.push_back({mom_last, mom_data});
      end

      if (tbl_valid) begin
        if (!tbl_ready2) begin
          errors++;
          $display("FAIL tbl_valid at %0t without ready two cycles earlier", $time);
        end
        tbl_words.push_back({tbl_last, tbl_data});
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Configuration writes
  // ----------------------------------------------------------------------------

  localparam logic [3:0] CLEAR    = 4'd1;
  localparam logic [3:0] INIT     = 4'd2;
  localparam logic [3:0] ARM      = 4'd3;
  localparam logic [3:0] READBACK = 4'd4;

  task automatic cfg_write(logic [11:0] address, logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr  = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_addr  = 12'($urandom);
    cfg_wdata = $urandom;
  endtask

  task automatic command(logic [3:0] code, logic [14:0] offset = 15'd0);
    cfg_write(12'h000, {1'b0, offset, 12'($urandom), code});
  endtask

  // ----------------------------------------------------------------------------
  // Reference state
  // ----------------------------------------------------------------------------

  logic [6:0]   ref_pass_base  = 7'd0;
  logic [15:0]  ref_m0_min     = 16'h0040;
  logic [15:0]  ref_n_min      = 16'h0100;
  logic [2:0]   ref_gain_shift = 3'd2;
  logic         ref_frozen     = 1'b0;
  logic [6:0]   ref_last_pixel = 7'h7F;
  logic [14:0]  ref_offsets [64];
  logic [255:0] ref_table [64];
  logic [15:0]  fine_counts [64][64];
  logic [15:0]  density_counts [64][32];

  task automatic set_register(logic [11:0] address, logic [15:0] value);
    cfg_write(address, {16'($urandom), value});
    case (address)
      12'h001: ref_pass_base  = value[6:0];
      12'h002: ref_m0_min     = value;
      12'h003: ref_n_min      = value;
      12'h004: ref_gain_shift = value[2:0];
      12'h005: ref_frozen     = value[0];
      12'h006: ref_last_pixel = value[6:0];
      default: begin
      end
    endcase
  endtask

  task automatic set_offset(int pixel, logic [14:0] value);
    cfg_write(12'h100 + 12'(pixel), {17'($urandom), value});
    ref_offsets[pixel] = value;
  endtask

  task automatic add_offset(int pixel, logic [14:0] delta);
    cfg_write(12'h180 + 12'(pixel), {17'($urandom), delta});
    ref_offsets[pixel] = ref_offsets[pixel] + delta;
  endtask

  task automatic load_row(int pixel, logic [255:0] row, bit taken);
    for (int word = 0; word < 8; word++) begin
      cfg_write(12'h200 + 12'(8 * pixel + word), row[32*word +: 32]);
    end
    if (taken) begin
      ref_table[pixel] = row;
    end
  endtask

  function automatic logic [255:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // ----------------------------------------------------------------------------
  // Checks of the stand-ins
  // ----------------------------------------------------------------------------

  task automatic check_offsets(string label);
    for (int pixel = 0; pixel < 64; pixel++) begin
      if (u_window.offsets[pixel] !== ref_offsets[pixel]) begin
        errors++;
        $display("FAIL %s: offset %0d is %h, expected %h", label, pixel, u_window.offsets[pixel],
                 ref_offsets[pixel]);
      end
    end
  endtask

  task automatic check_table(string label);
    for (int pixel = 0; pixel < 64; pixel++) begin
      if (u_cdu.u_table.u_ram.mem[pixel] !== ref_table[pixel]) begin
        errors++;
        $display("FAIL %s: width row %0d is %h, expected %h", label, pixel,
                 u_cdu.u_table.u_ram.mem[pixel], ref_table[pixel]);
      end
    end
  endtask

  task automatic check_banks_zero(string label);
    for (int bank = 0; bank < 6; bank++) begin
      for (int address = 0; address < 256; address++) begin
        if (bank_read(bank, address) !== 64'd0) begin
          errors++;
          $display("FAIL %s: bank %0d word %0d not cleared", label, bank, address);
          return;
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Stream comparison
  // ----------------------------------------------------------------------------

  task automatic wait_words(ref logic [32:0] words [$], input int count, input string label);
    int cycles;
    cycles = 0;
    while (words.size() < count) begin
      @(negedge clk);
      cycles++;
      if (cycles > 100_000) begin
        errors++;
        $display("FAIL %s: %0d of %0d words after %0d cycles", label, words.size(), count, cycles);
        return;
      end
    end
  endtask

  // Every word exactly once and in order, and nothing after the last
  task automatic compare_words(ref logic [32:0] words [$], input logic [32:0] expected [$],
                               input string label);
    int shown;
    wait_words(words, expected.size(), label);
    repeat (60) @(negedge clk);
    shown = 0;
    if (words.size() != expected.size()) begin
      errors++;
      $display("FAIL %s: %0d words, expected %0d", label, words.size(), expected.size());
    end
    for (int index = 0; index < expected.size() && index < words.size(); index++) begin
      if (words[index] !== expected[index]) begin
        errors++;
        if (shown < 8) begin
          $display("FAIL %s: word %0d is %0d:%h, expected %0d:%h", label, index, words[index][32],
                   words[index][31:0], expected[index][32], expected[index][31:0]);
        end
        shown++;
      end
    end
    words.delete();
  endtask

  task automatic expect_quiet(string label);
    repeat (40) @(negedge clk);
    if (mom_words.size() != 0 || tbl_words.size() != 0) begin
      errors++;
      $display("FAIL %s: %0d record and %0d table words not expected", label, mom_words.size(),
               tbl_words.size());
      mom_words.delete();
      tbl_words.delete();
    end
  endtask

  // ----------------------------------------------------------------------------
  // Commands
  // ----------------------------------------------------------------------------

  task automatic run_clear(string label);
    logic [32:0] expected [$];
    int          clears_before;
    for (int bank = 0; bank < 6; bank++) begin
      for (int address = 0; address < 256; address++) begin
        bank_write(bank, address, {$urandom, $urandom});
      end
    end
    clears_before = bank_clears();
    command(CLEAR);
    expected.push_back({1'b1, 28'd0, CLEAR});
    wait_words(mom_words, 1, label);
    if (bank_clear_busy != 6'd0) begin
      errors++;
      $display("FAIL %s: acknowledged while a bank is busy", label);
    end
    compare_words(mom_words, expected, label);
    if (bank_clears() != clears_before + 6) begin
      errors++;
      $display("FAIL %s: %0d bank clears, expected 6", label, bank_clears() - clears_before);
    end
    check_banks_zero(label);
  endtask

  task automatic run_init(logic [14:0] offset, string label);
    logic [32:0] expected [$];
    command(INIT, offset);
    expected.push_back({1'b1, 28'd0, INIT});
    compare_words(mom_words, expected, label);
    for (int pixel = 0; pixel < 64; pixel++) begin
      ref_offsets[pixel] = offset;
      ref_table[pixel]   = {32{8'h80}};
    end
    check_offsets(label);
    check_table(label);
  endtask

  task automatic run_readback(string label);
    logic [32:0] expected [$];
    int          start;
    start = cycle;
    command(READBACK);
    for (int pixel = 0; pixel < 64; pixel++) begin
      expected.push_back({1'b0, 17'd0, ref_offsets[pixel]});
      for (int word = 0; word < 8; word++) begin
        expected.push_back({pixel == 63 && word == 7, ref_table[pixel][32*word +: 32]});
      end
    end
    wait_words(tbl_words, expected.size(), label);
    $display("post: %s, %0d cycles from the command to the last word", label, cycle - start);
    compare_words(tbl_words, expected, label);
    expect_quiet(label);
  endtask

  // Commands and width loads that must be ignored outside IDLE
  task automatic send_ignored();
    command(CLEAR);
    command(INIT, 15'h1234);
    command(ARM);
    command(READBACK);
    load_row($urandom_range(63), random_row(), 1'b0);
  endtask

  // ----------------------------------------------------------------------------
  // Flash contents
  // ----------------------------------------------------------------------------

  function automatic void make_pixel(int pixel, int flash);
    int kind;
    int total;
    int slot;

    kind = (pixel + 3 * flash) % 10;
    for (int bin = 0; bin < 64; bin++) begin
      case (kind)
        0:       fine_counts[pixel][bin] = 16'd0;
        1:       fine_counts[pixel][bin] = 16'hFFFF;
        2:       fine_counts[pixel][bin] = 16'($urandom_range(2));
        3:       fine_counts[pixel][bin] = 16'd0;
        default: fine_counts[pixel][bin] = 16'($urandom_range(1 << $urandom_range(15)));
      endcase
    end
    if (kind == 3) begin
      total = int'(ref_m0_min) - 1 + (pixel % 2);
      for (int hit = 0; hit < total; hit++) begin
        slot = $urandom_range(63);
        fine_counts[pixel][slot]++;
      end
    end

    kind = (2 * pixel + flash) % 9;
    for (int code = 0; code < 32; code++) begin
      case (kind)
        0:       density_counts[pixel][code] = 16'd0;
        1:       density_counts[pixel][code] = 16'hFFFF;
        2, 3, 4: density_counts[pixel][code] = 16'd0;
        default: density_counts[pixel][code] = 16'(600 + $urandom_range(800));
      endcase
    end
    if (kind == 2 || kind == 3) begin
      total = int'(ref_n_min) - 3 + kind;
      for (int hit = 0; hit < total; hit++) begin
        slot = $urandom_range(31);
        density_counts[pixel][slot]++;
      end
    end
    // One wide code, so an entry can reach the 255 clamp
    if (kind > 4 && pixel % 3 == 0) begin
      density_counts[pixel][pixel % 32] = 16'(4 * int'(density_counts[pixel][pixel % 32]));
    end
    if (kind == 4) begin
      total = 1 + $urandom_range(8);
      for (int hit = 0; hit < total; hit++) begin
        slot = $urandom_range(31);
        density_counts[pixel][slot]++;
      end
    end

    for (int word = 0; word < 16; word++) begin
      bank_write(pixel % 4, (pixel / 4) * 16 + word,
                 {fine_counts[pixel][4*word+3], fine_counts[pixel][4*word+2],
                  fine_counts[pixel][4*word+1], fine_counts[pixel][4*word]});
    end
    for (int word = 0; word < 8; word++) begin
      bank_write(4 + pixel % 2, (pixel / 2) * 8 + word,
                 {density_counts[pixel][4*word+3], density_counts[pixel][4*word+2],
                  density_counts[pixel][4*word+1], density_counts[pixel][4*word]});
    end
  endfunction

  // Four record words of one pixel, and the table row update
  function automatic void expect_pixel(int pixel, ref logic [32:0] expected [$]);
    longint unsigned m0;
    longint unsigned m1;
    longint unsigned m2;
    longint unsigned total;
    longint unsigned reciprocal;
    int              peak;
    bit              m0_ok;
    bit              n_ok;
    int              worst;
    int              width;
    int              residual;
    int              magnitude;
    int              entry;
    logic [255:0]    row;

    m0   = 0;
    m1   = 0;
    m2   = 0;
    peak = 0;
    for (int bin = 0; bin < 64; bin++) begin
      m0 += 64'(fine_counts[pixel][bin]);
      m1 += 64'(bin) * 64'(fine_counts[pixel][bin]);
      m2 += 64'(bin * bin) * 64'(fine_counts[pixel][bin]);
      if (fine_counts[pixel][bin] > fine_counts[pixel][peak]) begin
        peak = bin;
      end
    end
    m0_ok = m0 > 0 && m0 >= 64'(ref_m0_min) && int'(ref_pass_base) + pixel <= int'(ref_last_pixel);

    total = 0;
    for (int code = 0; code < 32; code++) begin
      total += 64'(density_counts[pixel][code]);
    end
    n_ok       = total >= 64'(ref_n_min) && total > 0;
    reciprocal = n_ok ? (64'd1 << 30) / total : 0;
    worst      = 0;
    row        = ref_table[pixel];
    for (int code = 0; code < 32; code++) begin
      width     = int'((64'(density_counts[pixel][code]) * reciprocal) >> 18);
      width     = width > 511 ? 511 : width;
      residual  = width - int'(ref_table[pixel][8*code +: 8]);
      magnitude = residual < 0 ? -residual : residual;
      if (n_ok && magnitude > worst) begin
        worst = magnitude;
      end
      entry = int'(ref_table[pixel][8*code +: 8])
            + (residual < 0 ? -(magnitude >> ref_gain_shift) : (magnitude >> ref_gain_shift));
      entry = entry < 0 ? 0 : (entry > 255 ? 255 : entry);
      row[8*code +: 8] = 8'(entry);
    end
    if (m0_ok && n_ok && !ref_frozen) begin
      ref_table[pixel] = row;
    end

    expected.push_back({1'b0, m0_ok, n_ok, 6'(peak), m0[23:0]});
    expected.push_back({1'b0, m2[33:32], 2'b00, m1[27:0]});
    expected.push_back({1'b0, m2[31:0]});
    expected.push_back({1'b0, 11'(worst), total[20:0]});
  endfunction

  // ----------------------------------------------------------------------------
  // Flash
  // ----------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && pix_start) begin
      if (pix != 7'd0) begin
        pixel_cycles_sum <= pixel_cycles_sum + (cycle - last_start);
        pixel_count      <= pixel_count + 1;
        if (cycle - last_start > pixel_cycles_max) begin
          pixel_cycles_max <= cycle - last_start;
        end
      end
      last_start <= cycle;
    end
  end

  task automatic run_flash(int flash, int outside, bit ignored, string label);
    logic [32:0] expected [$];
    int          marked [6];
    int          marked_total;
    int          outside_total;
    int          releases;

    for (int pixel = 0; pixel < 64; pixel++) begin
      make_pixel(pixel, flash);
    end

    // Stale marked counts, which ARM must clear
    for (int bank = 0; bank < 6; bank++) begin
      marked_add(bank, 1 + $urandom_range(1000));
    end

    command(ARM);
    repeat (4) @(negedge clk);
    if (!count_enable) begin
      errors++;
      $display("FAIL %s: not counting after ARM", label);
    end

    // Marked words and outside hits of the flash
    marked_total  = 0;
    outside_total = 0;
    for (int bank = 0; bank < 6; bank++) begin
      marked[bank] = $urandom_range(20000);
      marked_add(bank, marked[bank]);
      marked_total += marked[bank];
    end
    while (outside_total < outside) begin
      @(negedge clk);
      outside_hits = 2'($urandom_range(2));
      outside_total += int'(outside_hits);
    end
    @(negedge clk);
    outside_hits = 2'd0;

    // Writes that take effect while counting, and commands that must not
    add_offset(17, 15'h7FF0);
    set_offset(40, 15'h0123);
    if (ignored) begin
      send_ignored();
    end
    if (!count_enable) begin
      errors++;
      $display("FAIL %s: a command stopped the count", label);
    end
    expect_quiet(label);

    // End-of-flash mark, then the barriers reach the banks one by one
    @(negedge clk);
    mark_out = 1'b1;
    @(negedge clk);
    mark_out = 1'b0;
    @(negedge clk);
    if (count_enable) begin
      errors++;
      $display("FAIL %s: still counting after the mark", label);
    end
    for (int bank = 0; bank < 6; bank++) begin
      repeat ($urandom_range(12)) @(negedge clk);
      barrier[bank] = 1'b1;
      @(negedge clk);
      barrier[bank] = 1'b0;
    end

    for (int pixel = 0; pixel < 64; pixel++) begin
      expect_pixel(pixel, expected);
    end
    expected.push_back({1'b1, 5'd0, 19'(marked_total), 8'(outside_total > 255 ? 255 : outside_total)});

    releases = bank_releases();
    if (ignored) begin
      wait_words(mom_words, 40, label);
      send_ignored();
    end
    compare_words(mom_words, expected, label);
    if (bank_releases() != releases + 6) begin
      errors++;
      $display("FAIL %s: %0d bank releases, expected 6", label, bank_releases() - releases);
    end
    check_table(label);
    check_offsets(label);
    check_banks_zero(label);
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int pixel = 0; pixel < 64; pixel++) begin
      ref_table[pixel] = random_row();
      u_cdu.u_table.u_ram.mem[pixel] = ref_table[pixel];
    end

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    if (count_enable !== 1'b0 || bank_clear !== 1'b0 || pix_start !== 1'b0 || row_valid !== 1'b0) begin
      errors++;
      $display("FAIL control outputs not idle after reset");
    end

    // Unknown command codes do nothing
    command(4'd0);
    command(4'd9);
    expect_quiet("unknown commands");

    // Setup of a pass
    mom_mode = 2'd1;
    run_clear("clear");
    run_init(15'h2A5C, "init");
    set_register(12'h001, 16'd64);
    set_register(12'h002, 16'd300);
    set_register(12'h003, 16'd4000);
    set_register(12'h004, 16'd0);
    set_register(12'h006, 16'd100);
    for (int pixel = 0; pixel < 64; pixel += 5) begin
      load_row(pixel, random_row(), 1'b1);
    end
    load_row(3, {32{8'd255}}, 1'b1);
    load_row(4, {32{8'd0}}, 1'b1);
    set_offset(2, 15'h7FFF);
    add_offset(2, 15'h0003);
    add_offset(9, 15'h7FFF);
    expect_quiet("loads");
    check_table("loads");
    check_offsets("loads");

    // Flash at full speed, for the cycle count
    mom_mode = 2'd0;
    ready_mode = 2'd0;
    run_flash(0, 120, 1'b0, "flash fast");
    $display("post: full speed, %0d cycles per pixel on average, at most %0d",
             pixel_cycles_sum / (pixel_count == 0 ? 1 : pixel_count), pixel_cycles_max);

    // Slowest bank rate, random and long stalls, commands while busy
    pixel_cycles_sum = 0;
    pixel_count      = 0;
    pixel_cycles_max = 0;
    ready_mode = 2'd2;
    mom_mode   = 2'd1;
    set_register(12'h004, 16'd7);
    set_register(12'h003, 16'd2000);
    run_flash(1, 500, 1'b1, "flash stalled");
    $display("post: slowest banks and stalls, %0d cycles per pixel on average, at most %0d",
             pixel_cycles_sum / (pixel_count == 0 ? 1 : pixel_count), pixel_cycles_max);

    tbl_mode = 2'd1;
    run_readback("readback random stalls");

    // Frozen group: records still come, the table stays. M0_MIN = 0 leaves
    // M0 > 0 as the only count test.
    ready_mode = 2'd1;
    mom_mode   = 2'd2;
    set_register(12'h002, 16'd0);
    set_register(12'h005, 16'd1);
    set_register(12'h004, 16'd2);
    set_register(12'h001, 16'd0);
    set_register(12'h006, 16'd127);
    run_flash(2, 30, 1'b1, "flash frozen");

    tbl_mode = 2'd2;
    run_readback("readback long stalls");

    // Unfrozen again, after a new setup, with M0_MIN = 0
    set_register(12'h005, 16'd0);
    run_clear("clear again");
    run_init(15'h0011, "init again");
    mom_mode = 2'd1;
    run_flash(3, 800, 1'b0, "flash after init");
    tbl_mode = 2'd0;
    run_readback("readback fast");

    $display("post: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "post bench failed");
    end
    $display("PASS tb_slice_post");
    $finish;
  end

endmodule
