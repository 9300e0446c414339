// ------------------------------------------------------------------------------
// slice_window.sv        Pixel offsets, offset selects, return or ambient
// ------------------------------------------------------------------------------

// PIXELS may be 48 or 64. At 80 or 96 a bank would need two macros, which the
// bank does not support.
module slice_window #(
  parameter int PIXELS = tcal_pkg::PIXELS
) (
  input  logic            clk_cal,
  input  logic            rst,
  input  logic            test_enable,

  input  logic            beat_valid,
  input  logic [1:0]      beat_hit,
  input  logic [45:0]     beat_lanes,
  input  logic            beat_mark,
  output logic            beat_take,

  input  logic            count_enable,
  input  logic [6:0]      pass_base,
  input  logic            off_we,
  input  logic            off_add,
  input  logic            off_init,
  input  logic [6:0]      off_addr,
  input  logic [14:0]     off_wdata,
  // Read-back covers pixels below P only, so the top bit is always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]      off_raddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [14:0]     off_rdata,
  output logic            mark_out,
  output logic [1:0]      outside_hits,

  input  logic            advance,
  output logic [1:0]      hit_valid,
  output logic [1:0]      hit_return,
  output logic [1:0][5:0] hit_pixel,
  output logic [1:0][5:0] hit_bin,
  output logic [1:0][4:0] hit_fine,
  output logic [1:0]      hit_marked,
  output logic            mark_valid
);

  localparam int GROUPS = PIXELS / 16;

  // ----------------------------------------------------------------------------
  // Offset writes
  // ----------------------------------------------------------------------------

  // A write is registered with the old value of its pixel and applied one
  // cycle later, which keeps the P:1 read and the adder in separate cycles. A
  // request for the pixel being written takes the new value instead.
  logic [14:0] offset [PIXELS];

  logic        write_valid;
  logic        write_init;
  logic        write_add;
  logic [6:0]  write_pixel;
  logic [14:0] write_data;
  logic [14:0] write_old;
  logic [14:0] write_value;
  logic        write_match;

  assign write_value = write_add ? write_old + write_data : write_data;
  assign write_match = write_valid && (write_init || write_pixel == off_addr);

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_init  <= 1'b0;
      write_add   <= 1'b0;
    end
    else begin
      write_valid <= off_we || off_init;
      write_init  <= off_init;
      write_add   <= off_we && off_add && !off_init;
    end
  end

  always_ff @(posedge clk_cal) begin
    write_pixel <= off_addr;
    write_data  <= off_wdata;
    write_old   <= write_match ? write_value : offset[off_addr[5:0]];
  end

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_offset
    logic        offset_clk;
    logic        load;
    logic [14:0] value;

    assign load = write_valid && (write_init || write_pixel == 7'(pixel));

    tcal_clock_gate u_gate (
      .clk         (clk_cal),
      .enable      (load || rst),
      .test_enable (test_enable),
      .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      value <= rst ? 15'd0 : write_value;
    end

    assign offset[pixel] = value;
  end

  always_ff @(posedge clk_cal) begin
    off_rdata <= offset[off_raddr[5:0]];
  end

  // ----------------------------------------------------------------------------
  // Pipeline clock
  // ----------------------------------------------------------------------------

  logic pipe_clk;

  tcal_clock_gate u_pipe_gate (
    .clk         (clk_cal),
    .enable      (advance || rst),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  assign beat_take = advance && beat_valid;

  // ----------------------------------------------------------------------------
  // Stage 1: pixel in the group
  // ----------------------------------------------------------------------------

  // Hits after the mark are dropped until the controller leaves COUNT, so a
  // second mark or a late hit cannot enter the next sweep.
  logic            mark_seen;
  logic            counting;
  logic [1:0][7:0] relative;
  logic [1:0]      in_group;
  logic [1:0]      taken_hit;
  logic [1:0]      outside;

  assign counting = count_enable && !mark_seen;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      relative[lane]  = {1'b0, beat_lanes[23*lane+15 +: 7]} - {1'b0, pass_base};
      in_group[lane]  = relative[lane] < 8'(PIXELS);
      taken_hit[lane] = beat_valid && counting && beat_hit[lane];
      outside[lane]   = taken_hit[lane] && !in_group[lane];
    end
  end

  always_ff @(posedge clk_cal) begin
    if (rst || !count_enable) begin
      mark_seen <= 1'b0;
    end
    else if (beat_take && beat_mark) begin
      mark_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_cal) begin
    if (rst || !advance) begin
      outside_hits <= 2'd0;
    end
    else begin
      outside_hits <= {1'b0, outside[0]} + {1'b0, outside[1]};
    end
  end

  logic [1:0]       stage1_valid;
  logic             stage1_mark;
  logic [1:0][5:0]  stage1_pixel;
  logic [1:0][14:0] stage1_code;
  logic [1:0]       stage1_marked;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      stage1_valid <= 2'b00;
      stage1_mark  <= 1'b0;
    end
    else begin
      stage1_valid <= taken_hit & in_group;
      stage1_mark  <= beat_valid && counting && beat_mark;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      stage1_pixel[lane]  <= relative[lane][5:0];
      stage1_code[lane]   <= beat_lanes[23*lane +: 15];
      stage1_marked[lane] <= beat_lanes[23*lane+22];
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 2: first select, one candidate per group of 16 pixels
  // ----------------------------------------------------------------------------

  logic [1:0]                   stage2_valid;
  logic                         stage2_mark;
  logic [1:0][5:0]              stage2_pixel;
  logic [1:0][14:0]             stage2_code;
  logic [1:0]                   stage2_marked;
  logic [1:0][GROUPS-1:0][14:0] stage2_candidate;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      stage2_valid <= 2'b00;
      stage2_mark  <= 1'b0;
    end
    else begin
      stage2_valid <= stage1_valid;
      stage2_mark  <= stage1_mark;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      stage2_pixel[lane]  <= stage1_pixel[lane];
      stage2_code[lane]   <= stage1_code[lane];
      stage2_marked[lane] <= stage1_marked[lane];
      for (int group = 0; group < GROUPS; group++) begin
        stage2_candidate[lane][group] <= offset[16 * group + int'(stage1_pixel[lane][3:0])];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 3: second select and code minus offset
  // ----------------------------------------------------------------------------

  // The offset wraps at 15 bits, so the difference is taken modulo 2^15: a
  // window whose start lies below code 0 still holds the codes above it.

  logic [1:0]       stage3_valid;
  logic             stage3_mark;
  logic [1:0][5:0]  stage3_pixel;
  logic [1:0][14:0] stage3_delta;
  logic [1:0][4:0]  stage3_fine;
  logic [1:0]       stage3_marked;
  logic [1:0][14:0] selected;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      selected[lane] = stage2_candidate[lane][stage2_pixel[lane][5:4]];
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      stage3_valid <= 2'b00;
      stage3_mark  <= 1'b0;
    end
    else begin
      stage3_valid <= stage2_valid;
      stage3_mark  <= stage2_mark;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      stage3_pixel[lane]  <= stage2_pixel[lane];
      stage3_delta[lane]  <= stage2_code[lane] - selected[lane];
      stage3_fine[lane]   <= stage2_code[lane][4:0];
      stage3_marked[lane] <= stage2_marked[lane];
    end
  end

  // ----------------------------------------------------------------------------
  // Output to the steer
  // ----------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      hit_return[lane] = stage3_delta[lane][14:6] == 9'd0;
      hit_bin[lane]    = stage3_delta[lane][5:0];
    end
  end

  assign hit_valid  = stage3_valid;
  assign hit_pixel  = stage3_pixel;
  assign hit_fine   = stage3_fine;
  assign hit_marked = stage3_marked;
  assign mark_valid = stage3_mark;

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      mark_out <= 1'b0;
    end
    else begin
      mark_out <= advance && stage3_mark;
    end
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_cal) begin
    assert (PIXELS == 48 || PIXELS == 64);
  end

endmodule
