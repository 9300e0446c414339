// ------------------------------------------------------------------------------
// tb_top_gather.sv       Gather under random stalls, each word once
// ------------------------------------------------------------------------------

module tb_top_gather;

  logic         clk;
  logic         rst;
  logic [7:0]   mom_valid;
  logic [7:0]   mom_ready;
  logic [255:0] mom_data;
  logic [7:0]   mom_last;
  logic [7:0]   tbl_valid;
  logic [7:0]   tbl_ready;
  logic [255:0] tbl_data;
  logic [7:0]   tbl_last;
  logic         word_valid;
  logic         word_ready;
  logic [2:0]   word_slice;
  logic [1:0]   word_index;
  logic         word_last;
  logic [31:0]  word_data;
  logic [2:0]   table_slice;
  logic         table_valid;
  logic         table_ready;
  logic [31:0]  table_data;
  logic         table_last;
  int           errors = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  top_gather dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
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

  initial begin
    #20ms;
    $error("watchdog: gather bench did not finish");
    $fatal(1);
  end

  // ----------------------------------------------------------------------------
  // Slice models
  // ----------------------------------------------------------------------------

  // Each slice sends its queue with the ready latency of the slice's pins:
  // valid in cycle t only when ready was high in cycle t - 2. Words carry
  // their slice and sequence number; bit 31 of a record's word flags its end.
  int          send_gap = 50;
  int          mom_queue [8][$];
  logic        mom_end [8][$];
  int          tbl_queue [8][$];
  logic        tbl_end [8][$];
  logic [7:0]  mom_ready_d1;
  logic [7:0]  mom_ready_d2;
  logic [7:0]  tbl_ready_d1;
  logic [7:0]  tbl_ready_d2;

  always @(posedge clk) begin
    mom_ready_d2 <= mom_ready_d1;
    mom_ready_d1 <= mom_ready;
    tbl_ready_d2 <= tbl_ready_d1;
    tbl_ready_d1 <= tbl_ready;
  end

  always @(negedge clk) begin
    for (int s = 0; s < 8; s++) begin
      // after the edge that starts cycle t, ready_d2 holds cycle t - 2
      mom_valid[s] = 1'b0;
      if (!rst && mom_ready_d2[s] && mom_queue[s].size() > 0 && $urandom_range(99) >= send_gap) begin
        mom_valid[s]          = 1'b1;
        mom_data[32*s +: 32]  = mom_queue[s].pop_front();
        mom_last[s]           = mom_end[s].pop_front();
      end
      tbl_valid[s] = 1'b0;
      if (!rst && tbl_ready_d2[s] && tbl_queue[s].size() > 0 && $urandom_range(99) >= send_gap) begin
        tbl_valid[s]          = 1'b1;
        tbl_data[32*s +: 32]  = tbl_queue[s].pop_front();
        tbl_last[s]           = tbl_end[s].pop_front();
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  int consume_gap = 30;
  int expect_mom [8][$];
  int expect_tbl [8][$];
  int received = 0;
  int tables = 0;
  int unit_slice = -1;
  int unit_next = 0;

  always @(negedge clk) begin
    word_ready  = ($urandom_range(99) >= consume_gap);
    table_ready = ($urandom_range(99) >= consume_gap);
  end

  always @(posedge clk) begin
    if (!rst && word_valid && word_ready) begin
      int s;
      int want;
      s = int'(word_slice);
      if (expect_mom[s].size() == 0) begin
        $error("word %h from slice %0d was never sent or came twice", word_data, s);
        errors++;
      end
      else begin
        want = expect_mom[s].pop_front();
        if (word_data !== 32'(want)) begin
          $error("slice %0d: word %h out of order, expected %h", s, word_data, want);
          errors++;
        end
      end
      // one record's four words, or one last word, leave together
      if (unit_slice >= 0 && (s != unit_slice || int'(word_index) != unit_next)) begin
        $error("slice %0d index %0d broke into the record of slice %0d", s, word_index, unit_slice);
        errors++;
      end
      if (unit_slice < 0 && word_index != 2'd0) begin
        $error("slice %0d: record starts at index %0d", s, word_index);
        errors++;
      end
      if (word_last || word_index == 2'd3) begin
        unit_slice = -1;
        unit_next  = 0;
      end
      else begin
        unit_slice = s;
        unit_next  = int'(word_index) + 1;
      end
      received++;
    end
    if (!rst && table_valid && table_ready) begin
      int s;
      int want;
      s = int'(table_slice);
      if (expect_tbl[s].size() == 0) begin
        $error("table word %h for slice %0d was never sent or came twice", table_data, s);
        errors++;
      end
      else begin
        want = expect_tbl[s].pop_front();
        if (table_data !== 32'(want)) begin
          $error("slice %0d: table word %h out of order, expected %h", s, table_data, want);
          errors++;
        end
        if (table_last !== (expect_tbl[s].size() == 0)) begin
          $error("slice %0d: table_last wrong on word %h", s, table_data);
          errors++;
        end
      end
      tables++;
    end
  end

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  int sequence_number [8];

  task automatic add_record(input int s);
    for (int w = 0; w < 4; w++) begin
      int value;
      value = (s << 24) | (sequence_number[s] & 24'hFFFFFF);
      sequence_number[s]++;
      mom_queue[s].push_back(value);
      mom_end[s].push_back(1'b0);
      expect_mom[s].push_back(value);
    end
  endtask

  task automatic add_last(input int s);
    int value;
    value = (s << 24) | (sequence_number[s] & 24'hFFFFFF) | 32'h8000_0000;
    sequence_number[s]++;
    mom_queue[s].push_back(value);
    mom_end[s].push_back(1'b1);
    expect_mom[s].push_back(value);
  endtask

  task automatic wait_drained(input int limit);
    int waited = 0;
    forever begin
      int pending = 0;
      for (int s = 0; s < 8; s++)
        pending += expect_mom[s].size() + expect_tbl[s].size();
      if (pending == 0)
        break;
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        $error("words still missing after %0d cycles", limit);
        errors++;
        break;
      end
    end
  endtask

  task automatic read_back(input int s, input int words);
    table_slice = 3'(s);
    for (int w = 0; w < words; w++) begin
      int value;
      value = 32'h4000_0000 | (s << 24) | w;
      tbl_queue[s].push_back(value);
      tbl_end[s].push_back(w == words - 1);
      expect_tbl[s].push_back(value);
    end
    wait_drained(20000);
  endtask

  initial begin
    rst         = 1'b1;
    mom_valid   = '0;
    mom_data    = '0;
    mom_last    = '0;
    tbl_valid   = '0;
    tbl_data    = '0;
    tbl_last    = '0;
    table_slice = 3'd0;
    word_ready  = 1'b0;
    table_ready = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // acknowledgements from every slice
    for (int s = 0; s < 8; s++)
      add_last(s);
    wait_drained(2000);

    // a sweep's records and trailers, under several stall rates
    for (int run = 0; run < 6; run++) begin
      send_gap    = (run % 3 == 0) ? 0 : 10 + 30 * (run % 3);
      consume_gap = (run < 3) ? 10 * run : 60;
      for (int s = 0; s < 8; s++) begin
        for (int p = 0; p < 64; p++)
          add_record(s);
        add_last(s);
      end
      wait_drained(100000);
    end

    // read-back of every slice, one at a time
    for (int run = 0; run < 2; run++) begin
      send_gap    = run * 40;
      consume_gap = run * 30;
      for (int s = 0; s < 8; s++)
        read_back(s, 576);
    end

    $display("tb_top_gather: %0d record words and %0d table words, each once", received, tables);
    if (errors != 0)
      $fatal(1, "tb_top_gather: FAIL, %0d errors", errors);
    $display("tb_top_gather: PASS");
    $finish;
  end

endmodule
