// ------------------------------------------------------------------------------
// slice_cdu.sv           Code-density widths and width table update
// ------------------------------------------------------------------------------

module slice_cdu (
  input  logic             clk_cal,
  input  logic             rst,
  input  logic             test_enable,

  input  logic             pix_start,
  // Bit 6 of the pixel is always 0 at 64 pixels a pass
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]       pix,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]      n_min,
  input  logic [2:0]       gain_shift,
  output logic             cd_valid,
  output logic [20:0]      cd_n,
  output logic             cd_n_ok,
  output logic [10:0]      cd_worst,
  input  logic             cd_commit,
  input  logic             cd_write,
  output logic             cd_done,

  output logic [1:0]       mnt_valid,
  output logic [7:0]       mnt_addr,
  input  logic [1:0]       mnt_ready,
  input  logic [1:0]       mnt_rvalid,
  input  logic [1:0][63:0] mnt_rdata,

  input  logic             row_valid,
  input  logic             row_write,
  input  logic [5:0]       row_addr,
  input  logic [255:0]     row_wdata,
  output logic             row_ready,
  output logic             row_rvalid,
  output logic [255:0]     row_rdata
);

  // ----------------------------------------------------------------------------
  // States
  // ----------------------------------------------------------------------------

  typedef enum logic [2:0] {
    MEASURE_IDLE,
    MEASURE_READ,
    MEASURE_CHECK,
    MEASURE_DIVIDE,
    MEASURE_UPDATE,
    MEASURE_HOLD,
    MEASURE_FINISH
  } measure_state_t;

  measure_state_t state;
  logic           measuring;
  logic           bank;
  logic [5:0]     row;
  logic           row_read_first;
  logic [2:0]     issue_word;
  logic [2:0]     return_word;
  logic           taken;
  logic           returned;
  logic           sum_valid;
  logic           sum_last;
  logic           total_ok;
  logic           divide_start;
  logic           divide_done;
  logic [26:0]    reciprocal;
  logic [4:0]     issue_code;
  logic           update_issue;
  logic           update_last;

  assign taken    = |(mnt_valid & mnt_ready);
  assign returned = mnt_rvalid[bank];
  assign total_ok = cd_n != 21'd0 && cd_n >= 21'(n_min);

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      state          <= MEASURE_IDLE;
      measuring      <= 1'b0;
      bank           <= 1'b0;
      row            <= 6'd0;
      row_read_first <= 1'b0;
      mnt_valid      <= 2'd0;
      mnt_addr       <= 8'd0;
      issue_word     <= 3'd0;
      return_word    <= 3'd0;
      cd_valid       <= 1'b0;
      cd_n_ok        <= 1'b0;
      cd_done        <= 1'b0;
      divide_start   <= 1'b0;
      issue_code     <= 5'd0;
    end
    else begin
      row_read_first <= 1'b0;
      divide_start   <= 1'b0;
      cd_done        <= 1'b0;

      case (state)
        MEASURE_IDLE: begin
          if (pix_start) begin
            state          <= MEASURE_READ;
            measuring      <= 1'b1;
            bank           <= pix[0];
            row            <= pix[5:0];
            row_read_first <= 1'b1;
            mnt_valid      <= 2'b01 << pix[0];
            mnt_addr       <= {pix[5:1], 3'd0};
            issue_word     <= 3'd0;
            return_word    <= 3'd0;
            cd_n_ok        <= 1'b0;
          end
        end

        MEASURE_READ: begin
          if (taken) begin
            issue_word    <= issue_word + 3'd1;
            mnt_addr[2:0] <= issue_word + 3'd1;
          end

          if (taken && issue_word == 3'd7) begin
            mnt_valid <= 2'd0;
          end

          if (returned) begin
            return_word <= return_word + 3'd1;
          end

          if (sum_valid && sum_last) begin
            state <= MEASURE_CHECK;
          end
        end

        // A total below the minimum skips the divide: its widths are unused
        MEASURE_CHECK: begin
          cd_n_ok <= total_ok;

          if (total_ok) begin
            state        <= MEASURE_DIVIDE;
            divide_start <= 1'b1;
          end
          else begin
            state    <= MEASURE_HOLD;
            cd_valid <= 1'b1;
          end
        end

        MEASURE_DIVIDE: begin
          if (divide_done) begin
            state      <= MEASURE_UPDATE;
            issue_code <= 5'd0;
          end
        end

        MEASURE_UPDATE: begin
          if (update_issue) begin
            issue_code <= issue_code + 5'd1;
          end

          if (update_last) begin
            state    <= MEASURE_HOLD;
            cd_valid <= 1'b1;
          end
        end

        MEASURE_HOLD: begin
          if (cd_commit) begin
            state    <= MEASURE_FINISH;
            cd_valid <= 1'b0;
          end
        end

        MEASURE_FINISH: begin
          state     <= MEASURE_IDLE;
          measuring <= 1'b0;
          cd_done   <= 1'b1;
        end

        default: begin
          state <= MEASURE_IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Datapath clocks
  // ----------------------------------------------------------------------------

  logic data_clk;
  logic table_clk;
  logic port_write;

  assign port_write = row_valid && row_ready && row_write;

  tcal_clock_gate u_data_gate (
    .clk         (clk_cal),
    .enable      (measuring | pix_start | rst),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  tcal_clock_gate u_table_gate (
    .clk         (clk_cal),
    .enable      (measuring | port_write | rst),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  // ----------------------------------------------------------------------------
  // Width table
  // ----------------------------------------------------------------------------

  // The row register doubles as the macro's write-data flops. It takes a
  // row from the port, the row read at the start of a pixel, and the updated
  // entries, which are written back whole at the commit.
  logic         sram_enable;
  logic         sram_write;
  logic [5:0]   sram_address;
  logic [255:0] row_data;
  logic [255:0] sram_read_data;
  logic         read_issued;
  logic         read_returning;
  logic         port_read_issued;
  logic         port_read_returning;
  logic         port_taken;
  logic         update_write;
  logic [4:0]   update_code;
  logic [7:0]   update_entry;

  assign port_taken = row_valid && row_ready;

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      row_ready           <= 1'b0;
      sram_enable         <= 1'b0;
      sram_write          <= 1'b0;
      sram_address        <= 6'd0;
      read_issued         <= 1'b0;
      read_returning      <= 1'b0;
      port_read_issued    <= 1'b0;
      port_read_returning <= 1'b0;
    end
    else begin
      row_ready           <= !measuring && !pix_start;
      read_returning      <= read_issued;
      port_read_returning <= port_read_issued;

      if (port_taken) begin
        sram_enable      <= 1'b1;
        sram_write       <= row_write;
        sram_address     <= row_addr;
        read_issued      <= !row_write;
        port_read_issued <= !row_write;
      end
      else if (row_read_first) begin
        sram_enable      <= 1'b1;
        sram_write       <= 1'b0;
        sram_address     <= row;
        read_issued      <= 1'b1;
        port_read_issued <= 1'b0;
      end
      else if (state == MEASURE_HOLD && cd_commit) begin
        sram_enable      <= cd_write;
        sram_write       <= 1'b1;
        sram_address     <= row;
        read_issued      <= 1'b0;
        port_read_issued <= 1'b0;
      end
      else begin
        sram_enable      <= 1'b0;
        sram_write       <= 1'b0;
        read_issued      <= 1'b0;
        port_read_issued <= 1'b0;
      end
    end
  end

  always_ff @(posedge table_clk) begin
    if (port_write) begin
      row_data <= row_wdata;
    end
    else if (read_returning && !port_read_returning) begin
      row_data <= sram_read_data;
    end
    else if (update_write) begin
      for (int code = 0; code < 32; code++) begin
        if (update_code == 5'(code)) begin
          row_data[8*code +: 8] <= update_entry;
        end
      end
    end
  end

  tcal_sram_64x256 u_table (
    .clk        (clk_cal),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (row_data),
    .read_data  (sram_read_data)
  );

  assign row_rvalid = port_read_returning;
  assign row_rdata  = sram_read_data;

  // ----------------------------------------------------------------------------
  // Count words and total
  // ----------------------------------------------------------------------------

  logic        word_valid;
  logic        word_last;
  logic [2:0]  word_index;
  logic [63:0] word_data;
  logic [17:0] word_sum;
  logic [7:0][63:0] count_words;

  always_ff @(posedge clk_cal) begin
    if (rst || pix_start) begin
      word_valid <= 1'b0;
      word_last  <= 1'b0;
      sum_valid  <= 1'b0;
      sum_last   <= 1'b0;
    end
    else begin
      word_valid <= returned && state == MEASURE_READ;
      word_last  <= returned && state == MEASURE_READ && return_word == 3'd7;
      sum_valid  <= word_valid;
      sum_last   <= word_last;
    end
  end

  always_ff @(posedge data_clk) begin
    word_index <= return_word;
    word_data  <= mnt_rdata[bank];
    word_sum   <= 18'(word_data[15:0]) + 18'(word_data[31:16]) + 18'(word_data[47:32]) + 18'(word_data[63:48]);

    if (word_valid) begin
      count_words[word_index] <= word_data;
    end
  end

  always_ff @(posedge data_clk) begin
    if (rst || pix_start) begin
      cd_n <= 21'd0;
    end
    else if (sum_valid) begin
      cd_n <= cd_n + 21'(word_sum);
    end
  end

  // ----------------------------------------------------------------------------
  // Reciprocal
  // ----------------------------------------------------------------------------

  slice_reciprocal u_reciprocal (
    .clk_cal     (clk_cal),
    .rst         (rst),
    .test_enable (test_enable),
    .start       (divide_start),
    .divisor     (cd_n),
    .done        (divide_done),
    .quotient    (reciprocal)
  );

  // ----------------------------------------------------------------------------
  // Update pipeline
  // ----------------------------------------------------------------------------

  // One code a cycle: select, partial products, pair sums, product,
  // residual, entry
  logic        u1_valid;
  logic        u2_valid;
  logic        u3_valid;
  logic        u4_valid;
  logic        u5_valid;
  logic        u1_last;
  logic        u2_last;
  logic        u3_last;
  logic        u4_last;
  logic        u5_last;
  logic [4:0]  u1_code;
  logic [4:0]  u2_code;
  logic [4:0]  u3_code;
  logic [4:0]  u4_code;
  logic [4:0]  u5_code;
  logic [7:0]  u1_entry;
  logic [7:0]  u2_entry;
  logic [7:0]  u3_entry;
  logic [7:0]  u4_entry;
  logic [7:0]  u5_entry;
  logic [15:0] u1_count;
  logic [21:0] u2_low_low;
  logic [20:0] u2_low_high;
  logic [21:0] u2_high_low;
  logic [20:0] u2_high_high;
  logic [34:0] u3_low;
  logic [34:0] u3_high;
  logic [24:0] u4_product;
  logic [8:0]  u5_magnitude;
  logic        u5_negative;

  logic        update_done_issuing;

  assign update_issue = state == MEASURE_UPDATE && !update_done_issuing;
  assign update_last  = u5_valid && u5_last;

  always_ff @(posedge clk_cal) begin
    if (rst || pix_start) begin
      update_done_issuing <= 1'b0;
    end
    else if (update_issue && issue_code == 5'd31) begin
      update_done_issuing <= 1'b1;
    end
  end

  always_ff @(posedge clk_cal) begin
    if (rst || pix_start) begin
      u1_valid <= 1'b0;
      u2_valid <= 1'b0;
      u3_valid <= 1'b0;
      u4_valid <= 1'b0;
      u5_valid <= 1'b0;
      u1_last  <= 1'b0;
      u2_last  <= 1'b0;
      u3_last  <= 1'b0;
      u4_last  <= 1'b0;
      u5_last  <= 1'b0;
    end
    else begin
      u1_valid <= update_issue;
      u2_valid <= u1_valid;
      u3_valid <= u2_valid;
      u4_valid <= u3_valid;
      u5_valid <= u4_valid;
      u1_last  <= update_issue && issue_code == 5'd31;
      u2_last  <= u1_last;
      u3_last  <= u2_last;
      u4_last  <= u3_last;
      u5_last  <= u4_last;
    end
  end

  // Select count and entry
  always_ff @(posedge data_clk) begin
    u1_code  <= issue_code;
    u1_count <= count_words[issue_code[4:2]][16*issue_code[1:0] +: 16];
    u1_entry <= row_data[8*issue_code +: 8];
  end

  // Partial products of the 16 x 27 multiply, in 8 x 14 and 8 x 13 pieces
  always_ff @(posedge data_clk) begin
    u2_code      <= u1_code;
    u2_entry     <= u1_entry;
    u2_low_low   <= u1_count[7:0] * reciprocal[13:0];
    u2_low_high  <= u1_count[7:0] * reciprocal[26:14];
    u2_high_low  <= u1_count[15:8] * reciprocal[13:0];
    u2_high_high <= u1_count[15:8] * reciprocal[26:14];
  end

  // Products of the low and the high count byte
  always_ff @(posedge data_clk) begin
    u3_code  <= u2_code;
    u3_entry <= u2_entry;
    u3_low   <= 35'(u2_low_low) + {u2_low_high, 14'd0};
    u3_high  <= 35'(u2_high_low) + {u2_high_high, 14'd0};
  end

  // Product bits 42 to 18. The low bits only carry into bit 18.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [42:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product = 43'(u3_low) + {u3_high, 8'd0};

  always_ff @(posedge data_clk) begin
    u4_code    <= u3_code;
    u4_entry   <= u3_entry;
    u4_product <= product[42:18];
  end

  // Width, residual and its magnitude
  logic [8:0] width;
  logic [9:0] above;
  logic [8:0] below;

  assign width = |u4_product[24:9] ? 9'd511 : u4_product[8:0];
  assign above = {1'b0, width} - {2'b00, u4_entry};
  assign below = {1'b0, u4_entry} - width;

  always_ff @(posedge data_clk) begin
    u5_code  <= u4_code;
    u5_entry <= u4_entry;

    if (above[9]) begin
      u5_magnitude <= below;
      u5_negative  <= 1'b1;
    end
    else begin
      u5_magnitude <= above[8:0];
      u5_negative  <= 1'b0;
    end
  end

  // New entry, clamped to 0 and 255
  logic [8:0] step;
  logic [9:0] raised;
  logic [7:0] lowered;

  assign step    = u5_magnitude >> gain_shift;
  assign raised  = {2'b00, u5_entry} + {1'b0, step};
  assign lowered = u5_entry - step[7:0];

  always_comb begin
    if (u5_negative) begin
      update_entry = step > 9'(u5_entry) ? 8'd0 : lowered;
    end
    else begin
      update_entry = |raised[9:8] ? 8'd255 : raised[7:0];
    end
  end

  assign update_write = u5_valid;
  assign update_code  = u5_code;

  // Worst residual
  always_ff @(posedge data_clk) begin
    if (rst || pix_start) begin
      cd_worst <= 11'd0;
    end
    else if (u5_valid && 11'(u5_magnitude) > cd_worst) begin
      cd_worst <= 11'(u5_magnitude);
    end
  end

endmodule
