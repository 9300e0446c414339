// ------------------------------------------------------------------------------
// xcheck_top_tb.sv       Four-state reset check of the top
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_top_tb;

  // ----------------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------------

  localparam realtime CAL_PERIOD     = 0.8888;
  localparam realtime RD_PERIOD      = 1.0;
  localparam realtime RD_PHASE       = 0.317;
  localparam int      UNKNOWN_CYCLES = 3;
  localparam int      RESET_CYCLES   = 4;
  localparam int      WATCH_CYCLES   = 64;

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
  // Watched outputs
  // ----------------------------------------------------------------------------

  int failures      = 0;
  int start_unknown = 0;

  // Cycle numbers count from edge A of the output's own clock
  task automatic look(input string name, input logic value, input int cycle, input bit judge,
                      inout int known_from, inout int unknown_at);
    if ($isunknown(value)) begin
      known_from = -1;
      if (judge && unknown_at < 0) begin
        unknown_at = cycle;
        failures++;
        $error("XCHECK FAIL %s unknown after edge A+%0d, with the reset ended", name, cycle);
      end
    end
    else if (known_from < 0) begin
      known_from = cycle;
    end
  endtask

  task automatic summary(input string name, input int known_from);
    if (known_from >= 0) begin
      $display("XCHECK %s known from edge A+%0d", name, known_from);
    end
    else begin
      $display("XCHECK %s unknown at the end", name);
    end
  endtask

  // ----------------------------------------------------------------------------
  // clk_cal domain
  // ----------------------------------------------------------------------------

  int  ev_ready_known  = -1;
  int  wb_valid_known  = -1;
  int  res_valid_known = -1;
  int  ev_ready_bad    = -1;
  int  wb_valid_bad    = -1;
  int  res_valid_bad   = -1;
  bit  cal_done        = 1'b0;

  // Data inputs stay unknown while their valid is low, and each reset port
  // starts unknown before it is driven low.
  initial begin
    rst_cal_n = 1'bx;
    ev_valid  = 1'b0;
    ev_data   = 'x;
    wb_ready  = 1'b1;
    res_ready = 1'b1;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;

    repeat (UNKNOWN_CYCLES) @(negedge clk_cal);
    start_unknown += $countones({$isunknown(ev_ready), $isunknown(wb_valid), $isunknown(res_valid)});
    rst_cal_n = 1'b0;
    for (int cycle = 0; cycle < RESET_CYCLES + WATCH_CYCLES; cycle++) begin
      @(negedge clk_cal);
      if (cycle == RESET_CYCLES - 1) begin
        rst_cal_n = 1'b1;
      end
      look("ev_ready", ev_ready, cycle, cycle >= RESET_CYCLES, ev_ready_known, ev_ready_bad);
      look("wb_valid", wb_valid, cycle, cycle >= RESET_CYCLES, wb_valid_known, wb_valid_bad);
      look("res_valid", res_valid, cycle, cycle >= RESET_CYCLES, res_valid_known, res_valid_bad);
    end
    cal_done = 1'b1;
  end

  // ----------------------------------------------------------------------------
  // clk_rd domain
  // ----------------------------------------------------------------------------

  int  rd_out_valid_known = -1;
  int  rd_out_valid_bad   = -1;
  bit  rd_done            = 1'b0;

  initial begin
    rst_rd_n    = 1'bx;
    rd_in_valid = 1'b0;
    rd_in_data  = 'x;

    repeat (UNKNOWN_CYCLES) @(negedge clk_rd);
    start_unknown += int'($isunknown(rd_out_valid));
    rst_rd_n = 1'b0;
    for (int cycle = 0; cycle < RESET_CYCLES + WATCH_CYCLES; cycle++) begin
      @(negedge clk_rd);
      if (cycle == RESET_CYCLES - 1) begin
        rst_rd_n = 1'b1;
      end
      look("rd_out_valid", rd_out_valid, cycle, cycle >= RESET_CYCLES, rd_out_valid_known,
           rd_out_valid_bad);
    end
    rd_done = 1'b1;
  end

  // ----------------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------------

  initial begin
    wait (cal_done && rd_done);
    summary("ev_ready", ev_ready_known);
    summary("wb_valid", wb_valid_known);
    summary("res_valid", res_valid_known);
    summary("rd_out_valid", rd_out_valid_known);
    $display("XCHECK %0d of 4 outputs unknown before the reset", start_unknown);
    $display("XCHECK scan_out %s (not required)", $isunknown(scan_out) ? "unknown" : "known");
    $display("XCHECK resets low at edges A to A+%0d, outputs checked after edges A+%0d to A+%0d",
             RESET_CYCLES - 1, RESET_CYCLES, RESET_CYCLES + WATCH_CYCLES - 1);

    // A netlist must start unknown, or the check proves nothing
    if ($test$plusargs("unknown_start") && start_unknown == 0) begin
      failures++;
      $error("XCHECK FAIL every output known before the reset, so the start was not unknown");
    end
    if (failures == 0) begin
      $display("XCHECK PASS tcal_top");
    end
    else begin
      $display("XCHECK FAIL tcal_top: %0d failures", failures);
    end
    $finish;
  end

endmodule
