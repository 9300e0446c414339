// ------------------------------------------------------------------------------
// tcal_top_tb.sv         Self-checking testbench of the calibrator top
// ------------------------------------------------------------------------------

module tcal_top_tb;

  import tcal_pkg::*;

  timeunit      1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------------------
  // Design ports
  // ----------------------------------------------------------------------------

  logic         clk_cal;
  logic         clk_rd;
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

  tcal_top dut (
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

  `include "tb/top_model.svh"
  `include "tb/top_scene.svh"

  top_model    model;
  bench_random rng;
  top_scene    scene;

  `include "tb/top_link.svh"
  `include "tb/top_tests.svh"

  // ----------------------------------------------------------------------------
  // Start-up state of the bench
  // ----------------------------------------------------------------------------

  // Every bench variable is set here, because a gate-level run may start
  // them at random values.
  task automatic bench_init(longint unsigned seed);
    rng   = new(seed);
    model = new();
    scene = new(model, rng);
    error_count            = 0;
    first_error            = "";
    finished               = 1'b0;
    stop_requested         = 1'b0;
    stall_profile          = 1;
    wb_stall               = '{mode: 0, left: 0, toggle: 1'b0};
    res_stall              = '{mode: 0, left: 0, toggle: 1'b0};
    cal_edge               = 0;
    cal_port_high          = 1'b1;
    cal_reset_a            = -100;
    cal_reset_r            = -100;
    cal_resetting          = 1'b0;
    cal_resets_done        = 0;
    cal_checks_on          = 1'b0;
    cal_reset_request      = 0;
    cal_reset_drive_at     = -1;
    cal_reset_drive_length = 0;
    trigger_kind           = 0;
    trigger_count          = 0;
    trigger_delay          = 0;
    trigger_length         = 0;
    trigger_both           = 1'b0;
    rd_reset_request       = 0;
    ev_queue.delete();
    ev_current             = '0;
    ev_current_valid       = 1'b0;
    ev_probe_pending       = 1'b0;
    ev_gap_pct             = 0;
    ev_beats               = 0;
    ev_hit_words           = 0;
    ev_await_first         = 1'b0;
    ev_ready_slow_reported = 1'b0;
    writeback_seen         = 1'b0;
    process_start          = 0;
    process_low_run        = 0;
    expansion_watch        = 1'b0;
    expansion_start        = 0;
    expansion_longest      = 0;
    setup_watch            = 1'b0;
    setup_start            = 0;
    measure_begin_beat     = -1;
    measure_end_beat       = -1;
    measure_begin_edge     = 0;
    measure_end_edge       = 1;
    measure_begin_hits     = 0;
    measure_end_hits       = 0;
    prev_wb_valid          = 1'b0;
    prev_wb_ready          = 1'b0;
    prev_wb_data           = '0;
    prev_res_valid         = 1'b0;
    prev_res_ready         = 1'b0;
    prev_res_data          = '0;
    wb_words               = 0;
    res_words              = 0;
    readies_seen           = 0;
    last_ready_word        = '0;
    rd_expect.delete();
    rd_edge                = 0;
    rd_port_high           = 1'b1;
    rd_reset_a             = -100;
    rd_reset_r             = -100;
    rd_resetting           = 1'b0;
    rd_checks_on           = 1'b0;
    rd_resets_done         = 0;
    rd_valid_pct           = 80;
    rd_hold_known          = 1'b0;
    rd_last_carried        = '0;
    rd_words_out           = 0;
    rd_latency_max         = 0;
    rd_latency_min         = 1000;
    rd_first_after_reset_pending = 1'b0;
    rd_first_expected      = 0;
  endtask

  // ----------------------------------------------------------------------------
  // Test selection
  // ----------------------------------------------------------------------------

  initial begin : main
    string           test;
    longint unsigned seed;
    int unsigned     stall_override;
    int unsigned     reset_cycles;

    if (!$value$plusargs("test=%s", test))
      test = "calibration";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    max_errors = 5;
    void'($value$plusargs("max_errors=%d", max_errors));
    bench_init(seed);

    // Both resets from time zero at their minimum length, then idle inputs
    rst_cal_n      = 1'b0;
    rst_rd_n       = 1'b0;
    cal_reset_left = 4;
    rd_reset_left  = 4;
    ev_valid       = 1'b0;
    ev_data        = '0;
    wb_ready       = 1'b0;
    res_ready      = 1'b0;
    rd_in_valid    = 1'b0;
    rd_in_data     = '0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;

    wait_cal_reset_done(0);
    wait_rd_reset_done(0);
    if (cal_resets_done == 0 || rd_resets_done == 0)
      fail("start-up reset did not complete");
    reset_cycles = 0;
    $display("INFO test %s, seed %0d, clk_cal period %0.1f ps", test, seed, cal_period / 1.0ps);

    if ($value$plusargs("stall=%d", stall_override))
      stall_profile = stall_override;

    case (test)
      "workload":    test_workload();
      "window_wrap": test_window_wrap();
      "calibration": test_calibration();
      "link":        test_link();
      "failed":      test_failed();
      "reset_cal":   test_reset_cal();
      "reset_both":  test_reset_both();
      "reset_sweep": test_reset_sweep();
      "hot_codes":   test_hot_codes();
      default:       fail($sformatf("unknown test %s", test));
    endcase

    wait_link_idle("end");
    wait_outputs_drained();
    wait_cycles(20);
    if (model.res_expect.size() != 0 || model.wb_expect.size() != 0)
      fail("words still expected at the end");
    $display("INFO %0d beats, %0d hit words, %0d wb_ words, %0d res_ words, %0d passes, %0d flashes",
             ev_beats, ev_hit_words, wb_words, res_words, model.passes_done, model.flashes_done);
    $display("INFO %0d READY records", readies_seen);
    $display("INFO %0d clk_cal resets, %0d clk_rd resets, %0d through-bus words, latency %0d to %0d",
             cal_resets_done, rd_resets_done, rd_words_out, rd_latency_min, rd_latency_max);
    if (rd_words_out == 0)
      fail("no word crossed the through bus");
    end_run();
  end

  // ----------------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------------

  initial begin : watchdog
    real limit_us;
    limit_us = 150.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1.0us);
    fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
    end_run();
  end

endmodule
