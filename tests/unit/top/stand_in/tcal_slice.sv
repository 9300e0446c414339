// ------------------------------------------------------------------------------
// tcal_slice.sv          Behavioural stand-in of the slice for top tests
// ------------------------------------------------------------------------------

// Follows the slice's pins and records of the interface specification closely
// enough to run whole passes through the top. Hits are counted as they arrive
// from a FIFO that drains at a random rate, and a sweep's records leave with
// the ready latency of section 7.1.
module tcal_slice
  import tcal_pkg::*;
(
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

  localparam int CAPACITY = 24;

  typedef enum int {IDLE, BUSY, COUNT, SWEEP, READBACK} state_t;

  typedef struct {
    logic [1:0]  valid;
    logic [47:0] words;
    logic        mark;
  } beat_t;

  state_t      state;
  int          busy_cycles;
  logic [3:0]  busy_ack;
  beat_t       fifo [$];
  int          drain_gap = 20;
  logic [7:0]  scan_q;

  int unsigned fine [64][64];
  int unsigned density [64][32];
  logic [14:0] offset [64];
  logic [7:0]  width [64][32];
  logic [31:0] row_words [8];
  logic [6:0]  pass_base;
  logic [15:0] m0_min;
  logic [15:0] n_min;
  logic [2:0]  gain_shift;
  logic        frozen;
  logic [6:0]  last_pixel;
  int unsigned marked;
  int unsigned outside;
  int          overflows = 0;

  logic [32:0] mom_queue [$];
  logic [32:0] tbl_queue [$];
  logic        mom_ready_d1;
  logic        mom_ready_d2;
  logic        tbl_ready_d1;
  logic        tbl_ready_d2;

  int          hits_counted = 0;
  int          flashes = 0;

  initial begin
    void'($value$plusargs("slice_drain_gap=%d", drain_gap));
  end

  // ----------------------------------------------------------------------------
  // Sweep
  // ----------------------------------------------------------------------------

  function automatic void sweep();
    for (int p = 0; p < 64; p++) begin
      longint unsigned m0 = 0;
      longint unsigned m1 = 0;
      longint unsigned m2 = 0;
      longint unsigned n = 0;
      longint unsigned recip;
      int              peak = 0;
      int              worst = 0;
      logic            m0_ok;
      logic            n_ok;
      for (int b = 0; b < 64; b++) begin
        m0 += fine[p][b];
        m1 += longint'(b) * fine[p][b];
        m2 += longint'(b * b) * fine[p][b];
        if (fine[p][b] > fine[p][peak])
          peak = b;
        fine[p][b] = 0;
      end
      for (int c = 0; c < 32; c++)
        n += density[p][c];
      m0_ok = (m0 >= m0_min) && (int'(pass_base) + p <= int'(last_pixel));
      n_ok  = (n >= n_min) && (n > 0);
      recip = n_ok ? (64'd1 << 30) / n : 0;
      for (int c = 0; c < 32; c++) begin
        longint measured;
        longint residual;
        measured = (longint'(density[p][c]) * longint'(recip)) >>> 18;
        if (measured > 511)
          measured = 511;
        residual = measured - longint'(width[p][c]);
        if (n_ok && (residual < 0 ? -residual : residual) > worst)
          worst = int'(residual < 0 ? -residual : residual);
        if (m0_ok && n_ok && !frozen) begin
          longint moved;
          moved = longint'(width[p][c])
                + (residual < 0 ? -((-residual) >>> gain_shift) : (residual >>> gain_shift));
          width[p][c] = 8'((moved < 0) ? 0 : ((moved > 255) ? 255 : moved));
        end
        density[p][c] = 0;
      end
      mom_queue.push_back({1'b0, m0_ok, n_ok, 6'(peak), 24'(m0)});
      mom_queue.push_back({1'b0, 2'(m2 >> 32), 2'b00, 28'(m1)});
      mom_queue.push_back({1'b0, 32'(m2)});
      mom_queue.push_back({1'b0, 11'(worst), 21'(n)});
    end
    mom_queue.push_back({1'b1, 24'(marked), 8'((outside > 255) ? 255 : outside)});
  endfunction

  function automatic void count_hit(input logic [23:0] word);
    logic [6:0]  p;
    logic [15:0] d;
    p = word[21:15] - pass_base;
    if (p > 63) begin
      outside++;
      return;
    end
    d = {1'b0, word[14:0]} - {1'b0, offset[p[5:0]]};
    if (d < 64) begin
      if (fine[p[5:0]][d[5:0]] < 65535)
        fine[p[5:0]][d[5:0]]++;
    end
    else begin
      if (density[p[5:0]][word[4:0]] < 65535)
        density[p[5:0]][word[4:0]]++;
    end
    if (word[23] && marked < 24'hFFFFFF)
      marked++;
    hits_counted++;
  endfunction

  // ----------------------------------------------------------------------------
  // Clocked behaviour
  // ----------------------------------------------------------------------------

  always @(posedge clk_cal) begin
    scan_q <= scan_en ? scan_in : scan_q;
    mom_ready_d2 <= mom_ready_d1;
    mom_ready_d1 <= mom_ready;
    tbl_ready_d2 <= tbl_ready_d1;
    tbl_ready_d1 <= tbl_ready;

    if (!rst_cal_n) begin
      state     <= IDLE;
      hit_ready <= 1'b0;
      mom_valid <= 1'b0;
      tbl_valid <= 1'b0;
      fifo.delete();
      mom_queue.delete();
      tbl_queue.delete();
      pass_base  <= 7'h00;
      m0_min     <= 16'h0040;
      n_min      <= 16'h0100;
      gain_shift <= 3'd2;
      frozen     <= 1'b0;
      last_pixel <= 7'h7F;
    end
    else begin
      // hits in at the pins, out of the FIFO at a random rate
      if (hit_valid != 2'b00 || hit_mark) begin
        beat_t b;
        b.valid = hit_valid;
        b.words = hit_word;
        b.mark  = hit_mark;
        if (fifo.size() >= CAPACITY) begin
          $error("%m: hit FIFO overflow");
          overflows++;
        end
        else begin
          fifo.push_back(b);
        end
      end
      if (fifo.size() > 0 && $urandom_range(99) >= drain_gap) begin
        beat_t b;
        b = fifo.pop_front();
        if (state == COUNT) begin
          if (b.mark) begin
            flashes++;
            sweep();
            state <= SWEEP;
          end
          else begin
            if (b.valid[0])
              count_hit(b.words[23:0]);
            if (b.valid[1])
              count_hit(b.words[47:24]);
          end
        end
      end
      hit_ready <= (CAPACITY - fifo.size()) >= 16;

      // writes and commands
      if (cfg_valid) begin
        if (cfg_addr == CFG_COMMAND) begin
          if (state == IDLE) begin
            case (cfg_wdata[3:0])
              CMD_CLEAR: begin
                for (int p = 0; p < 64; p++) begin
                  for (int b = 0; b < 64; b++)
                    fine[p][b] = 0;
                  for (int c = 0; c < 32; c++)
                    density[p][c] = 0;
                end
                state       <= BUSY;
                busy_cycles <= $urandom_range(300, 20);
                busy_ack    <= CMD_CLEAR;
              end
              CMD_INIT: begin
                for (int p = 0; p < 64; p++) begin
                  offset[p] = cfg_wdata[30:16];
                  for (int c = 0; c < 32; c++)
                    width[p][c] = 8'd128;
                end
                state       <= BUSY;
                busy_cycles <= $urandom_range(80, 10);
                busy_ack    <= CMD_INIT;
              end
              CMD_ARM: begin
                marked  = 0;
                outside = 0;
                state <= COUNT;
              end
              CMD_READBACK: begin
                for (int p = 0; p < 64; p++) begin
                  tbl_queue.push_back({1'b0, 17'h0, offset[p]});
                  for (int w = 0; w < 8; w++)
                    tbl_queue.push_back({(p == 63 && w == 7), width[p][4*w+3], width[p][4*w+2],
                                         width[p][4*w+1], width[p][4*w]});
                end
                state <= READBACK;
              end
              default: ;
            endcase
          end
        end
        else if (cfg_addr == CFG_PASS_BASE)
          pass_base <= cfg_wdata[6:0];
        else if (cfg_addr == CFG_M0_MIN)
          m0_min <= cfg_wdata[15:0];
        else if (cfg_addr == CFG_N_MIN)
          n_min <= cfg_wdata[15:0];
        else if (cfg_addr == CFG_GAIN_SHIFT)
          gain_shift <= cfg_wdata[2:0];
        else if (cfg_addr == CFG_FROZEN)
          frozen <= cfg_wdata[0];
        else if (cfg_addr == CFG_LAST_PIXEL)
          last_pixel <= cfg_wdata[6:0];
        else if (cfg_addr[11:7] == 5'b00010)
          offset[cfg_addr[5:0]] = cfg_wdata[14:0];
        else if (cfg_addr[11:7] == 5'b00011)
          offset[cfg_addr[5:0]] = offset[cfg_addr[5:0]] + cfg_wdata[14:0];
        else if (cfg_addr[11:9] == 3'b001 && state == IDLE) begin
          row_words[cfg_addr[2:0]] = cfg_wdata;
          if (cfg_addr[2:0] == 3'd7) begin
            for (int w = 0; w < 8; w++)
              for (int j = 0; j < 4; j++)
                width[cfg_addr[8:3]][4*w+j] = row_words[w][8*j +: 8];
          end
        end
      end

      // commands that take time, then their acknowledgement
      if (state == BUSY) begin
        if (busy_cycles == 0) begin
          mom_queue.push_back({1'b1, 28'h0, busy_ack});
          state <= IDLE;
        end
        else begin
          busy_cycles <= busy_cycles - 1;
        end
      end

      // records and tables, valid only when ready was high two cycles before
      if (mom_ready_d1 && mom_queue.size() > 0 && $urandom_range(99) >= drain_gap) begin
        logic [32:0] w;
        w = mom_queue.pop_front();
        mom_valid <= 1'b1;
        mom_last  <= w[32];
        mom_data  <= w[31:0];
      end
      else begin
        mom_valid <= 1'b0;
      end
      if (state == SWEEP && mom_queue.size() == 0)
        state <= IDLE;

      if (tbl_ready_d1 && tbl_queue.size() > 0 && $urandom_range(99) >= drain_gap) begin
        logic [32:0] w;
        w = tbl_queue.pop_front();
        tbl_valid <= 1'b1;
        tbl_last  <= w[32];
        tbl_data  <= w[31:0];
        if (w[32])
          state <= IDLE;
      end
      else begin
        tbl_valid <= 1'b0;
      end
    end
  end

  assign scan_out = scan_q;

endmodule
