// ------------------------------------------------------------------------------
// tb_top_ev_in.sv        Packet decoder, hit lanes and cfg_ at the slice pins
// ------------------------------------------------------------------------------

module tb_top_ev_in
  import tcal_pkg::*;
;

  logic         clk;
  logic         rst_cal_n;
  logic         ev_valid;
  logic         ev_ready;
  logic [383:0] ev_data;
  logic [15:0]  hit_valid;
  logic [383:0] hit_word;
  logic [7:0]   hit_mark;
  logic [7:0]   hit_ready;
  logic [7:0]   cfg_valid;
  logic [95:0]  cfg_addr;
  logic [255:0] cfg_wdata;
  int           errors = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // ----------------------------------------------------------------------------
  // Units under test
  // ----------------------------------------------------------------------------

  logic         cal_port_rst;
  logic         cal_rst;
  logic [3:0]   row_rst_n;
  logic         rd_port_rst;
  logic         rd_mid_rst;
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
  logic [15:0]  dropped_beats;
  logic [15:0]  dropped_packets;
  logic [13:0]  target;
  logic [13:0]  thresh_c;
  logic [8:0]   thresh_w;
  logic [7:0]   iter_limit;
  logic [15:0]  m0_min;
  logic [15:0]  n_min;
  logic [2:0]   gain_shift;
  logic [6:0]   min_tested;
  logic [14:0]  offset_init;
  logic [6:0]   last_pixel;
  logic         ctrl_grant;
  logic         wb_grant;

  top_reset u_reset (
    .clk_cal      (clk),
    .clk_rd       (clk),
    .rst_cal_n    (rst_cal_n),
    .rst_rd_n     (1'b1),
    .test_mode    (1'b0),
    .cal_port_rst (cal_port_rst),
    .cal_rst      (cal_rst),
    .row_rst_n    (row_rst_n),
    .rd_port_rst  (rd_port_rst),
    .rd_mid_rst   (rd_mid_rst)
  );

  top_ev_in u_ev_in (
    .clk             (clk),
    .rst             (cal_rst),
    .port_rst        (cal_port_rst),
    .scan_en         (1'b0),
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
    .counts_clear    (1'b0),
    .dropped_beats   (dropped_beats),
    .dropped_packets (dropped_packets)
  );

  top_hit_dist u_hit_dist (
    .clk          (clk),
    .row_rst      (~row_rst_n),
    .scan_en      (1'b0),
    .hit_send     (hit_send),
    .mark_send    (mark_send),
    .beat_lanes   (beat_lanes),
    .hit_valid    (hit_valid),
    .hit_word     (hit_word),
    .hit_mark     (hit_mark),
    .hit_ready    (hit_ready),
    .slices_ready (slices_ready)
  );

  top_cfg u_cfg (
    .clk            (clk),
    .rst            (cal_rst),
    .row_rst        (~row_rst_n),
    .scan_en        (1'b0),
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
    .ctrl_request   (1'b0),
    .ctrl_slices    (8'h00),
    .ctrl_addr      (12'h000),
    .ctrl_data      (32'h0),
    .ctrl_grant     (ctrl_grant),
    .wb_request     (1'b0),
    .wb_slices      (8'h00),
    .wb_addr        (12'h000),
    .wb_data        (32'h0),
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

  initial begin
    #20ms;
    $error("watchdog: decoder bench did not finish");
    $fatal(1);
  end

  // ----------------------------------------------------------------------------
  // Pass state stand-in
  // ----------------------------------------------------------------------------

  typedef enum int {S_IDLE, S_SETUP, S_LOAD, S_COUNT, S_PROCESS, S_WRITEBACK} state_t;

  state_t state;
  int     setup_cycles;
  int     writeback_cycles;
  logic   release_process;
  logic   release_writeback;

  assign in_idle        = state == S_IDLE;
  assign in_setup       = state == S_SETUP;
  assign in_load        = state == S_LOAD;
  assign in_count       = state == S_COUNT;
  assign in_process     = state == S_PROCESS;
  assign in_writeback   = state == S_WRITEBACK;
  assign writeback_next = (in_writeback && writeback_cycles != 0)
                        || (state == S_PROCESS && release_writeback);

  always @(posedge clk) begin
    if (cal_rst) begin
      state <= S_IDLE;
    end
    else begin
      case (state)
        S_IDLE:      if (pass_start) begin
                       state        <= S_SETUP;
                       setup_cycles <= $urandom_range(40, 3);
                     end
        S_SETUP:     if (setup_cycles == 0)
                       state <= S_LOAD;
                     else
                       setup_cycles <= setup_cycles - 1;
        S_LOAD:      if (flash_start)
                       state <= S_COUNT;
        S_COUNT:     if (end_of_flash)
                       state <= S_PROCESS;
        S_PROCESS:   if (release_process)
                       state <= S_LOAD;
                     else if (release_writeback) begin
                       state            <= S_WRITEBACK;
                       writeback_cycles <= $urandom_range(60, 5);
                     end
        S_WRITEBACK: if (writeback_cycles == 0)
                       state <= S_IDLE;
                     else
                       writeback_cycles <= writeback_cycles - 1;
        default:     state <= S_IDLE;
      endcase
    end
  end

  // PROCESS takes beats whatever the slices' room, except while a packet expands
  int process_quiet = 0;

  always @(negedge clk) begin
    if (in_writeback && ev_ready) begin
      $error("cycle %0d: ev_ready high in WRITEBACK", cycle);
      errors++;
    end
    process_quiet = (state == S_PROCESS && !u_ev_in.packet_busy && !release_writeback)
                  ? process_quiet + 1 : 0;
    if (process_quiet > 2 && !ev_ready) begin
      $error("cycle %0d: ev_ready low in PROCESS", cycle);
      errors++;
    end
  end

  // ----------------------------------------------------------------------------
  // Reference decoder
  // ----------------------------------------------------------------------------

  // Slice events in pin order: kind 0 hit, 1 mark, 2 cfg write
  typedef struct {
    int          kind;
    logic [1:0]  valid;
    logic [47:0] words;
    logic [11:0] addr;
    logic [31:0] data;
  } event_t;

  event_t      expect_events [8][$];
  state_t      ref_state = S_IDLE;
  int          ref_dropped_beats = 0;
  int          ref_dropped_packets = 0;
  logic [15:0] ref_regs [11];
  int          beats_taken = 0;
  int          hits_sent = 0;

  function automatic void reference_reset();
    ref_state           = S_IDLE;
    ref_dropped_beats   = 0;
    ref_dropped_packets = 0;
    ref_regs            = '{16'h0, 16'h2000, 16'h00C0, 16'h0008, 16'h0010, 16'h0040,
                            16'h0100, 16'h0002, 16'h0008, 16'h0000, 16'h007F};
    for (int s = 0; s < 8; s++)
      expect_events[s].delete();
  endfunction

  function automatic void push_cfg(input int s, input logic [11:0] addr, input logic [31:0] data);
    event_t e;
    e.kind  = 2;
    e.valid = 2'b00;
    e.words = '0;
    e.addr  = addr;
    e.data  = data;
    expect_events[s].push_back(e);
  endfunction

  function automatic logic [23:0] lane_of(input logic [383:0] beat, input int k);
    return beat[24*k +: 24];
  endfunction

  function automatic void reference(input logic [383:0] beat);
    logic [7:0] opcode;
    logic [7:0] slice;
    logic [7:0] argument;
    logic       legal;
    beats_taken++;
    if (lane_of(beat, 0) != LANE_PACKET) begin
      if (ref_state != S_COUNT) begin
        ref_dropped_beats++;
        return;
      end
      for (int s = 0; s < 8; s++) begin
        event_t e;
        e.kind  = 0;
        e.valid = {lane_of(beat, 2*s+1) != LANE_EMPTY, lane_of(beat, 2*s) != LANE_EMPTY};
        e.words = {lane_of(beat, 2*s+1), lane_of(beat, 2*s)};
        e.addr  = '0;
        e.data  = '0;
        if (e.valid != 2'b00) begin
          expect_events[s].push_back(e);
          hits_sent++;
        end
      end
      return;
    end
    opcode   = lane_of(beat, 1)[23:16];
    slice    = lane_of(beat, 1)[15:8];
    argument = lane_of(beat, 1)[7:0];
    case (opcode)
      OP_REG_WRITE:    legal = 1'b1;
      OP_PASS_START:   legal = ref_state == S_IDLE && argument < 2;
      OP_OFFSET_LOAD:  legal = ref_state == S_LOAD && slice < 8;
      OP_WIDTH_LOAD:   legal = ref_state == S_LOAD && slice < 8;
      OP_FLASH_START:  legal = ref_state == S_LOAD;
      OP_END_OF_FLASH: legal = ref_state == S_COUNT;
      default:         legal = 1'b0;
    endcase
    if (!legal) begin
      ref_dropped_packets++;
      return;
    end
    case (opcode)
      OP_REG_WRITE: begin
        for (int k = 2; k < 16; k++) begin
          logic [7:0]  addr;
          logic [15:0] data;
          addr = lane_of(beat, k)[23:16];
          data = lane_of(beat, k)[15:0];
          if (addr >= 8'h01 && addr <= 8'h0A)
            ref_regs[addr] = data;
          for (int s = 0; s < 8; s++) begin
            case (addr)
              REG_M0_MIN:     push_cfg(s, CFG_M0_MIN, {16'h0, data});
              REG_N_MIN:      push_cfg(s, CFG_N_MIN, {16'h0, data});
              REG_GAIN_SHIFT: push_cfg(s, CFG_GAIN_SHIFT, {16'h0, data});
              REG_LAST_PIXEL: push_cfg(s, CFG_LAST_PIXEL, {16'h0, data});
              default:        ;
            endcase
          end
        end
      end
      OP_PASS_START: begin
        ref_state = S_LOAD;
      end
      OP_OFFSET_LOAD: begin
        for (int k = 2; k < 16 && !frozen[slice[2:0]]; k++) begin
          logic [23:0] lane;
          lane = lane_of(beat, k);
          if (lane[23] && lane[22:16] < 64)
            push_cfg(int'(slice), 12'h100 + 12'(lane[21:16]), {17'h0, lane[14:0]});
        end
      end
      OP_WIDTH_LOAD: begin
        logic [263:0] row;
        logic [6:0]   pixel;
        pixel = lane_of(beat, 2)[6:0];
        for (int k = 0; k < 11; k++)
          row[24*k +: 24] = lane_of(beat, 3 + k);
        if (pixel < 64 && !frozen[slice[2:0]]) begin
          for (int w = 0; w < 8; w++)
            push_cfg(int'(slice), 12'h200 + 12'(pixel) * 8 + 12'(w), row[32*w +: 32]);
        end
      end
      OP_FLASH_START: begin
        for (int s = 0; s < 8; s++)
          push_cfg(s, CFG_COMMAND, {28'h0, CMD_ARM});
        ref_state = S_COUNT;
      end
      default: begin
        for (int s = 0; s < 8; s++) begin
          event_t e;
          e.kind  = 1;
          e.valid = 2'b00;
          e.words = '0;
          e.addr  = '0;
          e.data  = '0;
          expect_events[s].push_back(e);
        end
        ref_state = S_PROCESS;
      end
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Slice pins
  // ----------------------------------------------------------------------------

  int   cycle = 0;
  logic ready_history [8][int];
  int   ready_change = 10;
  int   observed = 0;
  logic checking = 1'b1;

  always @(negedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if ($urandom_range(99) < ready_change)
        hit_ready[s] = !hit_ready[s];
    end
  end

  function automatic void compare(input int s, input event_t seen);
    event_t want;
    if (expect_events[s].size() == 0) begin
      $error("cycle %0d slice %0d: unexpected event kind %0d", cycle, s, seen.kind);
      errors++;
      return;
    end
    want = expect_events[s].pop_front();
    if (seen.kind != want.kind || seen.valid != want.valid
        || (seen.kind == 0 && ((seen.valid[0] && seen.words[23:0] != want.words[23:0])
                               || (seen.valid[1] && seen.words[47:24] != want.words[47:24])))
        || (seen.kind == 2 && (seen.addr != want.addr || seen.data != want.data))) begin
      $error("cycle %0d slice %0d: saw kind %0d valid %b words %h addr %h data %h, expected kind %0d valid %b words %h addr %h data %h",
             cycle, s, seen.kind, seen.valid, seen.words, seen.addr, seen.data,
             want.kind, want.valid, want.words, want.addr, want.data);
      errors++;
    end
    observed++;
  endfunction

  always @(posedge clk) begin
    cycle++;
    for (int s = 0; s < 8; s++)
      ready_history[s][cycle] = hit_ready[s];
    if (checking && !cal_rst) begin
      for (int s = 0; s < 8; s++) begin
        event_t seen;
        int     round_trip;
        round_trip = 3 + 2 * (s / 2);
        if (cfg_valid[s]) begin
          seen.kind  = 2;
          seen.valid = 2'b00;
          seen.words = '0;
          seen.addr  = cfg_addr[12*s +: 12];
          seen.data  = cfg_wdata[32*s +: 32];
          compare(s, seen);
        end
        if (hit_valid[2*s +: 2] != 2'b00 || hit_mark[s]) begin
          seen.kind  = hit_mark[s] ? 1 : 0;
          seen.valid = hit_valid[2*s +: 2];
          seen.words = hit_word[48*s +: 48];
          seen.addr  = '0;
          seen.data  = '0;
          if (hit_mark[s] && hit_valid[2*s +: 2] != 2'b00) begin
            $error("cycle %0d slice %0d: mark beat with hits", cycle, s);
            errors++;
          end
          compare(s, seen);
          if (round_trip > HIT_SKID || !ready_history[s].exists(cycle - round_trip)
              || !ready_history[s][cycle - round_trip]) begin
            $error("cycle %0d slice %0d: beat without hit_ready %0d cycles before", cycle, s, round_trip);
            errors++;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Event link driver
  // ----------------------------------------------------------------------------

  logic [383:0] offer [$];
  int           offer_gap = 20;
  int           busy_run = 0;
  int           busy_longest = 0;
  int           accepted_in_window = 0;

  always @(posedge clk) begin
    if (ev_valid && ev_ready) begin
      reference(ev_data);
      void'(offer.pop_front());
      accepted_in_window++;
    end
    // cycles spent waiting for setup or for slice room are not expansion
    if (u_ev_in.packet_busy && !in_setup && !(u_ev_in.op_end_of_flash && !u_ev_in.all_ready_q)) begin
      busy_run++;
      if (busy_run > busy_longest)
        busy_longest = busy_run;
    end
    else if (!u_ev_in.packet_busy) begin
      busy_run = 0;
    end
    if (u_ev_in.packet_busy && ev_ready) begin
      $error("cycle %0d: ev_ready high while a packet expands", cycle);
      errors++;
    end
  end

  always @(negedge clk) begin
    if (ev_valid && offer.size() > 0) begin
      ev_data = offer[0];
    end
    else if (offer.size() > 0 && $urandom_range(99) >= offer_gap) begin
      ev_valid = 1'b1;
      ev_data  = offer[0];
    end
    else begin
      ev_valid = 1'b0;
      ev_data  = {16{24'h5A5A5A}};
    end
  end

  // ev_valid drops only after its transfer
  always @(posedge clk) begin
    if (ev_valid && ev_ready)
      #1 ev_valid = (offer.size() > 0) && ($urandom_range(99) >= offer_gap);
  end

  // ----------------------------------------------------------------------------
  // Beats and packets
  // ----------------------------------------------------------------------------

  function automatic logic [23:0] random_lane();
    int pick;
    pick = $urandom_range(9);
    if (pick < 3)
      return LANE_EMPTY;
    if (pick == 3)
      return LANE_PACKET;
    return 24'($urandom);
  endfunction

  function automatic logic [383:0] hit_beat();
    logic [383:0] beat;
    for (int k = 0; k < 16; k++)
      beat[24*k +: 24] = random_lane();
    if (beat[23:0] == LANE_PACKET)
      beat[23:0] = LANE_EMPTY;
    return beat;
  endfunction

  function automatic logic [383:0] packet(input logic [7:0] opcode, input logic [7:0] slice,
                                          input logic [7:0] argument);
    logic [383:0] beat;
    beat           = '0;
    beat[23:0]     = LANE_PACKET;
    beat[47:24]    = {opcode, slice, argument};
    for (int k = 2; k < 16; k++)
      beat[24*k +: 24] = 24'($urandom);
    return beat;
  endfunction

  function automatic logic [383:0] reg_write_packet();
    logic [383:0] beat;
    beat = packet(OP_REG_WRITE, 8'h00, 8'h00);
    for (int k = 2; k < 16; k++)
      beat[24*k + 16 +: 8] = 8'($urandom_range(12));
    return beat;
  endfunction

  function automatic logic [383:0] offset_packet(input logic [7:0] slice);
    logic [383:0] beat;
    beat = packet(OP_OFFSET_LOAD, slice, 8'h00);
    for (int k = 2; k < 16; k++)
      beat[24*k + 15] = 1'b0;
    return beat;
  endfunction

  function automatic logic [383:0] width_packet(input logic [7:0] slice, input logic [6:0] pixel);
    logic [383:0] beat;
    beat          = packet(OP_WIDTH_LOAD, slice, 8'h00);
    beat[54:48]   = pixel;
    return beat;
  endfunction

  task automatic settle();
    int quiet = 0;
    while (offer.size() > 0 || quiet < 40) begin
      @(posedge clk);
      quiet = (offer.size() > 0 || u_ev_in.packet_busy) ? 0 : quiet + 1;
    end
  endtask

  task automatic check_state(input string label);
    if (ref_state != state) begin
      $error("%s: state %s, reference %s", label, state.name(), ref_state.name());
      errors++;
    end
    for (int s = 0; s < 8; s++) begin
      if (expect_events[s].size() != 0) begin
        $error("%s: slice %0d still expects %0d events", label, s, expect_events[s].size());
        errors++;
      end
    end
    if (dropped_beats != 16'(ref_dropped_beats) || dropped_packets != 16'(ref_dropped_packets)) begin
      $error("%s: dropped %0d beats and %0d packets, expected %0d and %0d", label,
             dropped_beats, dropped_packets, ref_dropped_beats, ref_dropped_packets);
      errors++;
    end
    if (target != ref_regs[1][13:0] || thresh_c != ref_regs[2][13:0] || thresh_w != ref_regs[3][8:0]
        || iter_limit != ref_regs[4][7:0] || m0_min != ref_regs[5] || n_min != ref_regs[6]
        || gain_shift != ref_regs[7][2:0] || min_tested != ref_regs[8][6:0]
        || offset_init != ref_regs[9][14:0] || last_pixel != ref_regs[10][6:0]) begin
      $error("%s: top registers differ from the reference", label);
      errors++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Reset timing at ev_ready
  // ----------------------------------------------------------------------------

  int   reset_a = -1;
  int   reset_r = -1;
  logic rst_seen_prev = 1'b1;

  always @(posedge clk) begin
    if (!rst_cal_n && rst_seen_prev)
      reset_a = cycle;
    if (rst_cal_n && !rst_seen_prev)
      reset_r = cycle;
    rst_seen_prev = rst_cal_n;
  end

  always @(negedge clk) begin
    // after edge n the pins show what edge n launched
    if (reset_a > 0 && cycle >= reset_a + 2 && (reset_r < reset_a || cycle <= reset_r + 1) && ev_ready) begin
      $error("cycle %0d: ev_ready high inside the reset (A=%0d R=%0d)", cycle, reset_a, reset_r);
      errors++;
    end
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    rst_cal_n       = 1'b0;
    ev_valid        = 1'b0;
    ev_data         = '0;
    hit_ready       = 8'hFF;
    release_process   = 1'b0;
    release_writeback = 1'b0;
    frozen            = 8'h00;
    reference_reset();
    repeat (6) @(posedge clk);
    #2 rst_cal_n = 1'b1;
    repeat (12) @(posedge clk);

    // IDLE: hits dropped, loads and flashes illegal, registers written
    for (int i = 0; i < 5; i++)
      offer.push_back(hit_beat());
    offer.push_back(offset_packet(8'h02));
    offer.push_back(packet(OP_FLASH_START, 8'h00, 8'h00));
    offer.push_back(packet(OP_END_OF_FLASH, 8'h00, 8'h00));
    offer.push_back(packet(8'h07, 8'h00, 8'h00));
    offer.push_back(packet(8'h00, 8'h00, 8'h00));
    offer.push_back(reg_write_packet());
    offer.push_back(reg_write_packet());
    settle();
    check_state("idle");

    // PASS_START, then loads in LOAD
    offer.push_back(packet(OP_PASS_START, 8'h00, 8'h02));
    offer.push_back(packet(OP_PASS_START, 8'h00, 8'h01));
    offer.push_back(offset_packet(8'h03));
    offer.push_back(offset_packet(8'h09));
    offer.push_back(width_packet(8'h05, 7'd10));
    offer.push_back(width_packet(8'h06, 7'd70));
    offer.push_back(width_packet(8'h07, 7'd63));
    offer.push_back(packet(OP_PASS_START, 8'h00, 8'h00));
    offer.push_back(hit_beat());
    settle();
    check_state("load");

    // two flashes with hits, register writes amid them and late hits
    for (int flash = 0; flash < 2; flash++) begin
      offer.push_back(packet(OP_FLASH_START, 8'h00, 8'h00));
      for (int i = 0; i < 300; i++) begin
        offer.push_back(hit_beat());
        if (i % 97 == 50)
          offer.push_back(reg_write_packet());
      end
      offer.push_back(packet(OP_END_OF_FLASH, 8'h00, 8'h00));
      for (int i = 0; i < 10; i++)
        offer.push_back(hit_beat());
      offer.push_back(reg_write_packet());
      offer.push_back(packet(OP_FLASH_START, 8'h00, 8'h00));
      settle();
      check_state("process");
      @(negedge clk);
      release_process = 1'b1;
      @(negedge clk);
      release_process = 1'b0;
      ref_state       = S_LOAD;
      ready_change    = 30;
      frozen          = 8'b0010_1000;
      offer.push_back(offset_packet(8'h03));
      offer.push_back(width_packet(8'h05, 7'd12));
      offer.push_back(offset_packet(8'h04));
    end

    // full rate with every slice ready
    ready_change = 0;
    hit_ready    = 8'hFF;
    offer_gap    = 0;
    offer.push_back(packet(OP_FLASH_START, 8'h00, 8'h00));
    settle();
    accepted_in_window = 0;
    for (int i = 0; i < 200; i++)
      offer.push_back(hit_beat());
    repeat (201) @(posedge clk);
    if (accepted_in_window < 199) begin
      $error("only %0d of 200 back-to-back hit beats taken in 201 cycles", accepted_in_window);
      errors++;
    end
    settle();
    check_state("full rate");

    // write-back holds the link, then IDLE takes the next pass
    offer.push_back(packet(OP_END_OF_FLASH, 8'h00, 8'h00));
    settle();
    @(negedge clk);
    release_writeback = 1'b1;
    @(negedge clk);
    release_writeback = 1'b0;
    ref_state         = S_IDLE;
    frozen            = 8'h00;
    offer.push_back(hit_beat());
    offer.push_back(packet(OP_PASS_START, 8'h00, 8'h00));
    settle();
    check_state("after write-back");

    // a reset in mid-traffic, at the minimum length
    ready_change = 20;
    offer_gap    = 10;
    for (int i = 0; i < 100; i++)
      offer.push_back(hit_beat());
    repeat (30) @(posedge clk);
    checking = 1'b0;
    #3 rst_cal_n = 1'b0;
    repeat (4) @(posedge clk);
    #3 rst_cal_n = 1'b1;
    @(posedge clk);
    offer.delete();
    #1 ev_valid = 1'b0;
    repeat (12) @(posedge clk);
    reference_reset();
    checking = 1'b1;
    offer.push_back(reg_write_packet());
    offer.push_back(packet(OP_PASS_START, 8'h00, 8'h00));
    offer.push_back(packet(OP_FLASH_START, 8'h00, 8'h00));
    for (int i = 0; i < 50; i++)
      offer.push_back(hit_beat());
    offer.push_back(packet(OP_END_OF_FLASH, 8'h00, 8'h00));
    settle();
    check_state("after reset");

    $display("tb_top_ev_in: %0d beats taken, %0d slice events, longest expansion %0d cycles",
             beats_taken, observed, busy_longest);
    if (busy_longest > 16) begin
      $error("a packet expanded for %0d cycles", busy_longest);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "tb_top_ev_in: FAIL, %0d errors", errors);
    $display("tb_top_ev_in: PASS");
    $finish;
  end

endmodule
