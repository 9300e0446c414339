// ------------------------------------------------------------------------------
// tb_slice_sweep.sv      Unit testbench of the fine-count sweep
// ------------------------------------------------------------------------------

module tb_slice_sweep;

  // ----------------------------------------------------------------------------
  // Clock, reset, watchdog
  // ----------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  initial begin
    #2_000_000;
    $fatal(1, "watchdog: bench did not finish");
  end

  // ----------------------------------------------------------------------------
  // Unit and fine banks
  // ----------------------------------------------------------------------------

  logic             pix_start = 1'b0;
  logic [6:0]       pix = 7'd0;
  logic             sw_valid;
  logic [23:0]      sw_m0;
  logic [27:0]      sw_m1;
  logic [33:0]      sw_m2;
  logic [5:0]       sw_peak;
  logic [3:0]       mnt_valid;
  logic [7:0]       mnt_addr;
  logic [3:0]       mnt_ready;
  logic [3:0]       mnt_rvalid;
  logic [3:0][63:0] mnt_rdata;
  logic [1:0]       ready_mode = 2'd0;

  slice_sweep dut (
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
    .mnt_valid   (mnt_valid),
    .mnt_addr    (mnt_addr),
    .mnt_ready   (mnt_ready),
    .mnt_rvalid  (mnt_rvalid),
    .mnt_rdata   (mnt_rdata)
  );

  tb_bank_model u_f0 (
    .clk             (clk),
    .rst             (rst),
    .ready_mode      (ready_mode),
    .mnt_valid       (mnt_valid[0]),
    .mnt_addr        (mnt_addr),
    .mnt_ready       (mnt_ready[0]),
    .mnt_rvalid      (mnt_rvalid[0]),
    .mnt_rdata       (mnt_rdata[0]),
    .barrier         (1'b0),
    .bank_clear      (1'b0),
    .bank_clear_busy (),
    .bank_idle       (),
    .bank_drained    (),
    .bank_release    (1'b0),
    .stats_clear     (1'b0),
    .marked_count    ()
  );

  tb_bank_model u_f1 (
    .clk             (clk),
    .rst             (rst),
    .ready_mode      (ready_mode),
    .mnt_valid       (mnt_valid[1]),
    .mnt_addr        (mnt_addr),
    .mnt_ready       (mnt_ready[1]),
    .mnt_rvalid      (mnt_rvalid[1]),
    .mnt_rdata       (mnt_rdata[1]),
    .barrier         (1'b0),
    .bank_clear      (1'b0),
    .bank_clear_busy (),
    .bank_idle       (),
    .bank_drained    (),
    .bank_release    (1'b0),
    .stats_clear     (1'b0),
    .marked_count    ()
  );

  tb_bank_model u_f2 (
    .clk             (clk),
    .rst             (rst),
    .ready_mode      (ready_mode),
    .mnt_valid       (mnt_valid[2]),
    .mnt_addr        (mnt_addr),
    .mnt_ready       (mnt_ready[2]),
    .mnt_rvalid      (mnt_rvalid[2]),
    .mnt_rdata       (mnt_rdata[2]),
    .barrier         (1'b0),
    .bank_clear      (1'b0),
    .bank_clear_busy (),
    .bank_idle       (),
    .bank_drained    (),
    .bank_release    (1'b0),
    .stats_clear     (1'b0),
    .marked_count    ()
  );

  tb_bank_model u_f3 (
    .clk             (clk),
    .rst             (rst),
    .ready_mode      (ready_mode),
    .mnt_valid       (mnt_valid[3]),
    .mnt_addr        (mnt_addr),
    .mnt_ready       (mnt_ready[3]),
    .mnt_rvalid      (mnt_rvalid[3]),
    .mnt_rdata       (mnt_rdata[3]),
    .barrier         (1'b0),
    .bank_clear      (1'b0),
    .bank_clear_busy (),
    .bank_idle       (),
    .bank_drained    (),
    .bank_release    (1'b0),
    .stats_clear     (1'b0),
    .marked_count    ()
  );

  // ----------------------------------------------------------------------------
  // Bank contents
  // ----------------------------------------------------------------------------

  logic [63:0] image [4][256];

  function automatic void write_word(int bank, int address, logic [63:0] value);
    image[bank][address] = value;
    case (bank)
      0:       u_f0.words[address] = value;
      1:       u_f1.words[address] = value;
      2:       u_f2.words[address] = value;
      default: u_f3.words[address] = value;
    endcase
  endfunction

  function automatic logic [63:0] read_word(int bank, int address);
    case (bank)
      0:       return u_f0.words[address];
      1:       return u_f1.words[address];
      2:       return u_f2.words[address];
      default: return u_f3.words[address];
    endcase
  endfunction

  function automatic int read_count(int bank, int address);
    case (bank)
      0:       return u_f0.reads[address];
      1:       return u_f1.reads[address];
      2:       return u_f2.reads[address];
      default: return u_f3.reads[address];
    endcase
  endfunction

  function automatic void clear_logs();
    u_f0.clear_log();
    u_f1.clear_log();
    u_f2.clear_log();
    u_f3.clear_log();
  endfunction

  // Every bank holds random words, so a read of the wrong word shows
  function automatic void fill_random();
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 256; address++) begin
        write_word(bank, address, {$urandom, $urandom});
      end
    end
  endfunction

  // Bin b of pixel p is lane b[1:0] of word {p[5:2], b[5:2]} in bank p[1:0]
  function automatic void set_pixel(int p, logic [15:0] counts [64]);
    for (int k = 0; k < 16; k++) begin
      write_word(p % 4, (p / 4) * 16 + k, {counts[4*k+3], counts[4*k+2], counts[4*k+1], counts[4*k]});
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Run and check one pixel
  // ----------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;
  int worst_cycles = 0;

  task automatic run_pixel(int p, logic [15:0] counts [64], string label);
    longint unsigned m0;
    longint unsigned m1;
    longint unsigned m2;
    int              peak;
    int              cycles;

    m0   = 0;
    m1   = 0;
    m2   = 0;
    peak = 0;
    for (int b = 0; b < 64; b++) begin
      m0 += 64'(counts[b]);
      m1 += 64'(b) * 64'(counts[b]);
      m2 += 64'(b * b) * 64'(counts[b]);
      if (counts[b] > counts[peak]) begin
        peak = b;
      end
    end

    set_pixel(p, counts);
    clear_logs();

    @(negedge clk);
    pix       = 7'(p);
    pix_start = 1'b1;
    @(negedge clk);
    pix_start = 1'b0;
    cycles    = 1;
    while (!sw_valid) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles > worst_cycles) begin
      worst_cycles = cycles;
    end

    checks++;
    if (sw_m0 != m0[23:0] || sw_m1 != m1[27:0] || sw_m2 != m2[33:0] || sw_peak != 6'(peak)) begin
      errors++;
      $display("FAIL %s pixel %0d: m0 %0d/%0d m1 %0d/%0d m2 %0d/%0d peak %0d/%0d", label, p,
               sw_m0, m0, sw_m1, m1, sw_m2, m2, sw_peak, peak);
    end

    // The pixel's 16 words are read once and cleared, nothing else is touched
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 256; address++) begin
        bit mine;
        mine = (bank == p % 4) && (address / 16 == p / 4);
        if (mine) begin
          image[bank][address] = 64'd0;
        end
        if (read_count(bank, address) != int'(mine) || read_word(bank, address) != image[bank][address]) begin
          errors++;
          $display("FAIL %s pixel %0d: bank %0d word %0d read %0d times, holds %h", label, p, bank,
                   address, read_count(bank, address), read_word(bank, address));
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------------------

  logic [15:0] counts [64];

  initial begin
    void'($urandom(1));
    fill_random();
    clear_logs();
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    // Random counts on every bank and ready pattern
    for (int trial = 0; trial < 48; trial++) begin
      ready_mode = 2'(trial % 3);
      for (int b = 0; b < 64; b++) begin
        counts[b] = 16'($urandom);
      end
      run_pixel($urandom_range(63), counts, "random");
    end

    // Small counts, where ties are frequent
    for (int trial = 0; trial < 24; trial++) begin
      ready_mode = 2'(trial % 3);
      for (int b = 0; b < 64; b++) begin
        counts[b] = 16'($urandom_range(3));
      end
      run_pixel(trial, counts, "small");
    end

    // All zero: M0 = 0 and peak 0
    for (int b = 0; b < 64; b++) begin
      counts[b] = 16'd0;
    end
    run_pixel(5, counts, "zero");

    // Saturated counts everywhere: the widest sums
    ready_mode = 2'd2;
    for (int b = 0; b < 64; b++) begin
      counts[b] = 16'hFFFF;
    end
    run_pixel(63, counts, "saturated");

    // Ties for the peak across words and within a word
    ready_mode = 2'd1;
    for (int b = 0; b < 64; b++) begin
      counts[b] = 16'd100;
    end
    counts[61] = 16'd900;
    counts[22] = 16'd900;
    counts[23] = 16'd900;
    run_pixel(10, counts, "tie across words");
    for (int b = 0; b < 64; b++) begin
      counts[b] = 16'd7;
    end
    counts[47] = 16'd8;
    counts[46] = 16'd8;
    run_pixel(11, counts, "tie within word");

    // One count in the last bin
    for (int b = 0; b < 64; b++) begin
      counts[b] = 16'd0;
    end
    counts[63] = 16'd1;
    run_pixel(0, counts, "last bin");

    $display("sweep: %0d pixels checked, %0d errors, at most %0d cycles from start to result",
             checks, errors, worst_cycles);
    if (errors != 0) begin
      $fatal(1, "sweep bench failed");
    end
    $display("PASS tb_slice_sweep");
    $finish;
  end

endmodule
