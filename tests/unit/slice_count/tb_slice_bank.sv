// ------------------------------------------------------------------------------
// tb_slice_bank.sv       Unit testbench of one histogram bank
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_slice_bank;

  localparam int WORDS    = 256;
  localparam int LANES    = 4;
  localparam int MAXIMUM  = 65535;
  localparam int WATCHDOG = 200000;

  // ----------------------------------------------------------------------------
  // Clock and device
  // ----------------------------------------------------------------------------

  logic clk_cal = 1'b0;
  logic rst     = 1'b1;

  always #0.5 clk_cal = ~clk_cal;

  logic        push_first;
  logic        push_first_barrier;
  logic [7:0]  push_first_address;
  logic [11:0] push_first_hits;
  logic [11:0] push_first_marks;
  logic        push_second;
  logic [7:0]  push_second_address;
  logic [11:0] push_second_hits;
  logic [11:0] push_second_marks;
  logic        room_one;
  logic        room_two;
  logic        bank_clear;
  logic        bank_clear_busy;
  logic        bank_idle;
  logic        bank_drained;
  logic        bank_release;
  logic        stats_clear;
  logic [15:0] marked_count;
  logic        mnt_valid;
  logic [7:0]  mnt_addr;
  logic        mnt_ready;
  logic        mnt_rvalid;
  logic [63:0] mnt_rdata;

  slice_bank dut (
    .clk_cal             (clk_cal),
    .rst                 (rst),
    .test_enable         (1'b0),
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
    .room_two            (room_two),
    .bank_clear          (bank_clear),
    .bank_clear_busy     (bank_clear_busy),
    .bank_idle           (bank_idle),
    .bank_drained        (bank_drained),
    .bank_release        (bank_release),
    .stats_clear         (stats_clear),
    .marked_count        (marked_count),
    .mnt_valid           (mnt_valid),
    .mnt_addr            (mnt_addr),
    .mnt_ready           (mnt_ready),
    .mnt_rvalid          (mnt_rvalid),
    .mnt_rdata           (mnt_rdata)
  );

  // ----------------------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------------------

  // Counts ahead of the barrier and behind it are kept apart, so a sweep
  // compares exactly the increments pushed before its barrier.
  int    ahead  [WORDS][LANES];
  int    behind [WORDS][LANES];
  bit    barrier_queued;
  int    marks_pushed;
  int    errors;
  int    checks;
  int    cycle;
  string test_name;

  // coverage of the hazards
  int forwards;
  int merges;
  int stalls;
  int double_pushes;

  always @(posedge clk_cal) begin
    cycle <= cycle + 1;
    if (!rst && dut.stage2_valid && dut.stage2_forward) begin
      forwards <= forwards + 1;
    end
    if (!rst && (dut.merge_first || dut.merge_second)) begin
      merges <= merges + 1;
    end
  end

  // No control output may be unknown once reset has been applied
  always @(negedge clk_cal) begin
    if (!rst && $isunknown({room_one, room_two, bank_clear_busy, bank_idle, bank_drained,
                            mnt_ready, mnt_rvalid, marked_count})) begin
      fail("control output unknown");
    end
  end

  function automatic int saturate(int value);
    return value > MAXIMUM ? MAXIMUM : value;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("FAIL %s: %s (cycle %0d)", test_name, message, cycle);
  endtask

  // ----------------------------------------------------------------------------
  // Steer side
  // ----------------------------------------------------------------------------

  task automatic idle_inputs();
    push_first          = 1'b0;
    push_first_barrier  = 1'b0;
    push_first_address  = 8'd0;
    push_first_hits     = 12'd0;
    push_first_marks    = 12'd0;
    push_second         = 1'b0;
    push_second_address = 8'd0;
    push_second_hits    = 12'd0;
    push_second_marks   = 12'd0;
  endtask

  function automatic logic [11:0] field(int lane, int count);
    return 12'(count) << (3 * lane);
  endfunction

  task automatic account(int word, int lane, bit marked);
    if (barrier_queued) begin
      behind[word][lane]++;
    end
    else begin
      ahead[word][lane]++;
    end
    if (marked) begin
      marks_pushed++;
    end
  endtask

  // Pushes the increments of one beat as the steer forms them, waiting for
  // room judged from the registered fill. Returns at the negative edge after
  // the push is taken.
  task automatic push_beat(int count, int word0, int lane0, bit marked0,
                           int word1 = 0, int lane1 = 0, bit marked1 = 1'b0);
    bit two_entries;
    two_entries = count == 2 && word0 != word1;
    while (!(two_entries ? room_two : room_one)) begin
      stalls++;
      @(negedge clk_cal);
    end
    push_first         = 1'b1;
    push_first_address = 8'(word0);
    push_first_hits    = field(lane0, 1);
    push_first_marks   = field(lane0, marked0 ? 1 : 0);
    if (count == 2 && !two_entries) begin
      push_first_hits  = push_first_hits + field(lane1, 1);
      push_first_marks = push_first_marks + field(lane1, marked1 ? 1 : 0);
    end
    if (two_entries) begin
      push_second         = 1'b1;
      push_second_address = 8'(word1);
      push_second_hits    = field(lane1, 1);
      push_second_marks   = field(lane1, marked1 ? 1 : 0);
      double_pushes++;
    end
    account(word0, lane0, marked0);
    if (count == 2) begin
      account(word1, lane1, marked1);
    end
    @(negedge clk_cal);
    idle_inputs();
  endtask

  task automatic push_barrier();
    while (!room_one) begin
      @(negedge clk_cal);
    end
    push_first         = 1'b1;
    push_first_barrier = 1'b1;
    @(negedge clk_cal);
    idle_inputs();
    barrier_queued = 1'b1;
  endtask

  // ----------------------------------------------------------------------------
  // Maintenance side
  // ----------------------------------------------------------------------------

  int taken_word  [$];
  int taken_cycle [$];
  int sweep_done;

  // Read data must come exactly two cycles after the access was taken
  always @(negedge clk_cal) begin
    if (!rst && mnt_rvalid) begin
      if (taken_word.size() == 0) begin
        fail("read data without an access");
      end
      else begin
        int word;
        int when;
        word = taken_word.pop_front();
        when = taken_cycle.pop_front();
        checks++;
        if (cycle != when + 2) begin
          fail($sformatf("word %0d returned %0d cycles after it was taken", word, cycle - when));
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (mnt_rdata[16*lane +: 16] !== 16'(saturate(ahead[word][lane]))) begin
            fail($sformatf("word %0d lane %0d reads %0d, expected %0d", word, lane,
                           mnt_rdata[16*lane +: 16], saturate(ahead[word][lane])));
          end
          ahead[word][lane] = 0;
        end
        sweep_done++;
      end
    end
  end

  // Reads and clears the listed words. With release_early the barrier is
  // released in the cycle after the last access is taken.
  task automatic sweep(int words [$], bit release_early = 1'b0);
    int expected_done;
    expected_done = sweep_done + words.size();
    while (!bank_drained) begin
      @(negedge clk_cal);
    end
    foreach (words[index]) begin
      mnt_valid = 1'b1;
      mnt_addr  = 8'(words[index]);
      while (!mnt_ready) begin
        @(negedge clk_cal);
      end
      taken_word.push_back(words[index]);
      taken_cycle.push_back(cycle);
      @(negedge clk_cal);
    end
    mnt_valid = 1'b0;
    if (!release_early) begin
      while (sweep_done < expected_done) begin
        @(negedge clk_cal);
      end
    end
    release_barrier();
    while (sweep_done < expected_done) begin
      @(negedge clk_cal);
    end
    merge_behind();
  endtask

  // The counts behind the barrier join the scoreboard only after the last
  // read has returned, because an early release overlaps that read.
  task automatic release_barrier();
    if (!bank_drained) begin
      fail("release without a drained bank");
    end
    bank_release = 1'b1;
    @(negedge clk_cal);
    bank_release = 1'b0;
    barrier_queued = 1'b0;
  endtask

  task automatic merge_behind();
    for (int word = 0; word < WORDS; word++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        ahead[word][lane] += behind[word][lane];
        behind[word][lane] = 0;
      end
    end
  endtask

  // Drain every count through a barrier and a full sweep
  task automatic check_all();
    int words [$];
    for (int word = 0; word < WORDS; word++) begin
      words.push_back(word);
    end
    push_barrier();
    sweep(words);
    wait_idle();
  endtask

  task automatic wait_idle();
    int limit;
    limit = 0;
    while (!bank_idle) begin
      limit++;
      if (limit > 100) begin
        fail("bank does not become idle");
        return;
      end
      @(negedge clk_cal);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_cal);
  endtask

  // ----------------------------------------------------------------------------
  // Directed cases from the model check
  // ----------------------------------------------------------------------------

  // Second increment pushed while the first issues, so the two issue back to
  // back and the second needs the forwarded word.
  task automatic test_forward_back_to_back();
    int forwards_before;
    test_name = "forward_back_to_back";
    forwards_before = forwards;
    push_beat(1, 5, 1, 1'b0);
    push_beat(1, 5, 0, 1'b0);
    push_beat(1, 5, 0, 1'b0);
    wait_cycles(6);
    if (forwards == forwards_before) begin
      fail("no forwarded read");
    end
    check_all();
  endtask

  // Same bin in consecutive cycles, the second arriving as the entry leaves
  task automatic test_merge_while_issued();
    int merges_before;
    test_name = "merge_while_issued";
    merges_before = merges;
    push_beat(1, 9, 2, 1'b1);
    push_beat(1, 9, 2, 1'b1);
    wait_cycles(6);
    if (merges != merges_before) begin
      fail("merged into an entry that was being issued");
    end
    check_all();
  endtask

  // Barrier right behind an increment, sweep requested at once
  task automatic test_barrier_after_increment();
    int words [$];
    test_name = "barrier_after_increment";
    push_beat(1, 17, 3, 1'b0);
    push_barrier();
    if (bank_drained) begin
      fail("drained while the increment is in flight");
    end
    words.push_back(17);
    sweep(words);
    wait_idle();
  endtask

  // Both lanes on one bin for many cycles: merges up to the field limit
  task automatic test_hot_bin();
    int merges_before;
    test_name = "hot_bin";
    merges_before = merges;
    repeat (60) begin
      push_beat(2, 33, 1, 1'b1, 33, 1, 1'b0);
    end
    if (merges == merges_before) begin
      fail("no merge on a hot bin");
    end
    check_all();
  endtask

  // Two words of one beat while the queue holds three entries
  task automatic test_two_words_one_slot();
    int stalls_before;
    test_name = "two_words_one_slot";
    stalls_before = stalls;
    for (int index = 0; index < 12; index++) begin
      push_beat(2, 40 + 2 * index, 0, 1'b0, 41 + 2 * index, 3, 1'b0);
    end
    if (stalls == stalls_before) begin
      fail("the queue never ran short of room for two");
    end
    check_all();
  endtask

  // Release in the cycle after the last access, with increments waiting
  // behind the barrier for the word just read
  task automatic test_release_after_last_access();
    int words [$];
    test_name = "release_after_last_access";
    push_beat(1, 60, 0, 1'b0);
    push_beat(1, 61, 1, 1'b0);
    push_barrier();
    push_beat(1, 61, 1, 1'b0);
    push_beat(1, 61, 2, 1'b0);
    words.push_back(60);
    words.push_back(61);
    sweep(words, 1'b1);
    wait_idle();
    check_all();
  endtask

  // ----------------------------------------------------------------------------
  // Further cases
  // ----------------------------------------------------------------------------

  task automatic test_both_lanes_one_word();
    test_name = "both_lanes_one_word";
    push_beat(2, 70, 0, 1'b0, 70, 3, 1'b1);
    push_beat(2, 70, 2, 1'b1, 70, 2, 1'b1);
    push_beat(2, 71, 1, 1'b0, 70, 1, 1'b0);
    check_all();
  endtask

  // Barrier pushed into a full queue, more increments waiting behind it
  task automatic test_barrier_full_queue();
    int words [$];
    test_name = "barrier_full_queue";
    while (room_two) begin
      push_beat(2, 80, 0, 1'b0, 81, 0, 1'b0);
    end
    push_barrier();
    for (int word = 82; word < 85; word++) begin
      push_beat(1, word, 1, 1'b0);
    end
    while (!bank_drained) begin
      @(negedge clk_cal);
    end
    if (room_one) begin
      fail("queue behind the barrier did not fill");
    end
    for (int word = 80; word < 85; word++) begin
      words.push_back(word);
    end
    sweep(words);
    wait_idle();
    check_all();
  endtask

  task automatic test_saturation();
    test_name = "saturation";
    dut.u_sram.u_ram.mem[90] = {16'd7, 16'hFFFE, 16'hFFF9, 16'hFFFA};
    ahead[90][0] = 'hFFFA;
    ahead[90][1] = 'hFFF9;
    ahead[90][2] = 'hFFFE;
    ahead[90][3] = 7;
    repeat (6) begin
      push_beat(2, 90, 0, 1'b0, 90, 1, 1'b0);
      push_beat(2, 90, 2, 1'b0, 90, 2, 1'b0);
      push_beat(1, 90, 3, 1'b0);
    end
    check_all();
  endtask

  task automatic test_clear();
    int busy_cycles;
    test_name = "clear";
    for (int word = 0; word < WORDS; word++) begin
      dut.u_sram.u_ram.mem[word] = {$urandom, $urandom};
    end
    bank_clear = 1'b1;
    @(negedge clk_cal);
    bank_clear = 1'b0;
    busy_cycles = 0;
    while (bank_clear_busy) begin
      busy_cycles++;
      if (mnt_ready) begin
        fail("maintenance port ready during the clear");
      end
      @(negedge clk_cal);
    end
    if (busy_cycles != 257) begin
      fail($sformatf("clear busy for %0d cycles, expected 257", busy_cycles));
    end
    for (int word = 0; word < WORDS; word++) begin
      if (dut.u_sram.u_ram.mem[word] != 64'd0) begin
        fail($sformatf("word %0d not cleared", word));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        ahead[word][lane] = 0;
      end
    end
  endtask

  // Maintenance reads on an idle bank: one every two cycles, read then zero
  task automatic test_maintenance();
    int words [$];
    int first_taken;
    test_name = "maintenance";
    push_beat(1, 100, 0, 1'b0);
    push_beat(1, 101, 1, 1'b0);
    wait_idle();
    first_taken = taken_cycle.size();
    mnt_valid = 1'b1;
    for (int index = 0; index < 8; index++) begin
      mnt_addr = 8'(100 + index % 2);
      while (!mnt_ready) begin
        @(negedge clk_cal);
      end
      words.push_back(cycle);
      taken_word.push_back(100 + index % 2);
      taken_cycle.push_back(cycle);
      @(negedge clk_cal);
    end
    mnt_valid = 1'b0;
    wait_cycles(4);
    for (int index = 1; index < 8; index++) begin
      if (words[index] - words[index - 1] != 2) begin
        fail("maintenance accesses not taken every two cycles");
      end
    end
  endtask

  task automatic test_random(int beats);
    int hot;
    test_name = "random";
    for (int beat = 0; beat < beats; beat++) begin
      int choice;
      int word0;
      int word1;
      hot = $urandom_range(0, 7);
      word0 = $urandom_range(0, 3) == 0 ? $urandom_range(0, 255) : hot;
      word1 = $urandom_range(0, 1) == 0 ? word0 : $urandom_range(0, 7);
      choice = $urandom_range(0, 9);
      if (choice < 2) begin
        @(negedge clk_cal);
      end
      else if (choice < 5) begin
        push_beat(1, word0, $urandom_range(0, 3), 1'($urandom_range(0, 1)));
      end
      else begin
        push_beat(2, word0, $urandom_range(0, 3), 1'($urandom_range(0, 1)),
                  word1, $urandom_range(0, 3), 1'($urandom_range(0, 1)));
      end
      if (beat % 1500 == 1499) begin
        fork
          check_all();
          begin
            // pushes behind the barrier while the sweep runs
            wait (barrier_queued);
            repeat (20) begin
              push_beat(1, $urandom_range(0, 7), $urandom_range(0, 3), 1'b0);
            end
          end
        join
      end
    end
    check_all();
  endtask

  // Sustained rate of one bank: an increment offered every cycle
  real bank_rate;

  task automatic test_rate();
    int start;
    test_name = "rate";
    start = cycle;
    for (int index = 0; index < 1000; index++) begin
      push_beat(1, index % 64, index % 4, 1'b0);
    end
    bank_rate = 1000.0 / real'(cycle - start);
    check_all();
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    idle_inputs();
    bank_clear   = 1'b0;
    bank_release = 1'b0;
    stats_clear  = 1'b0;
    mnt_valid    = 1'b0;
    mnt_addr     = 8'd0;
    test_name    = "reset";
    repeat (4) @(negedge clk_cal);
    rst = 1'b0;
    test_clear();
    stats_clear = 1'b1;
    @(negedge clk_cal);
    stats_clear = 1'b0;
    if (!bank_idle || bank_drained || marked_count != 16'd0) begin
      fail("bank status after reset");
    end

    test_forward_back_to_back();
    test_merge_while_issued();
    test_barrier_after_increment();
    test_hot_bin();
    test_two_words_one_slot();
    test_release_after_last_access();
    test_both_lanes_one_word();
    test_barrier_full_queue();
    test_saturation();
    test_maintenance();
    test_clear();
    test_random(12000);
    test_rate();

    test_name = "marked_count";
    wait_idle();
    if (marked_count !== 16'(saturate(marks_pushed))) begin
      fail($sformatf("marked_count %0d, expected %0d", marked_count, saturate(marks_pushed)));
    end

    $display("coverage: forwards %0d, merges %0d, stalls %0d, double pushes %0d",
             forwards, merges, stalls, double_pushes);
    $display("rate: %0.3f increments per cycle into one bank", bank_rate);
    $display("checks: %0d words swept", checks);
    if (errors == 0 && checks > 0) begin
      $display("PASS tb_slice_bank");
    end
    else begin
      $fatal(1, "FAIL tb_slice_bank: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * 1.0);
    $fatal(1, "FAIL tb_slice_bank: watchdog at cycle %0d in %s", cycle, test_name);
  end

endmodule
