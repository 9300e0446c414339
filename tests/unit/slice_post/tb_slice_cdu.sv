// ------------------------------------------------------------------------------
// tb_slice_cdu.sv        Unit testbench of the code-density unit
// ------------------------------------------------------------------------------

module tb_slice_cdu;

  // ----------------------------------------------------------------------------
  // Clock, reset, watchdog
  // ----------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  initial begin
    #5_000_000;
    $fatal(1, "watchdog: bench did not finish");
  end

  // ----------------------------------------------------------------------------
  // Unit and code-density banks
  // ----------------------------------------------------------------------------

  logic             pix_start = 1'b0;
  logic [6:0]       pix = 7'd0;
  logic [15:0]      n_min = 16'd256;
  logic [2:0]       gain_shift = 3'd2;
  logic             cd_valid;
  logic [20:0]      cd_n;
  logic             cd_n_ok;
  logic [10:0]      cd_worst;
  logic             cd_commit = 1'b0;
  logic             cd_write = 1'b0;
  logic             cd_done;
  logic [1:0]       mnt_valid;
  logic [7:0]       mnt_addr;
  logic [1:0]       mnt_ready;
  logic [1:0]       mnt_rvalid;
  logic [1:0][63:0] mnt_rdata;
  logic             row_valid = 1'b0;
  logic             row_write = 1'b0;
  logic [5:0]       row_addr = 6'd0;
  logic [255:0]     row_wdata = 256'd0;
  logic             row_ready;
  logic             row_rvalid;
  logic [255:0]     row_rdata;
  logic [1:0]       ready_mode = 2'd0;

  slice_cdu dut (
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
    .mnt_valid   (mnt_valid),
    .mnt_addr    (mnt_addr),
    .mnt_ready   (mnt_ready),
    .mnt_rvalid  (mnt_rvalid),
    .mnt_rdata   (mnt_rdata),
    .row_valid   (row_valid),
    .row_write   (row_write),
    .row_addr    (row_addr),
    .row_wdata   (row_wdata),
    .row_ready   (row_ready),
    .row_rvalid  (row_rvalid),
    .row_rdata   (row_rdata)
  );

  tb_bank_model u_c0 (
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

  tb_bank_model u_c1 (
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

  // ----------------------------------------------------------------------------
  // Bank and table contents
  // ----------------------------------------------------------------------------

  logic [63:0]  image [2][256];
  logic [255:0] table_image [64];

  function automatic void write_word(int bank, int address, logic [63:0] value);
    image[bank][address] = value;
    if (bank == 0) begin
      u_c0.words[address] = value;
    end
    else begin
      u_c1.words[address] = value;
    end
  endfunction

  function automatic logic [63:0] read_word(int bank, int address);
    return bank == 0 ? u_c0.words[address] : u_c1.words[address];
  endfunction

  function automatic int read_count(int bank, int address);
    return bank == 0 ? u_c0.reads[address] : u_c1.reads[address];
  endfunction

  function automatic void fill_random();
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 256; address++) begin
        write_word(bank, address, {$urandom, $urandom});
      end
    end
    for (int row = 0; row < 64; row++) begin
      table_image[row] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      dut.u_table.u_ram.mem[row] = table_image[row];
    end
  endfunction

  // Code c of pixel p is lane c[1:0] of word {p[5:1], c[4:2]} in bank p[0]
  function automatic void set_pixel(int p, logic [15:0] counts [32], logic [7:0] entries [32]);
    for (int k = 0; k < 8; k++) begin
      write_word(p % 2, (p / 2) * 8 + k, {counts[4*k+3], counts[4*k+2], counts[4*k+1], counts[4*k]});
    end
    for (int c = 0; c < 32; c++) begin
      table_image[p][8*c +: 8] = entries[c];
    end
    dut.u_table.u_ram.mem[p] = table_image[p];
  endfunction

  // ----------------------------------------------------------------------------
  // Run and check one pixel
  // ----------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;
  int worst_cycles = 0;

  task automatic run_pixel(int p, logic [15:0] counts [32], logic [7:0] entries [32], bit write,
                           string label);
    longint unsigned total;
    longint unsigned reciprocal;
    bit              total_ok;
    int              worst;
    int              width;
    int              residual;
    int              magnitude;
    int              entry;
    logic [255:0]    expected_row;
    int              cycles;

    total = 0;
    for (int c = 0; c < 32; c++) begin
      total += 64'(counts[c]);
    end
    total_ok     = total >= 64'(n_min) && total > 0;
    reciprocal   = total_ok ? (64'd1 << 30) / total : 0;
    worst        = 0;
    for (int c = 0; c < 32; c++) begin
      expected_row[8*c +: 8] = entries[c];
    end
    for (int c = 0; c < 32; c++) begin
      width     = int'((64'(counts[c]) * reciprocal) >> 18);
      width     = width > 511 ? 511 : width;
      residual  = width - int'(entries[c]);
      magnitude = residual < 0 ? -residual : residual;
      if (total_ok && magnitude > worst) begin
        worst = magnitude;
      end
      entry = int'(entries[c]) + (residual < 0 ? -(magnitude >> gain_shift) : (magnitude >> gain_shift));
      entry = entry < 0 ? 0 : (entry > 255 ? 255 : entry);
      if (write) begin
        expected_row[8*c +: 8] = 8'(entry);
      end
    end

    set_pixel(p, counts, entries);
    u_c0.clear_log();
    u_c1.clear_log();

    @(negedge clk);
    pix       = 7'(p);
    pix_start = 1'b1;
    @(negedge clk);
    pix_start = 1'b0;
    cycles    = 1;
    while (!cd_valid) begin
      if (row_ready) begin
        errors++;
        $display("FAIL %s pixel %0d: row port ready while measuring", label, p);
      end
      @(negedge clk);
      cycles++;
    end
    if (cycles > worst_cycles) begin
      worst_cycles = cycles;
    end

    checks++;
    if (cd_n != 21'(total) || cd_n_ok != total_ok || cd_worst != 11'(worst)) begin
      errors++;
      $display("FAIL %s pixel %0d: N %0d/%0d n_ok %0d/%0d worst %0d/%0d", label, p, cd_n, total,
               cd_n_ok, total_ok, cd_worst, worst);
    end

    // Commit, and the row is written back only with cd_write
    repeat ($urandom_range(3)) @(negedge clk);
    cd_commit = 1'b1;
    cd_write  = write;
    @(negedge clk);
    cd_commit = 1'b0;
    cd_write  = 1'b0;
    cycles    = 0;
    while (!cd_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 8) begin
        errors++;
        $display("FAIL %s pixel %0d: no cd_done", label, p);
        break;
      end
    end
    @(negedge clk);
    if (cd_done) begin
      errors++;
      $display("FAIL %s pixel %0d: cd_done longer than one cycle", label, p);
    end

    table_image[p] = expected_row;
    for (int row = 0; row < 64; row++) begin
      if (dut.u_table.u_ram.mem[row] !== table_image[row]) begin
        errors++;
        $display("FAIL %s pixel %0d: row %0d is %h, expected %h", label, p, row,
                 dut.u_table.u_ram.mem[row], table_image[row]);
      end
    end

    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 256; address++) begin
        bit mine;
        mine = (bank == p % 2) && (address / 8 == p / 2);
        if (mine) begin
          image[bank][address] = 64'd0;
        end
        if (read_count(bank, address) != int'(mine) || read_word(bank, address) != image[bank][address]) begin
          errors++;
          $display("FAIL %s pixel %0d: bank %0d word %0d read %0d times", label, p, bank, address,
                   read_count(bank, address));
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Row port
  // ----------------------------------------------------------------------------

  task automatic row_access(bit write, int row, logic [255:0] data);
    int waited;
    @(negedge clk);
    row_valid = 1'b1;
    row_write = write;
    row_addr  = 6'(row);
    row_wdata = data;
    while (!row_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    row_valid = 1'b0;
    row_write = 1'b0;
    if (write) begin
      table_image[row] = data;
    end
    else begin
      // Taken at the last edge: the data is valid before the second edge after it
      waited = 0;
      if (row_rvalid) begin
        errors++;
        $display("FAIL row read %0d: data one cycle early", row);
      end
      @(negedge clk);
      if (!row_rvalid || row_rdata !== table_image[row]) begin
        errors++;
        $display("FAIL row read %0d: rvalid %0d data %h, expected %h", row, row_rvalid, row_rdata,
                 table_image[row]);
      end
      @(negedge clk);
      if (row_rvalid) begin
        errors++;
        $display("FAIL row read %0d: rvalid longer than one cycle", row);
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------------------

  logic [15:0] counts [32];
  logic [7:0]  entries [32];

  function automatic void random_entries();
    for (int c = 0; c < 32; c++) begin
      entries[c] = 8'($urandom);
    end
  endfunction

  initial begin
    void'($urandom(2));
    fill_random();
    u_c0.clear_log();
    u_c1.clear_log();
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    // Row port writes and reads
    for (int trial = 0; trial < 16; trial++) begin
      row_access(1'b1, trial * 4, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      row_access(1'b0, trial * 4, 256'd0);
      row_access(1'b0, $urandom_range(63), 256'd0);
    end

    // Random counts and tables
    for (int trial = 0; trial < 40; trial++) begin
      ready_mode = 2'(trial % 3);
      gain_shift = 3'($urandom_range(7));
      for (int c = 0; c < 32; c++) begin
        counts[c] = 16'($urandom_range(4000));
      end
      random_entries();
      run_pixel($urandom_range(63), counts, entries, trial % 4 != 3, "random");
    end

    // Near-uniform density, the converging case
    gain_shift = 3'd2;
    for (int trial = 0; trial < 8; trial++) begin
      for (int c = 0; c < 32; c++) begin
        counts[c] = 16'(1000 + $urandom_range(200));
        entries[c] = 8'(120 + $urandom_range(16));
      end
      run_pixel(trial, counts, entries, 1'b1, "uniform");
    end

    // All zero: N = 0 gives n_ok = 0 even with N_MIN = 0
    n_min = 16'd0;
    for (int c = 0; c < 32; c++) begin
      counts[c] = 16'd0;
    end
    random_entries();
    run_pixel(7, counts, entries, 1'b0, "zero");
    n_min = 16'd256;

    // Saturated counts everywhere
    ready_mode = 2'd2;
    for (int c = 0; c < 32; c++) begin
      counts[c] = 16'hFFFF;
    end
    random_entries();
    run_pixel(62, counts, entries, 1'b1, "saturated");

    // N just below and at N_MIN
    ready_mode = 2'd1;
    n_min      = 16'd3200;
    for (int c = 0; c < 32; c++) begin
      counts[c] = 16'd100;
    end
    counts[5] = 16'd99;
    random_entries();
    run_pixel(20, counts, entries, 1'b0, "N = N_MIN - 1");
    counts[5] = 16'd100;
    random_entries();
    run_pixel(21, counts, entries, 1'b1, "N = N_MIN");
    n_min = 16'd256;

    // Smallest totals: the reciprocal saturates below 9
    n_min = 16'd1;
    for (int total = 1; total <= 12; total++) begin
      int slot;
      for (int c = 0; c < 32; c++) begin
        counts[c] = 16'd0;
      end
      for (int hit = 0; hit < total; hit++) begin
        slot = $urandom_range(31);
        counts[slot]++;
      end
      random_entries();
      run_pixel(30 + total, counts, entries, 1'b1, "small total");
    end
    n_min = 16'd256;

    // Gain shifts 0 and 7, with the table clamped at 255 and driven to 0
    for (int shift = 0; shift < 8; shift += 7) begin
      gain_shift = 3'(shift);
      for (int c = 0; c < 32; c++) begin
        counts[c] = 16'(c < 8 ? 3000 : (c < 16 ? 0 : 500));
        entries[c] = 8'(c % 2 == 0 ? 250 : 3);
      end
      run_pixel(40 + shift, counts, entries, 1'b1, "gain and clamp");
    end

    // Commit without a write leaves the row
    gain_shift = 3'd0;
    for (int c = 0; c < 32; c++) begin
      counts[c] = 16'($urandom_range(5000));
    end
    random_entries();
    run_pixel(50, counts, entries, 1'b0, "no write");

    // Row port after the sweep of a pixel
    row_access(1'b0, 50, 256'd0);

    $display("cdu: %0d pixels checked, %0d errors, at most %0d cycles from start to result",
             checks, errors, worst_cycles);
    if (errors != 0) begin
      $fatal(1, "cdu bench failed");
    end
    $display("PASS tb_slice_cdu");
    $finish;
  end

endmodule
