// ------------------------------------------------------------------------------
// tcal_top.sv            Calibrator top with its eight slices
// ------------------------------------------------------------------------------

module tcal_top (
  input  logic         clk_cal,
  input  logic         clk_rd,
  input  logic         rst_cal_n,
  input  logic         rst_rd_n,

  // event link
  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [383:0] ev_data,

  // correction words
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [63:0]  wb_data,

  // result records
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // through bus
  input  logic         rd_in_valid,
  input  logic [255:0] rd_in_data,
  output logic         rd_out_valid,
  output logic [255:0] rd_out_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  logic       cal_port_rst;
  logic       cal_rst;
  logic [3:0] row_rst_n;
  logic [3:0] row_rst;
  logic       rd_port_rst;
  logic       rd_mid_rst;

  top_reset u_reset (
    .clk_cal      (clk_cal),
    .clk_rd       (clk_rd),
    .rst_cal_n    (rst_cal_n),
    .rst_rd_n     (rst_rd_n),
    .test_mode    (test_mode),
    .cal_port_rst (cal_port_rst),
    .cal_rst      (cal_rst),
    .row_rst_n    (row_rst_n),
    .rd_port_rst  (rd_port_rst),
    .rd_mid_rst   (rd_mid_rst)
  );

  assign row_rst = ~row_rst_n;

  // ----------------------------------------------------------------------------
  // Through bus
  // ----------------------------------------------------------------------------

  top_through u_through (
    .clk_rd       (clk_rd),
    .port_rst     (rd_port_rst),
    .mid_rst      (rd_mid_rst),
    .scan_en      (scan_en),
    .rd_in_valid  (rd_in_valid),
    .rd_in_data   (rd_in_data),
    .rd_out_valid (rd_out_valid),
    .rd_out_data  (rd_out_data)
  );

  // ----------------------------------------------------------------------------
  // Slice buses
  // ----------------------------------------------------------------------------

  logic [15:0]  hit_valid;
  logic [383:0] hit_word;
  logic [7:0]   hit_mark;
  logic [7:0]   hit_ready;
  logic [7:0]   cfg_valid;
  logic [95:0]  cfg_addr;
  logic [255:0] cfg_wdata;
  logic [7:0]   mom_valid;
  logic [7:0]   mom_ready;
  logic [255:0] mom_data;
  logic [7:0]   mom_last;
  logic [7:0]   tbl_valid;
  logic [7:0]   tbl_ready;
  logic [255:0] tbl_data;
  logic [7:0]   tbl_last;

  // ----------------------------------------------------------------------------
  // Event input and distribution
  // ----------------------------------------------------------------------------

  logic         slices_ready;
  logic         in_idle;
  logic         in_setup;
  logic         in_load;
  logic         in_count;
  logic         in_process;
  logic         in_writeback;
  logic         writeback_next;
  logic [7:0]   frozen;
  logic         hit_send;
  logic         mark_send;
  logic [383:0] beat_lanes;
  logic         pass_start;
  logic [7:0]   pass_group;
  logic         flash_start;
  logic         end_of_flash;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [15:0]  reg_data;
  logic         packet_request;
  logic         packet_busy;
  logic [7:0]   packet_slices;
  logic [11:0]  packet_addr;
  logic [31:0]  packet_data;
  logic         packet_grant;
  logic         counts_clear;
  logic [15:0]  dropped_beats;
  logic [15:0]  dropped_packets;

  top_ev_in u_ev_in (
    .clk             (clk_cal),
    .rst             (cal_rst),
    .port_rst        (cal_port_rst),
    .scan_en         (scan_en),
    .ev_valid        (ev_valid),
    .ev_ready        (ev_ready),
    .ev_data         (ev_data),
    .slices_ready    (slices_ready),
    .in_idle         (in_idle),
    .in_setup        (in_setup),
    .in_load         (in_load),
    .in_count        (in_count),
    .in_process      (in_process),
    .in_writeback    (in_writeback),
    .writeback_next  (writeback_next),
    .frozen          (frozen),
    .hit_send        (hit_send),
    .mark_send       (mark_send),
    .beat_lanes      (beat_lanes),
    .pass_start      (pass_start),
    .pass_group      (pass_group),
    .flash_start     (flash_start),
    .end_of_flash    (end_of_flash),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_data        (reg_data),
    .cfg_request     (packet_request),
    .cfg_busy        (packet_busy),
    .cfg_slices      (packet_slices),
    .cfg_addr        (packet_addr),
    .cfg_data        (packet_data),
    .cfg_grant       (packet_grant),
    .counts_clear    (counts_clear),
    .dropped_beats   (dropped_beats),
    .dropped_packets (dropped_packets)
  );

  top_hit_dist u_hit_dist (
    .clk          (clk_cal),
    .row_rst      (row_rst),
    .scan_en      (scan_en),
    .hit_send     (hit_send),
    .mark_send    (mark_send),
    .beat_lanes   (beat_lanes),
    .hit_valid    (hit_valid),
    .hit_word     (hit_word),
    .hit_mark     (hit_mark),
    .hit_ready    (hit_ready),
    .slices_ready (slices_ready)
  );

  // ----------------------------------------------------------------------------
  // Registers and slice writes
  // ----------------------------------------------------------------------------

  logic [13:0] target;
  logic [13:0] thresh_c;
  logic [8:0]  thresh_w;
  logic [7:0]  iter_limit;
  logic [15:0] m0_min;
  logic [15:0] n_min;
  logic [2:0]  gain_shift;
  logic [6:0]  min_tested;
  logic [14:0] offset_init;
  logic [6:0]  last_pixel;
  logic        ctrl_request;
  logic [7:0]  ctrl_slices;
  logic [11:0] ctrl_addr;
  logic [31:0] ctrl_data;
  logic        ctrl_grant;
  logic        wb_request;
  logic [7:0]  wb_slices;
  logic [11:0] wb_addr;
  logic [31:0] wb_cfg_data;
  logic        wb_grant;

  top_cfg u_cfg (
    .clk            (clk_cal),
    .rst            (cal_rst),
    .row_rst        (row_rst),
    .scan_en        (scan_en),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_data       (reg_data),
    .target         (target),
    .thresh_c       (thresh_c),
    .thresh_w       (thresh_w),
    .iter_limit     (iter_limit),
    .m0_min         (m0_min),
    .n_min          (n_min),
    .gain_shift     (gain_shift),
    .min_tested     (min_tested),
    .offset_init    (offset_init),
    .last_pixel     (last_pixel),
    .ctrl_request   (ctrl_request),
    .ctrl_slices    (ctrl_slices),
    .ctrl_addr      (ctrl_addr),
    .ctrl_data      (ctrl_data),
    .ctrl_grant     (ctrl_grant),
    .wb_request     (wb_request),
    .wb_slices      (wb_slices),
    .wb_addr        (wb_addr),
    .wb_data        (wb_cfg_data),
    .wb_grant       (wb_grant),
    .packet_request (packet_request),
    .packet_busy    (packet_busy),
    .packet_slices  (packet_slices),
    .packet_addr    (packet_addr),
    .packet_data    (packet_data),
    .packet_grant   (packet_grant),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata)
  );

  // ----------------------------------------------------------------------------
  // Gather
  // ----------------------------------------------------------------------------

  logic        word_valid;
  logic        word_ready;
  logic [2:0]  word_slice;
  logic [1:0]  word_index;
  logic        word_last;
  logic [31:0] word_data;
  logic [2:0]  table_slice;
  logic        table_valid;
  logic        table_ready;
  logic [31:0] table_data;
  logic        table_last;

  top_gather u_gather (
    .clk         (clk_cal),
    .rst         (cal_rst),
    .scan_en     (scan_en),
    .mom_valid   (mom_valid),
    .mom_ready   (mom_ready),
    .mom_data    (mom_data),
    .mom_last    (mom_last),
    .tbl_valid   (tbl_valid),
    .tbl_ready   (tbl_ready),
    .tbl_data    (tbl_data),
    .tbl_last    (tbl_last),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_slice  (word_slice),
    .word_index  (word_index),
    .word_last   (word_last),
    .word_data   (word_data),
    .table_slice (table_slice),
    .table_valid (table_valid),
    .table_ready (table_ready),
    .table_data  (table_data),
    .table_last  (table_last)
  );

  // ----------------------------------------------------------------------------
  // Division and convergence
  // ----------------------------------------------------------------------------

  logic        div_start;
  logic [23:0] div_m0;
  logic [27:0] div_m1;
  logic [33:0] div_m2;
  logic        div_done;
  logic [13:0] div_centroid;
  logic [17:0] div_spread;
  logic [6:0]  pass_base;
  logic        wb_start;
  logic        wb_done;
  logic        rec_valid;
  logic        rec_ready;
  logic [3:0]  rec_type;
  logic [2:0]  rec_slice;
  logic [6:0]  rec_pixel;
  logic [7:0]  rec_iteration;
  logic        rec_m0_ok;
  logic        rec_n_ok;
  logic [13:0] rec_centroid;
  logic [17:0] rec_spread;
  logic [10:0] rec_worst;
  logic        rec_passed;
  logic [7:0]  rec_frozen;
  logic [23:0] rec_marked;
  logic [23:0] rec_outside;
  logic [7:0]  rec_group;

  top_divide u_divide (
    .clk      (clk_cal),
    .rst      (cal_rst),
    .start    (div_start),
    .m0       (div_m0),
    .m1       (div_m1),
    .m2       (div_m2),
    .done     (div_done),
    .centroid (div_centroid),
    .spread   (div_spread)
  );

  top_converge u_converge (
    .clk            (clk_cal),
    .rst            (cal_rst),
    .pass_start     (pass_start),
    .pass_group     (pass_group),
    .flash_start    (flash_start),
    .end_of_flash   (end_of_flash),
    .in_idle        (in_idle),
    .in_setup       (in_setup),
    .in_load        (in_load),
    .in_count       (in_count),
    .in_process     (in_process),
    .in_writeback   (in_writeback),
    .writeback_next (writeback_next),
    .frozen         (frozen),
    .pass_base      (pass_base),
    .target         (target),
    .thresh_c       (thresh_c),
    .thresh_w       (thresh_w),
    .iter_limit     (iter_limit),
    .m0_min         (m0_min),
    .n_min          (n_min),
    .gain_shift     (gain_shift),
    .min_tested     (min_tested),
    .offset_init    (offset_init),
    .last_pixel     (last_pixel),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_slice     (word_slice),
    .word_index     (word_index),
    .word_last      (word_last),
    .word_data      (word_data),
    .div_start      (div_start),
    .div_m0         (div_m0),
    .div_m1         (div_m1),
    .div_m2         (div_m2),
    .div_done       (div_done),
    .div_centroid   (div_centroid),
    .div_spread     (div_spread),
    .cfg_request    (ctrl_request),
    .cfg_slices     (ctrl_slices),
    .cfg_addr       (ctrl_addr),
    .cfg_data       (ctrl_data),
    .cfg_grant      (ctrl_grant),
    .wb_start       (wb_start),
    .wb_done        (wb_done),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_type       (rec_type),
    .rec_slice      (rec_slice),
    .rec_pixel      (rec_pixel),
    .rec_iteration  (rec_iteration),
    .rec_m0_ok      (rec_m0_ok),
    .rec_n_ok       (rec_n_ok),
    .rec_centroid   (rec_centroid),
    .rec_spread     (rec_spread),
    .rec_worst      (rec_worst),
    .rec_passed     (rec_passed),
    .rec_frozen     (rec_frozen),
    .rec_marked     (rec_marked),
    .rec_outside    (rec_outside),
    .rec_group      (rec_group)
  );

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------

  top_wb u_wb (
    .clk         (clk_cal),
    .rst         (cal_rst),
    .port_rst    (cal_port_rst),
    .scan_en     (scan_en),
    .start       (wb_start),
    .done        (wb_done),
    .pass_base   (pass_base),
    .cfg_request (wb_request),
    .cfg_slices  (wb_slices),
    .cfg_addr    (wb_addr),
    .cfg_data    (wb_cfg_data),
    .cfg_grant   (wb_grant),
    .table_slice (table_slice),
    .table_valid (table_valid),
    .table_ready (table_ready),
    .table_data  (table_data),
    .table_last  (table_last),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_data     (wb_data)
  );

  top_res u_res (
    .clk             (clk_cal),
    .rst             (cal_rst),
    .port_rst        (cal_port_rst),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_type        (rec_type),
    .rec_slice       (rec_slice),
    .rec_pixel       (rec_pixel),
    .rec_iteration   (rec_iteration),
    .rec_m0_ok       (rec_m0_ok),
    .rec_n_ok        (rec_n_ok),
    .rec_centroid    (rec_centroid),
    .rec_spread      (rec_spread),
    .rec_worst       (rec_worst),
    .rec_passed      (rec_passed),
    .rec_frozen      (rec_frozen),
    .rec_marked      (rec_marked),
    .rec_outside     (rec_outside),
    .rec_group       (rec_group),
    .dropped_beats   (dropped_beats),
    .dropped_packets (dropped_packets),
    .counts_clear    (counts_clear),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data)
  );

  // ----------------------------------------------------------------------------
  // Slices
  // ----------------------------------------------------------------------------

  // Chains 0-7 run through the slices in order 0 to 7. The top's own flops
  // join these chains and chains 8-9 (clk_rd) when the layout is stitched.
  logic [7:0] scan_chain [9];

  assign scan_chain[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_chain[8];
  assign scan_out[9:8] = '0;

  tcal_slice u_slice_0 (
    .clk_cal   (clk_cal),
    .rst_cal_n (row_rst_n[0]),
    .hit_valid (hit_valid[1:0]),
    .hit_word  (hit_word[47:0]),
    .hit_mark  (hit_mark[0]),
    .hit_ready (hit_ready[0]),
    .cfg_valid (cfg_valid[0]),
    .cfg_addr  (cfg_addr[11:0]),
    .cfg_wdata (cfg_wdata[31:0]),
    .mom_valid (mom_valid[0]),
    .mom_ready (mom_ready[0]),
    .mom_data  (mom_data[31:0]),
    .mom_last  (mom_last[0]),
    .tbl_valid (tbl_valid[0]),
    .tbl_ready (tbl_ready[0]),
    .tbl_data  (tbl_data[31:0]),
    .tbl_last  (tbl_last[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[0]),
    .scan_out  (scan_chain[1])
  );

  tcal_slice u_slice_1 (
    .clk_cal   (clk_cal),
    .rst_cal_n (row_rst_n[0]),
    .hit_valid (hit_valid[3:2]),
    .hit_word  (hit_word[95:48]),
    .hit_mark  (hit_mark[1]),
    .hit_ready (hit_ready[1]),
    .cfg_valid (cfg_valid[1]),
    .cfg_addr  (cfg_addr[23:12]),
    .cfg_wdata (cfg_wdata[63:32]),
    .mom_valid (mom_valid[1]),
    .mom_ready (mom_ready[1]),
    .mom_data  (mom_data[63:32]),
    .mom_last  (mom_last[1]),
    .tbl_valid (tbl_valid[1]),
    .tbl_ready (tbl_ready[1]),
    .tbl_data  (tbl_data[63:32]),
    .tbl_last  (tbl_last[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[1]),
    .scan_out  (scan_chain[2])
  );

  tcal_slice u_slice_2 (
    .clk_cal   (clk_cal),
    .rst_cal_n (row_rst_n[1]),
    .hit_valid (hit_valid[5:4]),
    .hit_word  (hit_word[143:96]),
    .hit_mark  (hit_mark[2]),
    .hit_ready (hit_ready[2]),
    .cfg_valid (cfg_valid[2]),
    .cfg_addr  (cfg_addr[35:24]),
    .cfg_wdata (cfg_wdata[95:64]),
    .mom_valid (mom_valid[2]),
    .mom_ready (mom_ready[2]),
    .mom_data  (mom_data[95:64]),
    .mom_last  (mom_last[2]),
    .tbl_valid (tbl_valid[2]),
    .tbl_ready (tbl_ready[2]),
    .tbl_data  (tbl_data[95:64]),
    .tbl_last  (tbl_last[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[2]),
    .scan_out  (scan_chain[3])
  );

  tcal_slice u_slice_3 (
    .clk_cal   (clk_cal),
    .rst_cal_n (row_rst_n[1]),
    .hit_valid (hit_valid[7:6]),
    .hit_word  (hit_word[191:144]),
    .hit_mark  (hit_mark[3]),
    .hit_ready (hit_ready[3]),
    .cfg_valid (cfg_valid[3]),
    .cfg_addr  (cfg_addr[47:36]),
    .cfg_wdata (cfg_wdata[127:96]),
    .mom_valid (mom_valid[3]),
    .mom_ready (mom_ready[3]),
    .mom_data  (mom_data[127:96]),
    .mom_last  (mom_last[3]),
    .tbl_valid (tbl_valid[3]),
    .tbl_ready (tbl_ready[3]),
    .tbl_data  (tbl_data[127:96]),
    .tbl_last  (tbl_last[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[3]),
    .scan_out  (scan_chain[4])
  );

  tcal_slice u_slice_4 (
    .clk_cal   (clk_cal),
    .rst_cal_n (row_rst_n[2]),
    .hit_valid (hit_valid[9:8]),
    .hit_word  (hit_word[239:192]),
    .hit_mark  (hit_mark[4]),
    .hit_ready (hit_ready[4]),
    .cfg_valid (cfg_valid[4]),
    .cfg_addr  (cfg_addr[59:48]),
    .cfg_wdata (cfg_wdata[159:128]),
    .mom_valid (mom_valid[4]),
    .mom_ready (mom_ready[4]),
    .mom_data  (mom_data[159:128]),
    .mom_last  (mom_last[4]),
    .tbl_valid (tbl_valid[4]),
    .tbl_ready (tbl_ready[4]),
    .tbl_data  (tbl_data[159:128]),
    .tbl_last  (tbl_last[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[4]),
    .scan_out  (scan_chain[5])
  );

  tcal_slice u_slice_5 (
    .clk_cal   (clk_cal),
    .rst_cal_n (row_rst_n[2]),
    .hit_valid (hit_valid[11:10]),
    .hit_word  (hit_word[287:240]),
    .hit_mark  (hit_mark[5]),
    .hit_ready (hit_ready[5]),
    .cfg_valid (cfg_valid[5]),
    .cfg_addr  (cfg_addr[71:60]),
    .cfg_wdata (cfg_wdata[191:160]),
    .mom_valid (mom_valid[5]),
    .mom_ready (mom_ready[5]),
    .mom_data  (mom_data[191:160]),
    .mom_last  (mom_last[5]),
    .tbl_valid (tbl_valid[5]),
    .tbl_ready (tbl_ready[5]),
    .tbl_data  (tbl_data[191:160]),
    .tbl_last  (tbl_last[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[5]),
    .scan_out  (scan_chain[6])
  );

  tcal_slice u_slice_6 (
    .clk_cal   (clk_cal),
    .rst_cal_n (row_rst_n[3]),
    .hit_valid (hit_valid[13:12]),
    .hit_word  (hit_word[335:288]),
    .hit_mark  (hit_mark[6]),
    .hit_ready (hit_ready[6]),
    .cfg_valid (cfg_valid[6]),
    .cfg_addr  (cfg_addr[83:72]),
    .cfg_wdata (cfg_wdata[223:192]),
    .mom_valid (mom_valid[6]),
    .mom_ready (mom_ready[6]),
    .mom_data  (mom_data[223:192]),
    .mom_last  (mom_last[6]),
    .tbl_valid (tbl_valid[6]),
    .tbl_ready (tbl_ready[6]),
    .tbl_data  (tbl_data[223:192]),
    .tbl_last  (tbl_last[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[6]),
    .scan_out  (scan_chain[7])
  );

  tcal_slice u_slice_7 (
    .clk_cal   (clk_cal),
    .rst_cal_n (row_rst_n[3]),
    .hit_valid (hit_valid[15:14]),
    .hit_word  (hit_word[383:336]),
    .hit_mark  (hit_mark[7]),
    .hit_ready (hit_ready[7]),
    .cfg_valid (cfg_valid[7]),
    .cfg_addr  (cfg_addr[95:84]),
    .cfg_wdata (cfg_wdata[255:224]),
    .mom_valid (mom_valid[7]),
    .mom_ready (mom_ready[7]),
    .mom_data  (mom_data[255:224]),
    .mom_last  (mom_last[7]),
    .tbl_valid (tbl_valid[7]),
    .tbl_ready (tbl_ready[7]),
    .tbl_data  (tbl_data[255:224]),
    .tbl_last  (tbl_last[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_chain[7]),
    .scan_out  (scan_chain[8])
  );

endmodule
