// ------------------------------------------------------------------------------
// top_tests.svh          Stimulus helpers and test sequences of the top bench
// ------------------------------------------------------------------------------

  // ----------------------------------------------------------------------------
  // Waiting
  // ----------------------------------------------------------------------------

  localparam longint WAIT_LIMIT = 60000;

  task automatic wait_cycles(int unsigned cycles);
    repeat (cycles) @(posedge clk_cal);
  endtask

  task automatic wait_link_idle(string what);
    longint start;
    start = cal_edge;
    while (ev_queue.size() != 0 || ev_current_valid || ev_probe_pending) begin
      @(posedge clk_cal);
      if (cal_edge - start > WAIT_LIMIT) begin
        fail($sformatf("event link still busy after %0d cycles (%s)", WAIT_LIMIT, what));
        end_run();
      end
    end
  endtask

  // Waits for the READY or PASS_DONE that ends the current flash.
  task automatic wait_flash_result();
    longint start;
    start = cal_edge;
    wait_link_idle("flash");
    while (model.model_state == MODEL_PROCESS || model.model_state == MODEL_WRITEBACK) begin
      @(posedge clk_cal);
      if (cal_edge - start > WAIT_LIMIT) begin
        fail($sformatf("no READY or PASS_DONE within %0d cycles of END_OF_FLASH (%0d res_ words pending)",
                       WAIT_LIMIT, model.res_expect.size()));
        end_run();
      end
    end
  endtask

  task automatic wait_outputs_drained();
    longint start;
    start = cal_edge;
    while (model.wb_expect.size() != 0 || model.res_expect.size() != 0) begin
      @(posedge clk_cal);
      if (cal_edge - start > WAIT_LIMIT) begin
        fail($sformatf("outputs not drained: %0d wb_ and %0d res_ words missing, next wb_ %016h",
                       model.wb_expect.size(), model.res_expect.size(),
                       (model.wb_expect.size() != 0) ? model.wb_expect[0] : 64'd0));
        end_run();
      end
    end
  endtask

  task automatic wait_cal_reset_done(int unsigned count_before);
    longint start;
    start = cal_edge;
    while (cal_resets_done == count_before) begin
      @(posedge clk_cal);
      if (cal_edge - start > WAIT_LIMIT) begin
        fail("a scheduled clk_cal reset never completed");
        end_run();
      end
    end
  endtask

  task automatic wait_rd_reset_done(int unsigned count_before);
    longint start;
    start = rd_edge;
    while (rd_resets_done == count_before) begin
      @(posedge clk_rd);
      if (rd_edge - start > WAIT_LIMIT) begin
        fail("a scheduled clk_rd reset never completed");
        end_run();
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Sending packets and scenes
  // ----------------------------------------------------------------------------

  task automatic send_beat(logic [383:0] beat);
    ev_queue.push_back(beat);
  endtask

  task automatic send_packet(logic [7:0] opcode, logic [7:0] slice, logic [7:0] argument);
    send_beat(packet_beat(opcode, slice, argument));
  endtask

  // Each entry is one payload lane {addr, data}.
  task automatic write_registers(logic [23:0] writes [$]);
    logic [383:0] beat;
    int           lane;
    while (writes.size() != 0) begin
      beat = packet_beat(OP_REG_WRITE, 8'd0, 8'd0);
      lane = 2;
      while (lane < 16 && writes.size() != 0) begin
        beat[24*lane +: 24] = writes.pop_front();
        lane++;
      end
      send_beat(beat);
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] data);
    logic [23:0] writes [$];
    writes.push_back({address, data});
    write_registers(writes);
  endtask

  task automatic load_offsets(int slice, logic [14:0] values [PIXELS]);
    logic [383:0] beat;
    int           lane;
    lane = 16;
    for (int p = 0; p < PIXELS; p++) begin
      if (lane == 16) begin
        if (p != 0)
          send_beat(beat);
        beat = packet_beat(OP_OFFSET_LOAD, 8'(slice), 8'd0);
        lane = 2;
      end
      beat[24*lane +: 24] = {1'b1, 7'(p), 1'b0, values[p]};
      lane++;
    end
    send_beat(beat);
  endtask

  task automatic load_width_row(int slice, int pixel, logic [7:0] row [CODES]);
    logic [383:0] beat;
    logic [263:0] bits;
    beat           = packet_beat(OP_WIDTH_LOAD, 8'(slice), 8'd0);
    beat[48 +: 24] = 24'(pixel);
    bits           = '0;
    for (int c = 0; c < CODES; c++)
      bits[8*c +: 8] = row[c];
    beat[72 +: 264] = bits;
    send_beat(beat);
  endtask

  task automatic send_scene_hits();
    scene.make_hits();
    while (scene.beats.size() != 0)
      ev_queue.push_back(scene.beats.pop_front());
  endtask

  // One flash of the scene; ended is set when the pass ended with it.
  task automatic run_flash(output bit ended);
    longint start;
    longint counted;
    // Ambient codes are chosen against the offsets of the loads sent before.
    wait_link_idle("loads");
    start = cal_edge;
    send_packet(OP_FLASH_START, 8'd0, 8'd0);
    send_scene_hits();
    send_packet(OP_END_OF_FLASH, 8'd0, 8'd0);
    wait_link_idle("flash");
    counted = cal_edge;
    wait_flash_result();
    ended = (model.model_state == MODEL_IDLE);
    $display("INFO flash %0d: %0d cycles to send, %0d more to %s", model.model_iteration,
             counted - start, cal_edge - counted, ended ? "PASS_DONE" : "READY");
  endtask

  task automatic run_pass_flashes(int unsigned limit);
    bit ended;
    for (int i = 0; i < limit; i++) begin
      run_flash(ended);
      if (ended)
        return;
    end
    fail("pass did not end within the expected number of flashes");
  endtask

  // ----------------------------------------------------------------------------
  // Short complete pass, used after resets
  // ----------------------------------------------------------------------------

  task automatic mini_pass(int group, int flashes);
    logic [23:0] writes [$];
    writes.push_back({REG_ITER_LIMIT, 16'(flashes)});
    writes.push_back({REG_M0_MIN, 16'd8});
    writes.push_back({REG_N_MIN, 16'd32});
    writes.push_back({REG_OFFSET_INIT, 16'h0400});
    write_registers(writes);
    send_packet(OP_PASS_START, 8'd0, 8'(group));
    scene.mini(16'h0400);
    run_pass_flashes(flashes);
    wait_outputs_drained();
  endtask

  // ----------------------------------------------------------------------------
  // Test: workload
  // ----------------------------------------------------------------------------

  task automatic measure_phase(string name, int beats, int kind, output real ipc);
    logic [383:0] beat;
    int           pixel;
    int           fine;
    longint       first;
    wait_link_idle(name);
    first              = ev_beats + 1;
    measure_begin_beat = first + 100;
    measure_end_beat   = first + beats - 1;
    for (int i = 0; i < beats; i++) begin
      beat = {16{LANE_EMPTY}};
      for (int s = 0; s < SLICES; s++) begin
        for (int j = 0; j < 2; j++) begin
          // Return hits use both lanes of a slice, and their pixel rotates so
          // that every cycle reaches two different fine banks. Ambient hits
          // come one a cycle, alternating between C0 and C1 or at random.
          if (kind != 0 && j == 1)
            continue;
          pixel = (kind == 2) ? rng.between(STREAM_TEST, 0, 63) : (kind == 1) ? i % PIXELS : (2 * i + j) % PIXELS;
          if (kind == 0)
            beat[24*(2*s + j) +: 24] = hit_word(1'b0, 1'b0, pixel, rng.between(STREAM_TEST, 0, 63));
          else begin
            fine = rng.between(STREAM_TEST, 0, 31);
            beat[24*(2*s + j) +: 24] = hit_word(1'b0, 1'b0, pixel, rng.between(STREAM_TEST, 2, 1023) * 32 + fine);
          end
        end
      end
      send_beat(beat);
    end
    wait_link_idle(name);
    ipc = real'(measure_end_hits - measure_begin_hits) / real'(measure_end_edge - measure_begin_edge);
    $display("INFO %s: %0d hit words in %0d cycles", name,
             measure_end_hits - measure_begin_hits, measure_end_edge - measure_begin_edge);
    if (measure_end_edge - measure_begin_edge < 2000)
      fail($sformatf("%s measured over %0d cycles, fewer than 2000", name, measure_end_edge - measure_begin_edge));
  endtask

  task automatic test_workload();
    logic [23:0] writes [$];
    real         return_ipc;
    real         ambient_ipc;
    real         random_ipc;
    stall_profile = 1;
    ev_gap_pct    = 0;
    rd_valid_pct  = 90;
    // LAST_PIXEL = 7 keeps most records short, so the run ends soon after
    // READY, while pixels 0 to 7 check the counts in all four fine banks.
    writes.push_back({REG_ITER_LIMIT, 16'd2});
    writes.push_back({REG_OFFSET_INIT, 16'd0});
    writes.push_back({REG_M0_MIN, 16'd1});
    writes.push_back({REG_LAST_PIXEL, 16'd7});
    writes.push_back({REG_N_MIN, 16'd32});
    write_registers(writes);
    send_packet(OP_PASS_START, 8'd0, 8'd0);
    send_packet(OP_FLASH_START, 8'd0, 8'd0);
    measure_phase("return hits", 2150, 0, return_ipc);
    measure_phase("ambient hits alternating", 2150, 1, ambient_ipc);
    measure_phase("ambient hits random", 2150, 2, random_ipc);
    send_packet(OP_END_OF_FLASH, 8'd0, 8'd0);
    wait_flash_result();
    wait_outputs_drained();
    $display("FIGURE return_ipc %0.3f", return_ipc);
    $display("FIGURE ambient_ipc %0.3f", ambient_ipc);
    $display("FIGURE ambient_random_ipc %0.3f", random_ipc);
    $display("FIGURE through_latency_cycles %0d", rd_latency_max);
    if (return_ipc < 16.0)
      fail($sformatf("return_ipc %0.3f below 16.0", return_ipc));
    if (ambient_ipc < 8.0)
      fail($sformatf("ambient_ipc %0.3f below 8.0", ambient_ipc));
    if (rd_latency_max > 3 || rd_words_out == 0)
      fail($sformatf("through bus latency %0d cycles, %0d words", rd_latency_max, rd_words_out));
  endtask

  // ----------------------------------------------------------------------------
  // Test: calibration of two groups per column group
  // ----------------------------------------------------------------------------

  localparam int DENSITY_PIXELS [8] = '{3, 11, 19, 27, 35, 43, 51, 59};

  // Resets of the through bus alone while the calibration goes on
  task automatic through_bus_resets(int count);
    for (int i = 0; i < count; i++) begin
      repeat (1500 + rng.below(STREAM_TEST, 2500)) @(posedge clk_rd);
      reset_rd_now(4 + ((i % 3 == 2) ? rng.below(STREAM_TEST, 6) : 0));
    end
  endtask

  task automatic calibrate_group(int group, int flashes);
    bit          ended;
    logic [14:0] offsets [PIXELS];
    logic [7:0]  row [CODES];
    write_register(REG_ITER_LIMIT, 16'(flashes));
    send_packet(OP_PASS_START, 8'd0, 8'(group));
    wait_link_idle("pass start");
    scene.calibration(group);

    // Slice 6 starts from loaded offsets and widths that are already right.
    for (int p = 0; p < PIXELS; p++)
      offsets[p] = 15'(scene.true_start[6][p]);
    load_offsets(6, offsets);
    for (int c = 0; c < CODES; c++)
      row[c] = (c % 2 == 0) ? 8'd64 : 8'd192;
    for (int i = 0; i < 8; i++)
      load_width_row(6, DENSITY_PIXELS[i], row);

    // Loads for a frozen group are ignored and not counted.
    for (int flash = 0; flash < flashes && model.model_state != MODEL_IDLE; flash++) begin
      run_flash(ended);
      if (!ended) begin
        for (int p = 0; p < PIXELS; p++)
          offsets[p] = 15'(rng.next(STREAM_TEST));
        load_offsets(0, offsets);
        row[0] = 8'd1;
        load_width_row(6, DENSITY_PIXELS[0], row);
      end
    end
    wait_outputs_drained();

    $display("INFO group %0d: %0d flashes, converged %08b, width updates %0d, offset moves %0d",
             group, model.model_iteration, model.last_converged, model.width_updates, model.offset_moves);
    for (int s = 0; s < SLICES; s++)
      $display("INFO   slice %0d: iterations used %0d, converged %0d", s, model.used_iterations[s], model.model_frozen[s]);
  endtask

  task automatic test_calibration();
    logic [23:0] writes [$];
    stall_profile = 1;
    ev_gap_pct    = 5;
    rd_valid_pct  = 50;

    // With GAIN_SHIFT = 0 a width row takes the measured widths at once, so
    // the nonuniform densities pass in the second flash.
    writes.push_back({REG_M0_MIN, 16'd16});
    writes.push_back({REG_N_MIN, 16'd64});
    writes.push_back({REG_GAIN_SHIFT, 16'd0});
    writes.push_back({REG_LAST_PIXEL, 16'd119});
    writes.push_back({REG_OFFSET_INIT, 16'h1000});
    writes.push_back({REG_MIN_TESTED, 16'd8});
    writes.push_back({REG_THRESH_W, 16'd8});
    write_registers(writes);

    fork
      begin
        calibrate_group(0, 2);
        if (model.model_iteration != 2 || model.model_frozen[7])
          fail("scene: group 0 did not run to the limit of two flashes");
        if (!model.model_frozen[0] || model.used_iterations[0] != 1 || !model.model_frozen[6] || model.used_iterations[6] != 1)
          fail("scene: slices 0 and 6 did not converge in the first flash");
        if (!model.model_frozen[2] || !model.model_frozen[4] || model.used_iterations[2] != 2 || model.used_iterations[4] != 2)
          fail("scene: the nonuniform code densities did not converge in the second flash");
        if (model.last_m0_ok[3][9] || model.last_m0_ok[3][37])
          fail("scene: dead pixel valid");

        // Drops in IDLE count in the next pass.
        send_beat(hit_beat_all(24'h000001, 24'h00ABCD));
        send_packet(OP_FLASH_START, 8'd0, 8'd0);

        calibrate_group(1, 1);
        if (model.last_m0_ok[1][57] || !model.last_m0_ok[1][53])
          fail("scene: LAST_PIXEL did not cut the group at pixel 119");
      end
      through_bus_resets(3);
    join
  endtask

  // ----------------------------------------------------------------------------
  // Test: event link cases
  // ----------------------------------------------------------------------------

  task automatic link_count_hits();
    logic [383:0] beat;
    int           pixel;
    scene.link();
    send_scene_hits();

    // Lane 0 values that look close to the packet mark, and 24'hFFFFFF in
    // lanes 1 to 15, which are hits of pixel 127.
    send_beat(hit_beat_all(24'hFFFFFE, 24'hFFFFFF));
    send_beat(hit_beat_all(24'h7FFFFF, LANE_EMPTY));
    send_beat(hit_beat_all(24'hFF7FFF, 24'hFFFFFF));
    send_beat(hit_beat_all(24'h807FFF, LANE_EMPTY));
    send_beat(hit_beat_all(LANE_EMPTY, LANE_EMPTY));
    send_beat(hit_beat_all(LANE_EMPTY, 24'hFFFFFF));
    beat = {16{LANE_EMPTY}};
    for (int k = 1; k < 16; k += 2)
      beat[24*k +: 24] = LANE_PACKET;
    send_beat(beat);
    // Words of pixels just outside the group on both sides
    beat = {16{LANE_EMPTY}};
    for (int k = 0; k < 16; k++) begin
      pixel = (k % 2 == 0) ? int'(model.model_base) - 1 : int'(model.model_base) + PIXELS;
      beat[24*k +: 24] = hit_word(1'b1, 1'b1, pixel & 127, 16'h1234);
    end
    send_beat(beat);
  endtask

  task automatic test_link();
    logic [23:0]  writes [$];
    logic [383:0] beat;
    logic [7:0]   row [CODES];
    bit           ended;
    stall_profile = 1;
    ev_gap_pct    = 10;
    rd_valid_pct  = 70;

    // IDLE: hit beats, illegal and unknown packets, ignored register writes
    send_beat(hit_beat_all(24'h000001, 24'h123456));
    send_beat(hit_beat_all(LANE_EMPTY, LANE_EMPTY));
    send_packet(OP_OFFSET_LOAD, 8'd1, 8'd0);
    send_packet(OP_WIDTH_LOAD, 8'd2, 8'd0);
    send_packet(OP_FLASH_START, 8'd0, 8'd0);
    send_packet(OP_END_OF_FLASH, 8'd0, 8'd0);
    send_packet(8'h00, 8'd0, 8'd0);
    send_packet(8'h07, 8'd0, 8'd0);
    send_packet(8'hFF, 8'hFF, 8'hFF);
    send_packet(OP_PASS_START, 8'd0, 8'd2);
    send_packet(OP_PASS_START, 8'd0, 8'd255);
    writes.push_back({8'h00, 16'hFFFF});
    writes.push_back({8'h0B, 16'h1234});
    writes.push_back({8'h80, 16'h0001});
    writes.push_back({8'hFF, 16'h0003});
    writes.push_back({REG_THRESH_W, 16'hFE08});
    writes.push_back({REG_ITER_LIMIT, 16'hFF02});
    writes.push_back({REG_M0_MIN, 16'd8});
    writes.push_back({REG_N_MIN, 16'd16});
    writes.push_back({REG_GAIN_SHIFT, 16'hFFF9});
    writes.push_back({REG_OFFSET_INIT, 16'h8800});
    writes.push_back({REG_MIN_TESTED, 16'h0F84});
    writes.push_back({REG_TARGET, 16'hE000});
    writes.push_back({REG_THRESH_C, 16'h4100});
    writes.push_back({REG_TARGET, 16'h2000});
    writes.push_back({REG_LAST_PIXEL, 16'h00FF});
    write_registers(writes);
    wait_link_idle("idle cases");

    // LOAD: illegal packets, skipped lanes, hit beats
    send_packet(OP_PASS_START, 8'd0, 8'd1);
    send_packet(OP_PASS_START, 8'd0, 8'd0);
    send_packet(OP_END_OF_FLASH, 8'd0, 8'd0);
    send_beat(hit_beat_all(24'h000001, 24'h0A0B0C));
    beat = packet_beat(OP_OFFSET_LOAD, 8'd2, 8'd0);
    beat[24*2 +: 24]  = {1'b1, 7'd5, 1'b0, 15'h0123};
    beat[24*3 +: 24]  = {1'b0, 7'd6, 1'b0, 15'h7777};
    beat[24*4 +: 24]  = {1'b1, 7'd64, 1'b0, 15'h1111};
    beat[24*5 +: 24]  = {1'b1, 7'd127, 1'b0, 15'h2222};
    beat[24*6 +: 24]  = {1'b1, 7'd5, 1'b1, 15'h0456};
    beat[24*7 +: 24]  = {1'b1, 7'd63, 1'b0, 15'h7FC0};
    beat[24*15 +: 24] = {1'b1, 7'd0, 1'b0, 15'h0800};
    send_beat(beat);
    beat[47:24] = {OP_OFFSET_LOAD, 8'd8, 8'd0};
    send_beat(beat);
    for (int c = 0; c < CODES; c++)
      row[c] = 8'(rng.between(STREAM_TEST, 0, 255));
    load_width_row(4, 9, row);
    load_width_row(4, 70, row);
    load_width_row(9, 1, row);
    beat = packet_beat(OP_WIDTH_LOAD, 8'd3, 8'd0);
    beat[48 +: 24] = 24'hFFFF80;
    for (int k = 3; k < 16; k++)
      beat[24*k +: 24] = 24'(rng.next(STREAM_TEST));
    send_beat(beat);
    wait_link_idle("load cases");

    // COUNT: hits mixed with register writes and illegal packets
    send_packet(OP_FLASH_START, 8'd0, 8'd0);
    link_count_hits();
    writes.delete();
    writes.push_back({REG_M0_MIN, 16'd9});
    writes.push_back({REG_LAST_PIXEL, 16'd125});
    writes.push_back({REG_GAIN_SHIFT, 16'd2});
    write_registers(writes);
    send_packet(OP_PASS_START, 8'd0, 8'd0);
    send_packet(OP_FLASH_START, 8'd0, 8'd0);
    send_packet(OP_OFFSET_LOAD, 8'd1, 8'd0);
    send_packet(OP_WIDTH_LOAD, 8'd1, 8'd0);
    send_packet(8'h42, 8'd0, 8'd0);
    link_count_hits();

    // PROCESS: hits and packets right behind END_OF_FLASH are dropped.
    send_packet(OP_END_OF_FLASH, 8'd0, 8'd0);
    send_beat(hit_beat_all(24'h000001, 24'h00F00F));
    send_packet(OP_FLASH_START, 8'd0, 8'd0);
    send_beat(hit_beat_all(24'h000002, LANE_EMPTY));
    send_packet(OP_END_OF_FLASH, 8'd0, 8'd0);
    send_packet(OP_OFFSET_LOAD, 8'd0, 8'd0);
    write_register(REG_OFFSET_INIT, 16'h0200);
    send_beat(hit_beat_all(24'h000003, 24'h000003));
    wait_flash_result();
    if (model.model_state != MODEL_LOAD)
      fail("scene: the first link flash ended the pass");

    // LOAD again: more drops, then the last flash
    send_beat(hit_beat_all(24'h000004, 24'h000004));
    send_packet(OP_FLASH_START, 8'd0, 8'd0);
    link_count_hits();
    send_packet(OP_END_OF_FLASH, 8'd0, 8'd0);
    wait_flash_result();
    wait_outputs_drained();
    if (model.model_state != MODEL_IDLE)
      fail("scene: the link pass did not end after two flashes");
    $display("INFO longest ev_ready low after a packet in IDLE or LOAD: %0d cycles", expansion_longest);
    if (expansion_longest > 17)
      fail($sformatf("ev_ready low for %0d cycles after one packet", expansion_longest));
  endtask

  // ----------------------------------------------------------------------------
  // Test: failed flash and pixels without a width update
  // ----------------------------------------------------------------------------

  task automatic test_failed();
    logic [23:0] writes [$];
    logic [7:0]  row [CODES];
    bit          ended;
    stall_profile = 2;
    ev_gap_pct    = 0;
    rd_valid_pct  = 30;
    writes.push_back({REG_ITER_LIMIT, 16'd3});
    writes.push_back({REG_M0_MIN, 16'd16});
    writes.push_back({REG_N_MIN, 16'd48});
    writes.push_back({REG_MIN_TESTED, 16'd4});
    writes.push_back({REG_GAIN_SHIFT, 16'd3});
    writes.push_back({REG_OFFSET_INIT, 16'h2000});
    write_registers(writes);
    send_packet(OP_PASS_START, 8'd0, 8'd1);
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < 6; p++) begin
        for (int c = 0; c < CODES; c++)
          row[c] = 8'(rng.between(STREAM_TEST, 90, 200));
        load_width_row(s, p, row);
      end
    end
    wait_link_idle("loads");

    // Flash 1: offsets off by 5 to 15 bins, so no group passes
    scene.failed(1'b1, 5, 15);
    run_flash(ended);
    if (ended || last_ready_word[7:0] != 8'h00)
      fail("scene: a group converged in the first flash");

    // Flash 2: no returns at all
    scene.failed(1'b0, 0, 0);
    run_flash(ended);
    for (int s = 0; s < SLICES; s++)
      if (model.last_tested[s] != 0)
        fail("scene: a pixel was tested in the flash without returns");
    if (ended || last_ready_word[7:0] != 8'h00)
      fail("scene: a group converged on a flash without returns");

    // Flash 3: slice 3 tests only three pixels, fewer than MIN_TESTED.
    scene.failed(1'b1, 0, 0);
    for (int p = 3; p < PIXELS; p++)
      scene.returns[3][p] = 0;
    run_flash(ended);
    wait_outputs_drained();
    if (model.model_frozen[3] || model.last_tested[3] != 3)
      fail("scene: slice 3 converged with three tested pixels");
    if (!ended)
      fail("scene: the pass did not end at ITER_LIMIT");

    // MIN_TESTED = 0 acts as 1: one passing pixel converges, none does not.
    // ITER_LIMIT = 0 acts as 1, and M0_MIN = 0 still needs a return.
    stall_profile = 1;
    writes.delete();
    writes.push_back({REG_MIN_TESTED, 16'd0});
    writes.push_back({REG_ITER_LIMIT, 16'd0});
    writes.push_back({REG_M0_MIN, 16'd0});
    write_registers(writes);
    send_packet(OP_PASS_START, 8'd0, 8'd0);
    scene.clear();
    scene.returns[0][17] = 16;
    for (int p = 0; p < PIXELS; p += 4)
      scene.returns[2][p] = 16;
    run_flash(ended);
    wait_outputs_drained();
    if (!ended)
      fail("scene: ITER_LIMIT = 0 did not end the pass after one flash");
    if (!model.model_frozen[0] || model.model_frozen[1] || model.last_tested[1] != 0)
      fail("scene: MIN_TESTED = 0 did not act as 1");
  endtask

  // ----------------------------------------------------------------------------
  // Test: windows that move below code 0
  // ----------------------------------------------------------------------------

  // With OFFSET_INIT at 0 and TARGET at 32 bins, a return below code 32 moves
  // its window below code 0, to an offset modulo 2^15. Every group must still
  // converge, with each window at its pixel's true start.
  task automatic test_window_wrap();
    logic [23:0] writes [$];
    stall_profile = 1;
    ev_gap_pct    = 0;
    rd_valid_pct  = 50;
    writes.push_back({REG_ITER_LIMIT, 16'd3});
    writes.push_back({REG_M0_MIN, 16'd8});
    writes.push_back({REG_MIN_TESTED, 16'd8});
    write_registers(writes);
    send_packet(OP_PASS_START, 8'd0, 8'd0);
    wait_link_idle("pass start");
    scene.low_codes();
    run_pass_flashes(3);
    wait_outputs_drained();
    if (model.last_converged != 8'hFF)
      fail($sformatf("windows below code 0: converged groups %08b, all expected", model.last_converged));
    for (int s = 0; s < SLICES; s++)
      for (int p = 0; p < PIXELS; p++)
        if (scene.returns[s][p] != 0 && model.model_offset[s][p] != 15'(scene.true_start[s][p]))
          fail($sformatf("slice %0d pixel %0d: offset %04h, true start %04h", s, p,
                         model.model_offset[s][p], 15'(scene.true_start[s][p])));
  endtask

  // ----------------------------------------------------------------------------
  // Tests: resets
  // ----------------------------------------------------------------------------

  task automatic reset_cal_now(int unsigned length);
    int unsigned done_before;
    done_before            = cal_resets_done;
    cal_reset_request = length;
    wait_cal_reset_done(done_before);
  endtask

  task automatic reset_rd_now(int unsigned length);
    int unsigned done_before;
    done_before           = rd_resets_done;
    rd_reset_request = length;
    wait_rd_reset_done(done_before);
  endtask

  task automatic reset_both_now(int unsigned length);
    int unsigned cal_before;
    int unsigned rd_before;
    cal_before        = cal_resets_done;
    rd_before         = rd_resets_done;
    cal_reset_request = length;
    rd_reset_request  = length;
    wait_cal_reset_done(cal_before);
    wait_rd_reset_done(rd_before);
  endtask

  // Arms a reset whose edge A falls delay cycles after an event of the
  // given kind, and waits for it to complete.
  task automatic reset_on_trigger(int unsigned kind, int unsigned count, int unsigned delay,
                                  int unsigned length, bit both);
    int unsigned done_before;
    done_before         = cal_resets_done;
    trigger_count  = count;
    trigger_delay  = delay;
    trigger_length = length;
    trigger_both   = both;
    trigger_kind   = kind;
    wait_cal_reset_done(done_before);
  endtask

  // A pass under way with hits streaming in COUNT
  task automatic start_busy_pass(int group);
    logic [23:0] writes [$];
    writes.push_back({REG_ITER_LIMIT, 16'd2});
    writes.push_back({REG_M0_MIN, 16'd8});
    write_registers(writes);
    send_packet(OP_PASS_START, 8'd0, 8'(group));
    send_packet(OP_FLASH_START, 8'd0, 8'd0);
    scene.busy();
    send_scene_hits();
    send_packet(OP_END_OF_FLASH, 8'd0, 8'd0);
  endtask

  task automatic test_reset_cal();
    stall_profile = 1;
    ev_gap_pct    = 0;
    rd_valid_pct  = 80;

    // In COUNT with hits streaming
    start_busy_pass(1);
    wait_cycles(150);
    reset_cal_now(4);

    // While PIXEL records go out
    start_busy_pass(0);
    reset_on_trigger(3, 40, 1, 4, 1'b0);

    // While the tables go out on wb_
    writes_then_pass_to_writeback();
    reset_on_trigger(2, 100, 2, 5, 1'b0);

    // Longer reset from the middle of COUNT, then a whole pass
    start_busy_pass(0);
    wait_cycles(40);
    reset_cal_now(9);
    mini_pass(1, 1);
  endtask

  task automatic writes_then_pass_to_writeback();
    logic [23:0] writes [$];
    writes.push_back({REG_ITER_LIMIT, 16'd1});
    write_registers(writes);
    send_packet(OP_PASS_START, 8'd0, 8'd0);
    send_packet(OP_FLASH_START, 8'd0, 8'd0);
    send_packet(OP_END_OF_FLASH, 8'd0, 8'd0);
  endtask

  // Starts from a random state when the simulator is asked for one
  task automatic test_reset_both();
    stall_profile = 1;
    ev_gap_pct    = 0;
    rd_valid_pct  = 100;
    start_busy_pass(1);
    wait_cycles(200);
    reset_both_now(4);
    start_busy_pass(0);
    reset_on_trigger(1, 1, 3, 4, 1'b1);
    mini_pass(1, 1);
  endtask

  // Resets at every cycle of a packet's expansion and around wb_ transfers
  task automatic test_reset_sweep();
    logic [14:0] offsets [PIXELS];
    logic [7:0]  row [CODES];
    logic [23:0] writes [$];
    stall_profile = 1;
    ev_gap_pct    = 0;
    rd_valid_pct  = 60;
    for (int delay = 1; delay <= 17; delay++) begin
      send_packet(OP_PASS_START, 8'd0, 8'(delay % 2));
      wait_link_idle("pass start");
      case (delay % 3)
        0: begin
          for (int p = 0; p < PIXELS; p++)
            offsets[p] = 15'(rng.next(STREAM_TEST));
          load_offsets(delay % 8, offsets);
        end
        1: begin
          for (int c = 0; c < CODES; c++)
            row[c] = 8'(rng.next(STREAM_TEST));
          load_width_row(delay % 8, delay, row);
        end
        default: begin
          writes.delete();
          for (int k = 0; k < 14; k++)
            writes.push_back({8'(1 + k % 10), 16'(rng.next(STREAM_TEST))});
          write_registers(writes);
        end
      endcase
      reset_on_trigger(1, 1, delay, 4, delay == 9);
    end
    for (int delay = 1; delay <= 2; delay++) begin
      writes_then_pass_to_writeback();
      reset_on_trigger(2, 1 + 17 * delay, delay, 4, 1'b0);
    end
    mini_pass(1, 1);
  endtask

  // ----------------------------------------------------------------------------
  // Test: hot codes
  // ----------------------------------------------------------------------------

  localparam int HOT_BEATS      = 32768;
  localparam int HOT_PIXEL_C1   = 13;
  localparam int HOT_PIXEL_C0   = 22;
  localparam int HOT_CODE_C1    = 5 * 32;
  localparam int HOT_CODE_LOW   = 7 * 32;
  localparam int HOT_CODE_HIGH  = 7 * 32 + 4;

  // Slice whose hot code of C1 sits in count lane 0, 1, 2 or 3 of its word
  localparam int HOT_SLICE_OF_LANE [4] = '{0, 7, 3, 5};

  // Two hot codes of one slice 1 pixel, in two words of C0, come as pairs on
  // one word and as pairs split over both. C0 keeps up with this load only
  // by merging into a youngest entry that waits alone in the queue. Without
  // that merge the link loses one cycle in every five beats.
  function automatic logic [47:0] hot_pair(int beat);
    logic [23:0] low;
    logic [23:0] high;
    low  = hit_word(1'b0, 1'b0, HOT_PIXEL_C0, HOT_CODE_LOW);
    high = hit_word(1'b0, 1'b0, HOT_PIXEL_C0, HOT_CODE_HIGH);
    case (beat % 5)
      2:       return {high, high};
      3:       return {high, low};
      default: return {low, low};
    endcase
  endfunction

  // One code in each of four slices takes both of that slice's link lanes in
  // every beat, 65,536 hits in all, so its count in C1 saturates on the last
  // write of the flash. The codes are 160 to 163 of pixel 13, which sit in
  // count lanes 0 to 3 of one word, because each lane has its own saturation
  // mux. N_MIN is set to 65,535, so n_ok of those pixels depends on the
  // saturated value.
  task automatic test_hot_codes();
    logic [23:0]  writes [$];
    logic [383:0] beat;
    logic [23:0]  hot [4];
    int           slice;
    longint       first;
    longint       beats;
    longint       cycles;
    stall_profile = 1;
    ev_gap_pct    = 0;
    rd_valid_pct  = 50;
    writes.push_back({REG_ITER_LIMIT, 16'd2});
    writes.push_back({REG_OFFSET_INIT, 16'd0});
    writes.push_back({REG_N_MIN, 16'hFFFF});
    write_registers(writes);
    send_packet(OP_PASS_START, 8'd0, 8'd0);
    send_packet(OP_FLASH_START, 8'd0, 8'd0);
    wait_link_idle("flash start");

    // Slice 1 in link lanes 2 and 3, each hot slice s in link lanes 2s and
    // 2s + 1, one beat a cycle
    for (int lane = 0; lane < 4; lane++)
      hot[lane] = hit_word(1'b0, 1'b0, HOT_PIXEL_C1, HOT_CODE_C1 + lane);
    first              = ev_beats + 1;
    measure_begin_beat = first + 100;
    measure_end_beat   = first + HOT_BEATS - 1;
    for (int i = 0; i < HOT_BEATS; i++) begin
      beat             = {16{LANE_EMPTY}};
      beat[2*24 +: 48] = hot_pair(i);
      for (int lane = 0; lane < 4; lane++)
        beat[HOT_SLICE_OF_LANE[lane]*48 +: 48] = {hot[lane], hot[lane]};
      send_beat(beat);
    end
    send_packet(OP_END_OF_FLASH, 8'd0, 8'd0);
    wait_flash_result();
    wait_outputs_drained();

    beats  = measure_end_beat - measure_begin_beat;
    cycles = measure_end_edge - measure_begin_edge;
    $display("INFO hot codes: %0d beats in %0d cycles", beats, cycles);
    if (cycles != beats)
      fail($sformatf("hot codes stalled the event link: %0d beats took %0d cycles", beats, cycles));
    for (int lane = 0; lane < 4; lane++) begin
      slice = HOT_SLICE_OF_LANE[lane];
      if (model.last_n[slice][HOT_PIXEL_C1] != 65535 || !model.last_n_ok[slice][HOT_PIXEL_C1])
        fail($sformatf("scene: the hot code of slice %0d did not saturate", slice));
    end
    if (model.model_state != MODEL_LOAD)
      fail("scene: the hot-code flash ended the pass");
  endtask
