// ------------------------------------------------------------------------------
// slice_sweep.sv         Moments and peak of one pixel's fine counts
// ------------------------------------------------------------------------------

module slice_sweep (
  input  logic             clk_cal,
  input  logic             rst,
  input  logic             test_enable,

  input  logic             pix_start,
  // Bit 6 of the pixel is always 0 at 64 pixels a pass
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]       pix,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             sw_valid,
  output logic [23:0]      sw_m0,
  output logic [27:0]      sw_m1,
  output logic [33:0]      sw_m2,
  output logic [5:0]       sw_peak,

  output logic [3:0]       mnt_valid,
  output logic [7:0]       mnt_addr,
  input  logic [3:0]       mnt_ready,
  input  logic [3:0]       mnt_rvalid,
  input  logic [3:0][63:0] mnt_rdata
);

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------

  logic       busy;
  logic [1:0] bank;
  logic [3:0] issue_word;
  logic [3:0] return_word;
  logic       taken;
  logic       returned;
  logic       acc_valid;
  logic       acc_last;

  assign taken = |(mnt_valid & mnt_ready);

  assign returned = mnt_rvalid[bank];

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      busy        <= 1'b0;
      bank        <= 2'd0;
      mnt_valid   <= 4'd0;
      mnt_addr    <= 8'd0;
      issue_word  <= 4'd0;
      return_word <= 4'd0;
    end
    else if (pix_start) begin
      busy        <= 1'b1;
      bank        <= pix[1:0];
      mnt_valid   <= 4'b0001 << pix[1:0];
      mnt_addr    <= {pix[5:2], 4'd0};
      issue_word  <= 4'd0;
      return_word <= 4'd0;
    end
    else begin
      if (taken) begin
        issue_word    <= issue_word + 4'd1;
        mnt_addr[3:0] <= issue_word + 4'd1;
      end

      if (taken && issue_word == 4'd15) begin
        mnt_valid <= 4'd0;
      end

      if (returned) begin
        return_word <= return_word + 4'd1;
      end

      if (acc_valid && acc_last) begin
        busy <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Datapath clock
  // ----------------------------------------------------------------------------

  logic data_clk;

  tcal_clock_gate u_data_gate (
    .clk         (clk_cal),
    .enable      (busy | pix_start | rst),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  // ----------------------------------------------------------------------------
  // Stage 0: word capture
  // ----------------------------------------------------------------------------

  // The bank output goes through the bank select only, so it is registered
  // before any arithmetic.
  logic        word_valid;
  logic        word_last;
  logic [3:0]  word_index;
  logic [63:0] word_data;

  always_ff @(posedge clk_cal) begin
    if (rst || pix_start) begin
      word_valid <= 1'b0;
      word_last  <= 1'b0;
    end
    else begin
      word_valid <= returned;
      word_last  <= returned && return_word == 4'd15;
    end
  end

  always_ff @(posedge data_clk) begin
    word_index <= return_word;
    word_data  <= mnt_rdata[bank];
  end

  // ----------------------------------------------------------------------------
  // Stage 1: lane sums, pair maxima
  // ----------------------------------------------------------------------------

  logic [15:0] count0;
  logic [15:0] count1;
  logic [15:0] count2;
  logic [15:0] count3;

  assign count0 = word_data[15:0];
  assign count1 = word_data[31:16];
  assign count2 = word_data[47:32];
  assign count3 = word_data[63:48];

  logic        s1_valid;
  logic        s1_last;
  logic [3:0]  s1_index;
  logic [7:0]  s1_index_square;
  logic [17:0] s1_sum;
  logic [18:0] s1_first;
  logic [19:0] s1_second;
  logic [15:0] s1_max_low;
  logic        s1_max_low_lane;
  logic [15:0] s1_max_high;
  logic        s1_max_high_lane;

  always_ff @(posedge clk_cal) begin
    if (rst || pix_start) begin
      s1_valid <= 1'b0;
      s1_last  <= 1'b0;
    end
    else begin
      s1_valid <= word_valid;
      s1_last  <= word_last;
    end
  end

  // Per word: sum c_j, sum j c_j and sum j^2 c_j over lanes j = 0 to 3
  always_ff @(posedge data_clk) begin
    s1_index        <= word_index;
    s1_index_square <= word_index * word_index;
    s1_sum          <= 18'(count0) + 18'(count1) + 18'(count2) + 18'(count3);
    s1_first        <= 19'(count1) + 19'({count2, 1'b0}) + 19'({count3, 1'b0}) + 19'(count3);
    s1_second       <= 20'(count1) + 20'({count2, 2'b00}) + 20'({count3, 3'b000}) + 20'(count3);

    // Ties keep the lower lane
    if (count1 > count0) begin
      s1_max_low      <= count1;
      s1_max_low_lane <= 1'b1;
    end
    else begin
      s1_max_low      <= count0;
      s1_max_low_lane <= 1'b0;
    end

    if (count3 > count2) begin
      s1_max_high      <= count3;
      s1_max_high_lane <= 1'b1;
    end
    else begin
      s1_max_high      <= count2;
      s1_max_high_lane <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 2: products with the word index, word maximum
  // ----------------------------------------------------------------------------

  // With bin b = 4k + j in word k:
  //   sum b c   = 4k S + F
  //   sum b^2 c = 16 k^2 S + 8k F + Q
  // where S, F and Q are the stage 1 sums. The k^2 S product is split in two
  // 4-bit halves of k^2 to keep each stage short.
  logic        s2_valid;
  logic        s2_last;
  logic [17:0] s2_sum;
  logic [18:0] s2_first;
  logic [19:0] s2_second;
  logic [21:0] s2_index_sum;
  logic [22:0] s2_index_first;
  logic [21:0] s2_square_low;
  logic [21:0] s2_square_high;
  logic [3:0]  s2_index;
  logic [15:0] s2_max;
  logic [1:0]  s2_max_lane;

  always_ff @(posedge clk_cal) begin
    if (rst || pix_start) begin
      s2_valid <= 1'b0;
      s2_last  <= 1'b0;
    end
    else begin
      s2_valid <= s1_valid;
      s2_last  <= s1_last;
    end
  end

  always_ff @(posedge data_clk) begin
    s2_sum         <= s1_sum;
    s2_first       <= s1_first;
    s2_second      <= s1_second;
    s2_index       <= s1_index;
    s2_index_sum   <= s1_index * s1_sum;
    s2_index_first <= s1_index * s1_first;
    s2_square_low  <= s1_index_square[3:0] * s1_sum;
    s2_square_high <= s1_index_square[7:4] * s1_sum;

    if (s1_max_high > s1_max_low) begin
      s2_max      <= s1_max_high;
      s2_max_lane <= {1'b1, s1_max_high_lane};
    end
    else begin
      s2_max      <= s1_max_low;
      s2_max_lane <= {1'b0, s1_max_low_lane};
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 3: word moments
  // ----------------------------------------------------------------------------

  logic        s3_valid;
  logic        s3_last;
  logic [17:0] s3_sum;
  logic [23:0] s3_first;
  logic [29:0] s3_second;
  logic [15:0] s3_max;
  logic [5:0]  s3_max_bin;

  always_ff @(posedge clk_cal) begin
    if (rst || pix_start) begin
      s3_valid <= 1'b0;
      s3_last  <= 1'b0;
    end
    else begin
      s3_valid <= s2_valid;
      s3_last  <= s2_last;
    end
  end

  always_ff @(posedge data_clk) begin
    s3_sum     <= s2_sum;
    s3_first   <= {s2_index_sum, 2'b00} + 24'(s2_first);
    s3_second  <= {s2_square_high, 8'd0} + {4'd0, s2_square_low, 4'd0} + {4'd0, s2_index_first, 3'd0} + 30'(s2_second);
    s3_max     <= s2_max;
    s3_max_bin <= {s2_index, s2_max_lane};
  end

  // ----------------------------------------------------------------------------
  // Stage 4: accumulators and peak
  // ----------------------------------------------------------------------------

  logic [15:0] peak_count;

  assign acc_valid = s3_valid;
  assign acc_last  = s3_last;

  always_ff @(posedge data_clk) begin
    if (rst || pix_start) begin
      sw_m0      <= 24'd0;
      sw_m1      <= 28'd0;
      sw_m2      <= 34'd0;
      sw_peak    <= 6'd0;
      peak_count <= 16'd0;
    end
    else if (acc_valid) begin
      sw_m0 <= sw_m0 + 24'(s3_sum);
      sw_m1 <= sw_m1 + 28'(s3_first);
      sw_m2 <= sw_m2 + 34'(s3_second);

      // Words arrive in bin order, so a strict compare keeps the lowest bin
      if (s3_max > peak_count) begin
        peak_count <= s3_max;
        sw_peak    <= s3_max_bin;
      end
    end
  end

  always_ff @(posedge clk_cal) begin
    if (rst || pix_start) begin
      sw_valid <= 1'b0;
    end
    else if (acc_valid && acc_last) begin
      sw_valid <= 1'b1;
    end
  end

endmodule
