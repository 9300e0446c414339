// ------------------------------------------------------------------------------
// tb_top_through.sv      Through-bus latency and clk_rd reset timing
// ------------------------------------------------------------------------------

module tb_top_through;

  logic         clk_cal;
  logic         clk_rd;
  logic         rst_cal_n;
  logic         rst_rd_n;
  logic         rd_in_valid;
  logic [255:0] rd_in_data;
  logic         rd_out_valid;
  logic [255:0] rd_out_data;
  logic         cal_port_rst;
  logic         cal_rst;
  logic [3:0]   row_rst_n;
  logic         rd_port_rst;
  logic         rd_mid_rst;
  int           errors = 0;

  initial begin
    clk_rd = 1'b0;
    forever #500 clk_rd = !clk_rd;
  end

  initial begin
    clk_cal = 1'b0;
    forever #444 clk_cal = !clk_cal;
  end

  top_reset u_reset (
    .clk_cal      (clk_cal),
    .clk_rd       (clk_rd),
    .rst_cal_n    (rst_cal_n),
    .rst_rd_n     (rst_rd_n),
    .test_mode    (1'b0),
    .cal_port_rst (cal_port_rst),
    .cal_rst      (cal_rst),
    .row_rst_n    (row_rst_n),
    .rd_port_rst  (rd_port_rst),
    .rd_mid_rst   (rd_mid_rst)
  );

  top_through dut (
    .clk_rd       (clk_rd),
    .port_rst     (rd_port_rst),
    .mid_rst      (rd_mid_rst),
    .scan_en      (1'b0),
    .rd_in_valid  (rd_in_valid),
    .rd_in_data   (rd_in_data),
    .rd_out_valid (rd_out_valid),
    .rd_out_data  (rd_out_data)
  );

  initial begin
    #5ms;
    $error("watchdog: through-bus bench did not finish");
    $fatal(1);
  end

  // ----------------------------------------------------------------------------
  // Edge log
  // ----------------------------------------------------------------------------

  // Edge n samples the inputs driven before it. The outputs read just after
  // edge n are what the receiver samples at edge n + 1, so a word sampled at
  // edge t must be read just after edge t + 2 (three cycles pin to pin).
  int           edge_count = 0;
  logic         sent_valid [int];
  logic [255:0] sent_data [int];
  logic         rst_seen [int];
  int           carried = 0;
  int           last_out = -1;
  logic [255:0] held;
  logic         held_known = 1'b0;

  always @(posedge clk_rd) begin
    edge_count++;
    sent_valid[edge_count] = rd_in_valid;
    sent_data[edge_count]  = rd_in_data;
    rst_seen[edge_count]   = rst_rd_n;
  end

  // Edges A (first sampling low) and R (first sampling high again) of the
  // latest reset, found from the log.
  function automatic void reset_edges(input int at, output int a, output int r);
    a = -1000;
    r = -1000;
    for (int e = at; e >= 1; e--) begin
      if (rst_seen.exists(e) && !rst_seen[e] && (e == 1 || rst_seen[e-1])) begin
        a = e;
        break;
      end
    end
    for (int e = a; e <= at && a > 0; e++) begin
      if (rst_seen[e]) begin
        r = e;
        break;
      end
    end
  endfunction

  always @(negedge clk_rd) begin
    int a;
    int r;
    int t;
    if (edge_count > 3) begin
      reset_edges(edge_count, a, r);
      t = edge_count - 2;

      // no word from A + 4 until the one sampled at R + 2 arrives
      if (a > 0 && edge_count >= a + 4 && (r < 0 || edge_count < r + 4) && rd_out_valid) begin
        $error("edge %0d: rd_out_valid high during reset (A=%0d R=%0d)", edge_count, a, r);
        errors++;
      end

      // every word out was sampled exactly three cycles before, and it is
      // one of the words that the reset timing lets through
      if (rd_out_valid) begin
        if (!sent_valid[t] || rd_out_data !== sent_data[t]) begin
          $error("edge %0d: rd_out carries a word not sampled at edge %0d", edge_count, t);
          errors++;
        end
        if (a > 0 && t >= a + 2 && (r < 0 || t < r + 2)) begin
          $error("edge %0d: word sampled at edge %0d passed inside the reset", edge_count, t);
          errors++;
        end
        carried++;
        last_out   = t;
        held       = rd_out_data;
        held_known = 1'b1;
      end
      else if (held_known && a > last_out) begin
        // after a reset the data is unknown until the next word
        held_known = 1'b0;
      end
      else if (held_known && rd_out_data !== held) begin
        $error("edge %0d: rd_out_data changed while rd_out_valid was low (A=%0d R=%0d last=%0d)", edge_count, a, r, last_out);
        errors++;
      end

      // words sampled from R + 2 on, and outside any reset, are never lost
      if (sent_valid[t] && !rd_out_valid && (a < 0 || t < a - 1 || (r > 0 && t >= r + 2))) begin
        $error("edge %0d: word sampled at edge %0d was lost (A=%0d R=%0d)", edge_count, t, a, r);
        errors++;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  task automatic traffic(input int cycles, input int density);
    repeat (cycles) begin
      @(negedge clk_rd);
      rd_in_valid = ($urandom_range(99) < density);
      for (int k = 0; k < 8; k++)
        rd_in_data[32*k +: 32] = $urandom;
    end
  endtask

  // Reset low for a number of clk_rd cycles, entered and left at an offset
  // from the rising edge
  task automatic rd_reset(input int cycles, input int enter_ps, input int leave_ps);
    @(posedge clk_rd);
    fork
      begin
        #(enter_ps);
        rst_rd_n = 1'b0;
        repeat (cycles) @(posedge clk_rd);
        #(leave_ps);
        rst_rd_n = 1'b1;
      end
      traffic(cycles + 2, 80);
    join
  endtask

  initial begin
    rst_cal_n   = 1'b0;
    rst_rd_n    = 1'b0;
    rd_in_valid = 1'b0;
    rd_in_data  = '0;
    repeat (6) @(posedge clk_rd);
    #123;
    rst_rd_n  = 1'b1;
    rst_cal_n = 1'b1;

    traffic(300, 60);
    traffic(50, 100);

    // minimum length, alone, at several phases
    for (int run = 0; run < 40; run++) begin
      rd_reset(4, $urandom_range(999), $urandom_range(999));
      traffic(3, 100);
      traffic($urandom_range(12, 3), 90);
    end

    // longer resets
    for (int run = 0; run < 10; run++) begin
      rd_reset($urandom_range(20, 5), $urandom_range(999), $urandom_range(999));
      traffic(20, 70);
    end

    // a clk_cal reset alone leaves the bus running
    fork
      begin
        #(333);
        rst_cal_n = 1'b0;
        #(20000);
        rst_cal_n = 1'b1;
      end
      traffic(60, 75);
    join
    traffic(10, 0);

    $display("tb_top_through: %0d words carried over %0d clk_rd edges", carried, edge_count);
    if (errors != 0)
      $fatal(1, "tb_top_through: FAIL, %0d errors", errors);
    $display("tb_top_through: PASS");
    $finish;
  end

endmodule
