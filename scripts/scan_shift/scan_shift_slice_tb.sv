// ------------------------------------------------------------------------------
// scan_shift_slice_tb.sv Shift through every scan chain of the slice
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_slice_tb;

  // ----------------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------------

  localparam realtime PERIOD = 20.0;
  localparam int      CHAINS = 8;

  // ----------------------------------------------------------------------------
  // Slice and its inputs
  // ----------------------------------------------------------------------------

  logic        clk_cal = 1'b0;
  logic        rst_cal_n;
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

  always #(PERIOD / 2) clk_cal = !clk_cal;

  tcal_slice u_slice (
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
    $display("SCAN chain %0d clk_cal length %0d, output %s, %0d compared, %0d mismatches, %0d unknown",
             chain, length, known, checked, mismatches, unknown);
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
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end

    // By default each chain is compared for as many cycles as the longest chain
    // has flops, so that a whole load of every chain is shifted out.
    if (!$value$plusargs("window=%d", window))
      window = longest;

    // Shift mode with the reset released
    rst_cal_n = 1'b1;
    scan_en   = 1'b1;
    hit_valid = '0;
    hit_word  = '0;
    hit_mark  = 1'b0;
    cfg_valid = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    mom_ready = 1'b0;
    tbl_ready = 1'b0;
    scan_in   = '0;
    failed    = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    if (failed == 0)
      $display("SCAN PASS tcal_slice %0d chains", CHAINS);
    else
      $error("SCAN FAIL tcal_slice %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
