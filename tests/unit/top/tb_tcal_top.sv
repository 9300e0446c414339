// ------------------------------------------------------------------------------
// tb_tcal_top.sv         Whole passes through the top with stand-in slices
// ------------------------------------------------------------------------------

module tb_tcal_top
  import tcal_pkg::*;
;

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
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;
  int           errors = 0;

  initial begin
    clk_cal = 1'b0;
    forever #444 clk_cal = !clk_cal;
  end

  initial begin
    clk_rd = 1'b0;
    forever #500 clk_rd = !clk_rd;
  end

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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    #80ms;
    $error("watchdog: top bench did not finish");
    $fatal(1);
  end

  // ----------------------------------------------------------------------------
  // Control outputs known after reset
  // ----------------------------------------------------------------------------

  // In a four-state run this catches a flop that reset does not reach, such as
  // one behind a closed clock gate.
  int cal_since_reset = 0;
  int rd_since_reset = 0;

  always @(posedge clk_cal) begin
    cal_since_reset = rst_cal_n ? cal_since_reset + 1 : 0;
    if (cal_since_reset > 8 && $isunknown({ev_ready, wb_valid, res_valid, dut.hit_valid,
                                           dut.hit_mark, dut.cfg_valid, dut.mom_ready,
                                           dut.tbl_ready})) begin
      $error("a control output is unknown %0d cycles after reset", cal_since_reset);
      errors++;
    end
  end

  always @(posedge clk_rd) begin
    rd_since_reset = rst_rd_n ? rd_since_reset + 1 : 0;
    if (rd_since_reset > 4 && $isunknown(rd_out_valid)) begin
      $error("rd_out_valid is unknown %0d cycles after reset", rd_since_reset);
      errors++;
    end
  end

  // ----------------------------------------------------------------------------
  // Through bus
  // ----------------------------------------------------------------------------

  logic [255:0] rd_sent [$];
  int           rd_carried = 0;

  always @(negedge clk_rd) begin
    rd_in_valid = $urandom_range(1);
    for (int k = 0; k < 8; k++)
      rd_in_data[32*k +: 32] = $urandom;
  end

  always @(posedge clk_rd) begin
    if (rst_rd_n && rd_out_valid) begin
      if (rd_sent.size() < 3 || rd_sent[rd_sent.size() - 3] !== rd_out_data) begin
        $error("rd_out word is not the one sampled three edges before");
        errors++;
      end
      rd_carried++;
    end
    rd_sent.push_back(rd_in_valid ? rd_in_data : 'x);
  end

  // ----------------------------------------------------------------------------
  // Event link
  // ----------------------------------------------------------------------------

  logic [383:0] offer [$];

  always @(posedge clk_cal) begin
    if (ev_valid && ev_ready) begin
      void'(offer.pop_front());
      #1;
      ev_valid = offer.size() > 0;
      if (ev_valid)
        ev_data = offer[0];
    end
    else if (!ev_valid && offer.size() > 0) begin
      #1;
      ev_valid = 1'b1;
      ev_data  = offer[0];
    end
  end

  function automatic logic [383:0] packet(input logic [7:0] opcode, input logic [7:0] slice,
                                          input logic [7:0] argument);
    logic [383:0] beat;
    beat        = '0;
    beat[23:0]  = LANE_PACKET;
    beat[47:24] = {opcode, slice, argument};
    return beat;
  endfunction

  function automatic void reg_write(input logic [7:0] addr, input logic [15:0] data);
    logic [383:0] beat;
    beat        = packet(OP_REG_WRITE, 8'h00, 8'h00);
    beat[71:48] = {addr, data};
    offer.push_back(beat);
  endfunction

  // ----------------------------------------------------------------------------
  // Scene: a true skew per pixel, hits around bin 32 of it
  // ----------------------------------------------------------------------------

  int          skew [8][64];
  int          offset [8][64];
  int unsigned counts [8][64][64];
  int          marked [8];
  int          outside [8];
  int          returns_per_pixel = 70;
  int          base;
  int          group;
  int          iteration;
  int          dropped_beats = 0;
  int          dropped_packets = 0;
  logic [7:0]  frozen;
  int          frozen_at [8];

  function automatic void load_offsets(input int value);
    for (int s = 0; s < 8; s++) begin
      for (int first = 0; first < 64; first += 14) begin
        logic [383:0] beat;
        beat = packet(OP_OFFSET_LOAD, 8'(s), 8'h00);
        for (int k = 0; k < 14 && first + k < 64; k++) begin
          beat[48 + 24*k +: 24] = {1'b1, 7'(first + k), 1'b0, 15'(value)};
          offset[s][first + k] = value;
        end
        offer.push_back(beat);
      end
    end
  endfunction

  function automatic void flash();
    int          hits [8][$];
    logic [23:0] word;
    for (int s = 0; s < 8; s++) begin
      marked[s]  = 0;
      outside[s] = 0;
      for (int p = 0; p < 64; p++) begin
        counts[s][p] = '{default: 0};
        for (int h = 0; h < returns_per_pixel; h++) begin
          int bin;
          int code;
          bin  = 32 + ((h % 5) - 2) + ((h % 7 == 0) ? 3 : 0);
          code = skew[s][p] + bin;
          word = {(h % 11 == 0), 1'b0, 7'(base + p), 15'(code)};
          if (code - offset[s][p] >= 0 && code - offset[s][p] < 64)
            counts[s][p][code - offset[s][p]]++;
          if (word[23])
            marked[s]++;
          hits[s].push_back(int'(word));
        end
      end
      // a few hits outside the pass's pixel group
      for (int h = 0; h < 3 + s; h++) begin
        hits[s].push_back(int'({1'b0, 1'b0, 7'(base + 64 + h), 15'(100)}));
        outside[s]++;
      end
      hits[s].shuffle();
    end

    offer.push_back(packet(OP_FLASH_START, 8'h00, 8'h00));
    forever begin
      logic [383:0] beat;
      logic         any = 1'b0;
      for (int k = 0; k < 16; k++)
        beat[24*k +: 24] = LANE_EMPTY;
      for (int s = 0; s < 8; s++) begin
        for (int l = 0; l < 2; l++) begin
          if (hits[s].size() > 0 && $urandom_range(9) != 0) begin
            beat[24*(2*s + l) +: 24] = 24'(hits[s].pop_front());
            any = 1'b1;
          end
        end
      end
      if (!any) begin
        int left = 0;
        for (int s = 0; s < 8; s++)
          left += hits[s].size();
        if (left == 0)
          break;
      end
      if (beat[23:0] == LANE_PACKET)
        beat[23:0] = LANE_EMPTY;
      offer.push_back(beat);
    end
    offer.push_back(packet(OP_END_OF_FLASH, 8'h00, 8'h00));
  endfunction

  // ----------------------------------------------------------------------------
  // Expected records
  // ----------------------------------------------------------------------------

  logic [63:0] expect_pixel [8][$];
  logic [63:0] expect_other [$];
  int          records = 0;
  int          wb_words = 0;
  logic [7:0]  next_frozen;

  function automatic void expect_flash();
    next_frozen = frozen;
    for (int s = 0; s < 8; s++) begin
      int   tested = 0;
      logic all = 1'b1;
      if (frozen[s])
        continue;
      for (int p = 0; p < 64; p++) begin
        longint m0 = 0;
        longint m1 = 0;
        longint m2 = 0;
        longint centroid;
        longint spread;
        longint residual;
        logic   passed;
        for (int b = 0; b < 64; b++) begin
          m0 += counts[s][p][b];
          m1 += longint'(b) * counts[s][p][b];
          m2 += longint'(b * b) * counts[s][p][b];
        end
        if (m0 >= 64) begin
          centroid = (m1 * 256) / m0;
          spread   = (m2 * 256) / m0 - (centroid * centroid) / 256;
          spread   = (spread < 0) ? 0 : spread;
          residual = centroid - 64'h2000;
          passed   = residual <= 192 && residual >= -192;
          if (!passed && ((residual + 128) >>> 8) != 0)
            offset[s][p] = (offset[s][p] + int'((residual + 128) >>> 8)) & 32'h7FFF;
          tested++;
          all &= passed;
          expect_pixel[s].push_back({RES_PIXEL, 3'(s), 7'(base + p), 6'(iteration), 1'b1, 1'b0,
                                     14'(centroid), 18'(spread), 9'h0, passed});
        end
        else begin
          expect_pixel[s].push_back({RES_PIXEL, 3'(s), 7'(base + p), 6'(iteration), 1'b0, 1'b0,
                                     14'h0, 18'h0, 9'h0, 1'b0});
        end
      end
      if (tested >= 4 && all) begin
        next_frozen[s] = 1'b1;
        frozen_at[s]   = iteration;
      end
    end
  endfunction

  always @(negedge clk_cal) begin
    res_ready = $urandom_range(3) != 0;
    wb_ready  = $urandom_range(3) != 0;
  end

  always @(posedge clk_cal) begin
    if (rst_cal_n && res_valid && res_ready) begin
      logic [63:0] want;
      int          s;
      s = int'(res_data[59:57]);
      if (res_data[63:60] == RES_PIXEL) begin
        if (expect_pixel[s].size() == 0) begin
          $error("unexpected PIXEL record %h", res_data);
          errors++;
        end
        else begin
          want = expect_pixel[s].pop_front();
          if (want !== res_data) begin
            $error("PIXEL record %h, expected %h", res_data, want);
            errors++;
          end
        end
      end
      else begin
        if (expect_other.size() == 0) begin
          $error("unexpected record %h", res_data);
          errors++;
        end
        else begin
          want = expect_other.pop_front();
          if (want !== res_data) begin
            $error("record %h, expected %h", res_data, want);
            errors++;
          end
        end
      end
      records++;
    end
  end

  // correction words, slice 0 first, pixel by pixel
  int wb_slice = 0;
  int wb_pixel = 0;
  int wb_word = 0;

  always @(posedge clk_cal) begin
    if (rst_cal_n && wb_valid && wb_ready) begin
      logic [63:0] want;
      if (wb_word == 0)
        want = {WB_OFFSET, 3'(wb_slice), 7'(base + wb_pixel), 4'd0, 16'h0, 17'h0, 15'(offset[wb_slice][wb_pixel])};
      else
        want = {WB_WIDTH, 3'(wb_slice), 7'(base + wb_pixel), 4'(wb_word - 1), 16'h0, 32'h80808080};
      if (wb_data !== want) begin
        $error("correction word %h, expected %h", wb_data, want);
        errors++;
      end
      wb_words++;
      wb_word++;
      if (wb_word == 9) begin
        wb_word = 0;
        wb_pixel++;
        if (wb_pixel == 64) begin
          wb_pixel = 0;
          wb_slice++;
        end
      end
    end
  end

  task automatic wait_records(input string label);
    int waited = 0;
    forever begin
      int left = expect_other.size() + offer.size();
      for (int s = 0; s < 8; s++)
        left += expect_pixel[s].size();
      if (left == 0)
        break;
      @(posedge clk_cal);
      waited++;
      if (waited > 60000) begin
        $error("%s: %0d records or beats still pending", label, left);
        errors++;
        break;
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    rst_cal_n = 1'b0;
    rst_rd_n  = 1'b0;
    ev_valid  = 1'b0;
    ev_data   = '0;
    scan_in   = '0;
    repeat (8) @(posedge clk_cal);
    #100;
    rst_cal_n = 1'b1;
    rst_rd_n  = 1'b1;
    repeat (20) @(posedge clk_cal);

    reg_write(REG_ITER_LIMIT, 16'd3);
    reg_write(REG_MIN_TESTED, 16'd4);

    // a hit beat and a flash outside a pass are dropped and counted
    offer.push_back({16{24'h001234}});
    dropped_beats++;
    offer.push_back(packet(OP_FLASH_START, 8'h00, 8'h00));
    dropped_packets++;

    group     = 1;
    base      = 64;
    frozen    = '0;
    iteration = 0;
    for (int s = 0; s < 8; s++)
      for (int p = 0; p < 64; p++)
        skew[s][p] = 300 + ((s == 2 || s == 5) ? 0 : ((p * 7 + s) % 5) - 2);
    offer.push_back(packet(OP_PASS_START, 8'h00, 8'(group)));
    load_offsets(300);

    // iterate until every group has converged
    while (frozen != 8'hFF && iteration < 3) begin
      iteration++;
      flash();
      expect_flash();
      if (next_frozen == 8'hFF || iteration == 3) begin
        for (int s = 0; s < 8; s++)
          expect_other.push_back({RES_GROUP, 3'(s), next_frozen[s],
                                  8'(next_frozen[s] ? frozen_at[s] : iteration),
                                  24'(marked[s] * iteration), 24'(outside[s] * iteration)});
        expect_other.push_back({RES_PASS_DONE, 8'(group), 4'h0, next_frozen,
                                16'(dropped_beats), 16'(dropped_packets), 8'h00});
      end
      else begin
        expect_other.push_back({RES_READY, 8'(iteration), 44'h0, next_frozen});
      end
      wait_records($sformatf("iteration %0d", iteration));
      frozen = next_frozen;

      // loads to a frozen group are taken and ignored
      for (int s = 0; s < 8; s++) begin
        if (frozen[s]) begin
          logic [383:0] beat;
          beat        = packet(OP_OFFSET_LOAD, 8'(s), 8'h00);
          beat[71:48] = {1'b1, 7'd5, 1'b0, 15'd999};
          offer.push_back(beat);
          beat        = packet(OP_WIDTH_LOAD, 8'(s), 8'h00);
          beat[54:48] = 7'd6;
          offer.push_back(beat);
        end
      end
    end

    if (frozen != 8'hFF) begin
      $error("groups %b did not converge", ~frozen);
      errors++;
    end
    if (wb_words != 8 * 64 * 9) begin
      $error("%0d correction words, expected %0d", wb_words, 8 * 64 * 9);
      errors++;
    end

    $display("tb_tcal_top: %0d iterations, %0d records, %0d correction words, %0d through-bus words",
             iteration, records, wb_words, rd_carried);
    if (errors != 0)
      $fatal(1, "tb_tcal_top: FAIL, %0d errors", errors);
    $display("tb_tcal_top: PASS");
    $finish;
  end

endmodule
