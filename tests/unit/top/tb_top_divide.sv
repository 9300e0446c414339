// ------------------------------------------------------------------------------
// tb_top_divide.sv       Divider against the exact integer formulas
// ------------------------------------------------------------------------------

module tb_top_divide;

  logic        clk;
  logic        rst;
  logic        start;
  logic [23:0] m0;
  logic [27:0] m1;
  logic [33:0] m2;
  logic        done;
  logic [13:0] centroid;
  logic [17:0] spread;
  int          errors = 0;
  int          checks = 0;
  int          latency = -1;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  top_divide dut (
    .clk      (clk),
    .rst      (rst),
    .start    (start),
    .m0       (m0),
    .m1       (m1),
    .m2       (m2),
    .done     (done),
    .centroid (centroid),
    .spread   (spread)
  );

  initial begin
    #50ms;
    $error("watchdog: divider bench did not finish");
    $fatal(1);
  end

  // ----------------------------------------------------------------------------
  // Reference
  // ----------------------------------------------------------------------------

  function automatic void expected(input longint unsigned s0, input longint unsigned s1,
                                   input longint unsigned s2, output longint unsigned c,
                                   output longint unsigned sp);
    longint unsigned mean;
    longint signed   diff;
    c    = (s1 * 256) / s0;
    mean = (s2 * 256) / s0;
    diff = longint'(mean) - longint'((c * c) / 256);
    if (diff < 0)
      sp = 0;
    else if (diff > 262143)
      sp = 262143;
    else
      sp = longint'(diff);
  endfunction

  task automatic divide(input longint unsigned s0, input longint unsigned s1,
                        input longint unsigned s2, input longint unsigned want_c,
                        input longint unsigned want_sp, input string label);
    int cycles;
    @(negedge clk);
    m0    = 24'(s0);
    m1    = 28'(s1);
    m2    = 34'(s2);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
    end
    if (latency < 0)
      latency = cycles;
    else if (cycles != latency) begin
      $error("%s: %0d cycles, earlier runs took %0d", label, cycles, latency);
      errors++;
    end
    checks++;
    if (centroid != 14'(want_c) || spread != 18'(want_sp)) begin
      $error("%s: M0=%0d M1=%0d M2=%0d gave centroid %0d spread %0d, expected %0d %0d",
             label, s0, s1, s2, centroid, spread, want_c, want_sp);
      errors++;
    end
  endtask

  task automatic histogram(input int unsigned counts[64], input string label);
    longint unsigned s0 = 0;
    longint unsigned s1 = 0;
    longint unsigned s2 = 0;
    longint unsigned c;
    longint unsigned sp;
    for (int b = 0; b < 64; b++) begin
      s0 += longint'(counts[b]);
      s1 += longint'(b) * counts[b];
      s2 += longint'(b * b) * counts[b];
    end
    expected(s0, s1, s2, c, sp);
    divide(s0, s1, s2, c, sp, label);
  endtask

  // ----------------------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------------------

  int unsigned counts [64];

  initial begin
    rst   = 1'b1;
    start = 1'b0;
    m0    = '0;
    m1    = '0;
    m2    = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // M0 = 1, one hit in each bin
    for (int b = 0; b < 64; b++) begin
      counts    = '{default: 0};
      counts[b] = 1;
      histogram(counts, $sformatf("single hit in bin %0d", b));
    end

    // M0 = M0_MIN at its default of 64
    for (int run = 0; run < 200; run++) begin
      counts = '{default: 0};
      for (int hit = 0; hit < 64; hit++)
        counts[$urandom_range(63)]++;
      histogram(counts, "M0 = 64");
    end

    // largest counts
    counts = '{default: 65535};
    histogram(counts, "every bin saturated");
    counts     = '{default: 0};
    counts[63] = 65535;
    histogram(counts, "bin 63 saturated");
    counts     = '{default: 0};
    counts[0]  = 65535;
    counts[63] = 65535;
    histogram(counts, "bins 0 and 63 saturated");
    counts     = '{default: 0};
    counts[0]  = 65535;
    counts[63] = 1;
    histogram(counts, "bin 0 saturated, one hit in 63");
    counts     = '{default: 0};
    counts[62] = 1;
    counts[63] = 65535;
    histogram(counts, "wide top bins");

    // random peaks and spreads
    for (int run = 0; run < 3000; run++) begin
      int peak;
      int width;
      int scale;
      counts = '{default: 0};
      peak   = $urandom_range(63);
      width  = $urandom_range(20);
      scale  = (run % 3 == 0) ? 65535 : ((run % 3 == 1) ? 300 : 8);
      for (int b = 0; b < 64; b++) begin
        if (b >= peak - width && b <= peak + width)
          counts[b] = $urandom_range(scale);
        else if ($urandom_range(9) == 0)
          counts[b] = $urandom_range(scale / 4);
      end
      if (counts[peak] == 0)
        counts[peak] = 1;
      histogram(counts, "random histogram");
    end

    $display("tb_top_divide: %0d divisions, %0d cycles from start to done", checks, latency);
    if (errors != 0)
      $fatal(1, "tb_top_divide: FAIL, %0d errors", errors);
    $display("tb_top_divide: PASS");
    $finish;
  end

endmodule
