// ------------------------------------------------------------------------------
// scan_shift_top_tb.sv   Shift through every scan chain of the top
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_top_tb;

  // ----------------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------------

  localparam realtime CAL_PERIOD = 20.0;
  localparam realtime RD_PERIOD  = 26.0;
  localparam realtime RD_PHASE   = 3.1;
  localparam int      CHAINS     = 10;

  // ----------------------------------------------------------------------------
  // Top and its inputs
  // ----------------------------------------------------------------------------

  logic         clk_cal = 1'b0;
  logic         clk_rd  = 1'b0;
  logic         rst_cal_n;
  logic         rst_rd_n;
  logic         ev_valid;
  logic         ev_ready;
  logic [383:0] ev_data;
  logic         wb_valid;
  logic         wb_ready;
  logic [63:0]  wb_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         rd_in_valid;
  logic [255:0] rd_in_data;
  logic         rd_out_valid;
  logic [255:0] rd_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  always #(CAL_PERIOD / 2) clk_cal = !clk_cal;

  initial begin
    #(RD_PHASE);
    forever #(RD_PERIOD / 2) clk_rd = !clk_rd;
  end

  tcal_top u_top (
    .clk_cal      (clk_cal),
    .clk_rd       (clk_rd),
    .rst_cal_n    (rst_cal_n),
    .rst_rd_n     (rst_rd_n),
    .ev_valid     (ev_valid),
    .ev_ready     (ev_ready),
    .ev_data      (ev_data),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .wb_data      (wb_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .rd_in_valid  (rd_in_valid),
    .rd_in_data   (rd_in_data),
    .rd_out_valid (rd_out_valid),
    .rd_out_data  (rd_out_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------------------

  // Three blocks of 0011 and then one of hashed bits, so that a chain that is
  // longer or shorter by a multiple of four still fails, as does a swap of two
  // chains.
  function automatic logic pattern(int chain, int index);
    int unsigned mixed;
    if ((index / 16) % 4 != 3)
      return index[1];
    mixed = index * 32'h9E3779B1;
    mixed = mixed ^ ((chain + 1) * 32'h85EBCA77);
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  // ----------------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------------

  int lengths [CHAINS];
  bit inverts [CHAINS];
  bit clocks  [CHAINS];
  int window;
  int longest;
  int failed;

  // The flops start unknown, so the output turns known exactly when the first
  // bit shifted in reaches it. That cycle is the measured length.
  task automatic shift_chain(input int chain);
    int    length;
    int    cycles;
    int    first_known;
    int    checked;
    int    mismatches;
    int    unknown;
    logic  seen;
    logic  expected;
    string known;

    length      = lengths[chain];
    cycles      = (length > 0 ? length : longest) + window;
    first_known = -1;
    checked     = 0;
    mismatches  = 0;
    unknown     = 0;
    scan_in[chain] = pattern(chain, 0);

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      if (clocks[chain])
        @(negedge clk_rd);
      else
        @(negedge clk_cal);
      seen = scan_out[chain];
      if (first_known < 0 && !$isunknown(seen))
        first_known = cycle;
      if (length > 0 && cycle >= length) begin
        expected = pattern(chain, cycle - length) ^ inverts[chain];
        checked++;
        if ($isunknown(seen))
          unknown++;
        else if (seen !== expected)
          mismatches++;
      end
      scan_in[chain] = pattern(chain, cycle);
    end

    known = first_known < 0 ? "never known" : $sformatf("known after %0d cycles", first_known);
    $display("SCAN chain %0d %s length %0d, output %s, %0d compared, %0d mismatches, %0d unknown",
             chain, clocks[chain] ? "clk_rd" : "clk_cal", length, known, checked, mismatches,
             unknown);
    if (length == 0) begin
      $display("SCAN FAIL chain %0d: no traced length, output %s", chain, known);
      failed++;
    end
    else if (first_known != length || mismatches > 0 || unknown > 0) begin
      $display("SCAN FAIL chain %0d: output %s, %0d mismatches, %0d unknown", chain, known,
               mismatches, unknown);
      failed++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  initial begin
    int chains;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "SCAN FAIL +chains=%0d given, %0d expected", chains, CHAINS);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain]))
        $fatal(1, "SCAN FAIL no length for chain %0d", chain);
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, inverts[chain]))
        $fatal(1, "SCAN FAIL no inversion for chain %0d", chain);
      name = $sformatf("clock%0d=%%d", chain);
      if (!$value$plusargs(name, clocks[chain]))
        $fatal(1, "SCAN FAIL no clock for chain %0d", chain);
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end

    // By default each chain is compared for as many cycles as the longest chain
    // has flops, so that a whole load of every chain is shifted out.
    if (!$value$plusargs("window=%d", window))
      window = longest;

    // Shift mode with the resets released
    rst_cal_n   = 1'b1;
    rst_rd_n    = 1'b1;
    scan_en     = 1'b1;
    test_mode   = 1'b1;
    ev_valid    = 1'b0;
    ev_data     = '0;
    wb_ready    = 1'b0;
    res_ready   = 1'b0;
    rd_in_valid = 1'b0;
    rd_in_data  = '0;
    scan_in     = '0;
    failed      = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    if (failed == 0)
      $display("SCAN PASS tcal_top %0d chains", CHAINS);
    else
      $error("SCAN FAIL tcal_top %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
