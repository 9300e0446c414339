// ------------------------------------------------------------------------------
// tcal_slice.sv          Column-group slice of the calibrator
// ------------------------------------------------------------------------------

module tcal_slice #(
  parameter int PIXELS = tcal_pkg::PIXELS
) (
  input  logic        clk_cal,
  input  logic        rst_cal_n,

  input  logic [1:0]  hit_valid,
  input  logic [47:0] hit_word,
  input  logic        hit_mark,
  output logic        hit_ready,

  input  logic        cfg_valid,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,

  output logic        mom_valid,
  input  logic        mom_ready,
  output logic [31:0] mom_data,
  output logic        mom_last,

  output logic        tbl_valid,
  input  logic        tbl_ready,
  output logic [31:0] tbl_data,
  output logic        tbl_last,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int BANKS = 6;

  // ----------------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------------

  // The chains are stitched in the layout. Until then the outputs are tied
  // low, because a feedthrough here would be a port-to-port path that joins
  // two port budgets in one cycle.
  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Reset pipeline
  // ----------------------------------------------------------------------------

  // Each unit takes its reset from its own register at the pin, so no reset
  // net spans the slice within one cycle. A second stage is not possible,
  // because the slice must take a cfg_ write in the first cycle after the
  // release edge.
  logic             rst_hit_in;
  logic             rst_window;
  logic             rst_steer;
  logic [BANKS-1:0] rst_bank;
  logic             rst_sweep;
  logic             rst_cdu;
  logic             rst_ctrl;

  always_ff @(posedge clk_cal) begin
    rst_hit_in <= !rst_cal_n;
    rst_window <= !rst_cal_n;
    rst_steer  <= !rst_cal_n;
    rst_bank   <= {BANKS{!rst_cal_n}};
    rst_sweep  <= !rst_cal_n;
    rst_cdu    <= !rst_cal_n;
    rst_ctrl   <= !rst_cal_n;
  end

  // ----------------------------------------------------------------------------
  // Hit input
  // ----------------------------------------------------------------------------

  logic        beat_valid;
  logic [1:0]  beat_hit;
  logic [45:0] beat_lanes;
  logic        beat_mark;
  logic        beat_take;

  slice_hit_in u_hit_in (
    .clk_cal     (clk_cal),
    .rst         (rst_hit_in),
    .test_enable (scan_en),
    .hit_valid   (hit_valid),
    .hit_word    (hit_word),
    .hit_mark    (hit_mark),
    .hit_ready   (hit_ready),
    .beat_valid  (beat_valid),
    .beat_hit    (beat_hit),
    .beat_lanes  (beat_lanes),
    .beat_mark   (beat_mark),
    .beat_take   (beat_take)
  );

  // ----------------------------------------------------------------------------
  // Window
  // ----------------------------------------------------------------------------

  logic            count_enable;
  logic [6:0]      pass_base;
  logic            off_we;
  logic            off_add;
  logic            off_init;
  logic [6:0]      off_addr;
  logic [14:0]     off_wdata;
  logic [6:0]      off_raddr;
  logic [14:0]     off_rdata;
  logic            mark_out;
  logic [1:0]      outside_hits;

  logic            advance;
  logic [1:0]      window_valid;
  logic [1:0]      window_return;
  logic [1:0][5:0] window_pixel;
  logic [1:0][5:0] window_bin;
  logic [1:0][4:0] window_fine;
  logic [1:0]      window_marked;
  logic            window_mark;

  slice_window #(
    .PIXELS (PIXELS)
  ) u_window (
    .clk_cal      (clk_cal),
    .rst          (rst_window),
    .test_enable  (scan_en),
    .beat_valid   (beat_valid),
    .beat_hit     (beat_hit),
    .beat_lanes   (beat_lanes),
    .beat_mark    (beat_mark),
    .beat_take    (beat_take),
    .count_enable (count_enable),
    .pass_base    (pass_base),
    .off_we       (off_we),
    .off_add      (off_add),
    .off_init     (off_init),
    .off_addr     (off_addr),
    .off_wdata    (off_wdata),
    .off_raddr    (off_raddr),
    .off_rdata    (off_rdata),
    .mark_out     (mark_out),
    .outside_hits (outside_hits),
    .advance      (advance),
    .hit_valid    (window_valid),
    .hit_return   (window_return),
    .hit_pixel    (window_pixel),
    .hit_bin      (window_bin),
    .hit_fine     (window_fine),
    .hit_marked   (window_marked),
    .mark_valid   (window_mark)
  );

  // ----------------------------------------------------------------------------
  // Steer
  // ----------------------------------------------------------------------------

  logic [BANKS-1:0]       push_first;
  logic                   push_first_barrier;
  logic [BANKS-1:0][7:0]  push_first_address;
  logic [BANKS-1:0][11:0] push_first_hits;
  logic [BANKS-1:0][11:0] push_first_marks;
  logic [BANKS-1:0]       push_second;
  logic [7:0]             push_second_address;
  logic [11:0]            push_second_hits;
  logic [11:0]            push_second_marks;
  logic [BANKS-1:0]       room_one;
  logic [BANKS-1:0]       room_two;

  slice_steer u_steer (
    .clk_cal             (clk_cal),
    .rst                 (rst_steer),
    .test_enable         (scan_en),
    .hit_valid           (window_valid),
    .hit_return          (window_return),
    .hit_pixel           (window_pixel),
    .hit_bin             (window_bin),
    .hit_fine            (window_fine),
    .hit_marked          (window_marked),
    .mark_valid          (window_mark),
    .advance             (advance),
    .push_first          (push_first),
    .push_first_barrier  (push_first_barrier),
    .push_first_address  (push_first_address),
    .push_first_hits     (push_first_hits),
    .push_first_marks    (push_first_marks),
    .push_second         (push_second),
    .push_second_address (push_second_address),
    .push_second_hits    (push_second_hits),
    .push_second_marks   (push_second_marks),
    .room_one            (room_one),
    .room_two            (room_two)
  );

  // ----------------------------------------------------------------------------
  // Banks F0 to F3, C0 and C1
  // ----------------------------------------------------------------------------

  logic                   bank_clear;
  logic [BANKS-1:0]       bank_clear_busy;
  logic [BANKS-1:0]       bank_idle;
  logic [BANKS-1:0]       bank_drained;
  logic                   bank_release;
  logic                   stats_clear;
  logic [BANKS-1:0][15:0] marked_count;

  logic [3:0]             sweep_mnt_valid;
  logic [7:0]             sweep_mnt_addr;
  logic [1:0]             cdu_mnt_valid;
  logic [7:0]             cdu_mnt_addr;
  logic [BANKS-1:0]       mnt_valid;
  logic [BANKS-1:0][7:0]  mnt_addr;
  logic [BANKS-1:0]       mnt_ready;
  logic [BANKS-1:0]       mnt_rvalid;
  logic [BANKS-1:0][63:0] mnt_rdata;

  assign mnt_valid = {cdu_mnt_valid, sweep_mnt_valid};
  assign mnt_addr  = {cdu_mnt_addr, cdu_mnt_addr,
                      sweep_mnt_addr, sweep_mnt_addr, sweep_mnt_addr, sweep_mnt_addr};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    slice_bank u_bank (
      .clk_cal             (clk_cal),
      .rst                 (rst_bank[bank]),
      .test_enable         (scan_en),
      .push_first          (push_first[bank]),
      .push_first_barrier  (push_first_barrier),
      .push_first_address  (push_first_address[bank]),
      .push_first_hits     (push_first_hits[bank]),
      .push_first_marks    (push_first_marks[bank]),
      .push_second         (push_second[bank]),
      .push_second_address (push_second_address),
      .push_second_hits    (push_second_hits),
      .push_second_marks   (push_second_marks),
      .room_one            (room_one[bank]),
      .room_two            (room_two[bank]),
      .bank_clear          (bank_clear),
      .bank_clear_busy     (bank_clear_busy[bank]),
      .bank_idle           (bank_idle[bank]),
      .bank_drained        (bank_drained[bank]),
      .bank_release        (bank_release),
      .stats_clear         (stats_clear),
      .marked_count        (marked_count[bank]),
      .mnt_valid           (mnt_valid[bank]),
      .mnt_addr            (mnt_addr[bank]),
      .mnt_ready           (mnt_ready[bank]),
      .mnt_rvalid          (mnt_rvalid[bank]),
      .mnt_rdata           (mnt_rdata[bank])
    );
  end

  // ----------------------------------------------------------------------------
  // Sweep and code-density units
  // ----------------------------------------------------------------------------

  logic         pix_start;
  logic [6:0]   pix;
  logic         sw_valid;
  logic [23:0]  sw_m0;
  logic [27:0]  sw_m1;
  logic [33:0]  sw_m2;
  logic [5:0]   sw_peak;
  logic         cd_valid;
  logic [20:0]  cd_n;
  logic         cd_n_ok;
  logic [10:0]  cd_worst;
  logic         cd_commit;
  logic         cd_write;
  logic         cd_done;
  logic [15:0]  n_min;
  logic [2:0]   gain_shift;
  logic         row_valid;
  logic         row_write;
  logic [5:0]   row_addr;
  logic [255:0] row_wdata;
  logic         row_ready;
  logic         row_rvalid;
  logic [255:0] row_rdata;

  slice_sweep u_sweep (
    .clk_cal     (clk_cal),
    .rst         (rst_sweep),
    .test_enable (scan_en),
    .pix_start   (pix_start),
    .pix         (pix),
    .sw_valid    (sw_valid),
    .sw_m0       (sw_m0),
    .sw_m1       (sw_m1),
    .sw_m2       (sw_m2),
    .sw_peak     (sw_peak),
    .mnt_valid   (sweep_mnt_valid),
    .mnt_addr    (sweep_mnt_addr),
    .mnt_ready   (mnt_ready[3:0]),
    .mnt_rvalid  (mnt_rvalid[3:0]),
    .mnt_rdata   (mnt_rdata[3:0])
  );

  slice_cdu u_cdu (
    .clk_cal     (clk_cal),
    .rst         (rst_cdu),
    .test_enable (scan_en),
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
    .mnt_valid   (cdu_mnt_valid),
    .mnt_addr    (cdu_mnt_addr),
    .mnt_ready   (mnt_ready[5:4]),
    .mnt_rvalid  (mnt_rvalid[5:4]),
    .mnt_rdata   (mnt_rdata[5:4]),
    .row_valid   (row_valid),
    .row_write   (row_write),
    .row_addr    (row_addr),
    .row_wdata   (row_wdata),
    .row_ready   (row_ready),
    .row_rvalid  (row_rvalid),
    .row_rdata   (row_rdata)
  );

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------

  slice_ctrl u_ctrl (
    .clk_cal         (clk_cal),
    .rst             (rst_ctrl),
    .test_enable     (scan_en),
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

endmodule
