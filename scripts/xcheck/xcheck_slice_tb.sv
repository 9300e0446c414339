// ------------------------------------------------------------------------------
// xcheck_slice_tb.sv     Four-state reset check of the slice
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_slice_tb;

  // ----------------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------------

  localparam realtime PERIOD         = 0.8888;
  localparam int      UNKNOWN_CYCLES = 3;
  localparam int      RESET_CYCLES   = 4;
  localparam int      WATCH_CYCLES   = 64;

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
  // Watched outputs
  // ----------------------------------------------------------------------------

  localparam int WATCHED = 5;

  string watch_name [WATCHED] = '{"hit_ready", "mom_valid", "mom_last", "tbl_valid", "tbl_last"};
  int    known_from [WATCHED];
  int    unknown_at [WATCHED];
  int    failures;
  int    start_unknown;

  function automatic logic [WATCHED-1:0] unknown_outputs();
    return {$isunknown(tbl_last), $isunknown(tbl_valid), $isunknown(mom_last),
            $isunknown(mom_valid), $isunknown(hit_ready)};
  endfunction

  // Cycle numbers count from edge A, the first edge that samples the reset low
  task automatic look(input int cycle, input bit judge);
    logic [WATCHED-1:0] unknown;
    unknown = unknown_outputs();
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown[index]) begin
        known_from[index] = -1;
        if (judge && unknown_at[index] < 0) begin
          unknown_at[index] = cycle;
          failures++;
          $error("XCHECK FAIL %s unknown after edge A+%0d, with the reset ended", watch_name[index], cycle);
        end
      end
      else if (known_from[index] < 0) begin
        known_from[index] = cycle;
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  // Data inputs stay unknown while their valid is low. The reset port starts
  // unknown, as the output of the top's synchronizer does.
  initial begin
    rst_cal_n = 1'bx;
    hit_valid = '0;
    hit_word  = 'x;
    hit_mark  = 1'b0;
    cfg_valid = 1'b0;
    cfg_addr  = 'x;
    cfg_wdata = 'x;
    mom_ready = 1'b1;
    tbl_ready = 1'b1;
    scan_en   = 1'b0;
    scan_in   = '0;
    failures  = 0;
    for (int index = 0; index < WATCHED; index++) begin
      known_from[index] = -1;
      unknown_at[index] = -1;
    end

    repeat (UNKNOWN_CYCLES) @(negedge clk_cal);
    start_unknown = $countones(unknown_outputs());
    rst_cal_n = 1'b0;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk_cal);
      look(cycle, 1'b0);
    end
    rst_cal_n = 1'b1;

    for (int cycle = RESET_CYCLES; cycle < RESET_CYCLES + WATCH_CYCLES; cycle++) begin
      @(negedge clk_cal);
      look(cycle, 1'b1);
    end

    for (int index = 0; index < WATCHED; index++) begin
      if (known_from[index] >= 0) begin
        $display("XCHECK %s known from edge A+%0d", watch_name[index], known_from[index]);
      end
      else begin
        $display("XCHECK %s unknown at the end", watch_name[index]);
      end
    end
    $display("XCHECK %0d of %0d outputs unknown before the reset", start_unknown, WATCHED);
    $display("XCHECK scan_out %s (not required)", $isunknown(scan_out) ? "unknown" : "known");
    $display("XCHECK reset low at edges A to A+%0d, outputs checked after edges A+%0d to A+%0d",
             RESET_CYCLES - 1, RESET_CYCLES, RESET_CYCLES + WATCH_CYCLES - 1);

    // A netlist must start unknown, or the check proves nothing
    if ($test$plusargs("unknown_start") && start_unknown == 0) begin
      failures++;
      $error("XCHECK FAIL every output known before the reset, so the start was not unknown");
    end
    if (failures == 0) begin
      $display("XCHECK PASS tcal_slice");
    end
    else begin
      $display("XCHECK FAIL tcal_slice: %0d failures", failures);
    end
    $finish;
  end

endmodule
