// ------------------------------------------------------------------------------
// top_ev_in.sv           Event link pins and packet decoder
// ------------------------------------------------------------------------------

module top_ev_in
  import tcal_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,

  // event link
  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [383:0] ev_data,

  // every slice had room
  input  logic         slices_ready,

  // pass state
  input  logic         in_idle,
  input  logic         in_setup,
  input  logic         in_load,
  input  logic         in_count,
  input  logic         in_process,
  input  logic         in_writeback,
  input  logic         writeback_next,
  input  logic [7:0]   frozen,

  // beats up the spine
  output logic         hit_send,
  output logic         mark_send,
  output logic [383:0] beat_lanes,

  // pass commands
  output logic         pass_start,
  output logic [7:0]   pass_group,
  output logic         flash_start,
  output logic         end_of_flash,

  // top register writes
  output logic         reg_write,
  output logic [7:0]   reg_addr,
  output logic [15:0]  reg_data,

  // slice writes
  output logic         cfg_request,
  output logic         cfg_busy,
  output logic [7:0]   cfg_slices,
  output logic [11:0]  cfg_addr,
  output logic [31:0]  cfg_data,
  input  logic         cfg_grant,

  // drop counts
  input  logic         counts_clear,
  output logic [15:0]  dropped_beats,
  output logic [15:0]  dropped_packets
);

  // ----------------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------------

  // Ready is launched from a flop, so a beat can land behind a packet before
  // the decoder has seen it. The pin register then holds that beat while the
  // packet expands, and ready stays low until the expansion ends.
  logic         ready_q;
  logic         pin_valid;
  logic [383:0] pin_data;
  logic         pin_enable;
  logic         pin_clk;
  logic         pin_packet;
  logic         pin_go;
  logic         all_ready_q;
  logic         packet_busy;
  logic         packet_load;
  logic         packet_done;
  logic         packet_busy_next;

  assign ev_ready = ready_q;

  always_ff @(posedge clk) begin
    if (port_rst)
      pin_valid <= 1'b0;
    else if (ready_q)
      pin_valid <= ev_valid;
    else if (pin_go)
      pin_valid <= 1'b0;
  end

  assign pin_enable = ready_q | rst;

  tcal_clock_gate u_gate_pin (
    .clk         (clk),
    .enable      (pin_enable),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= ev_data;
  end

  // ----------------------------------------------------------------------------
  // Beat steering
  // ----------------------------------------------------------------------------

  logic beat_drop;

  always_ff @(posedge clk) begin
    if (rst)
      all_ready_q <= 1'b0;
    else
      all_ready_q <= slices_ready;
  end

  assign pin_packet = pin_data[23:0] == LANE_PACKET;
  assign pin_go     = pin_valid & !packet_busy & !in_writeback & (pin_packet | !in_count | all_ready_q);
  assign hit_send   = pin_go & !pin_packet & in_count;
  assign beat_drop  = pin_go & !pin_packet & !in_count;

  assign beat_lanes = pin_data;

  // ----------------------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------------------

  // A beat taken now sits in the pin register in the next cycle and must be
  // able to leave it then, so ready looks at the next packet and pass states
  // and at the next value of the registered slice readiness. PROCESS drops
  // hit beats and leads to COUNT only through a packet, so it needs no room.
  // A PASS_START holds ready low from the edge that takes it until it reaches
  // the decoder, so that no beat is taken behind it before SETUP.
  logic pass_start_taken;
  logic pass_start_waits;

  assign packet_load      = pin_go & pin_packet;
  assign packet_busy_next = !rst & ((packet_busy & !packet_done) | packet_load);
  assign pass_start_taken = ev_valid & ready_q & (ev_data[23:0] == LANE_PACKET)
                          & (ev_data[47:40] == OP_PASS_START);
  assign pass_start_waits = pin_valid & pin_packet & (pin_data[47:40] == OP_PASS_START);

  always_ff @(posedge clk) begin
    if (port_rst)
      ready_q <= 1'b0;
    else
      ready_q <= !packet_busy_next & !writeback_next & (slices_ready | in_process)
               & !pass_start_taken & !pass_start_waits;
  end

  // ----------------------------------------------------------------------------
  // Packet register
  // ----------------------------------------------------------------------------

  logic [3:0]   step;
  logic [7:0]   opcode;
  logic [7:0]   slice;
  logic [7:0]   argument;
  logic [335:0] lanes;
  logic         packet_enable;
  logic         packet_clk;
  logic         step_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_busy <= 1'b0;
      step        <= 4'd0;
    end
    else if (packet_load) begin
      packet_busy <= 1'b1;
      step        <= 4'd0;
    end
    else if (packet_done) begin
      packet_busy <= 1'b0;
      step        <= 4'd0;
    end
    else if (step_done) begin
      step        <= step + 4'd1;
    end
  end

  assign packet_enable = packet_load | rst;

  tcal_clock_gate u_gate_packet (
    .clk         (clk),
    .enable      (packet_enable),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    opcode   <= pin_data[47:40];
    slice    <= pin_data[39:32];
    argument <= pin_data[31:24];
    lanes    <= pin_data[383:48];
  end

  // ----------------------------------------------------------------------------
  // Packet decode
  // ----------------------------------------------------------------------------

  logic        op_reg_write;
  logic        op_pass_start;
  logic        op_offset_load;
  logic        op_width_load;
  logic        op_flash_start;
  logic        op_end_of_flash;
  logic        slice_exists;
  logic        slice_frozen;
  logic        base_fits;
  logic        legal;
  logic        first;
  logic        illegal;
  logic        active;
  logic [23:0] lane;
  logic [7:0]  lane_addr;
  logic [6:0]  load_pixel;
  logic        load_write;
  logic [6:0]  width_pixel;
  logic [31:0] width_word;
  logic        forward;
  logic [11:0] forward_addr;
  logic        last_lane;
  logic        last_word;
  logic [7:0]  slice_select;

  assign op_reg_write    = opcode == OP_REG_WRITE;
  assign op_pass_start   = opcode == OP_PASS_START;
  assign op_offset_load  = opcode == OP_OFFSET_LOAD;
  assign op_width_load   = opcode == OP_WIDTH_LOAD;
  assign op_flash_start  = opcode == OP_FLASH_START;
  assign op_end_of_flash = opcode == OP_END_OF_FLASH;

  // A load for a slice that does not exist counts as a dropped packet, one
  // for a frozen group is taken and ignored
  assign slice_exists = slice[7:3] == 5'd0;
  assign slice_frozen = frozen[slice[2:0]];
  assign base_fits    = (32'(argument) * PIXELS) < 128;

  assign legal = op_reg_write
               | (op_pass_start & in_idle & base_fits)
               | (op_offset_load & in_load & slice_exists)
               | (op_width_load & in_load & slice_exists)
               | (op_flash_start & in_load)
               | (op_end_of_flash & in_count);

  assign first   = step == 4'd0;
  assign illegal = packet_busy & first & !legal;
  assign active  = packet_busy & (!first | legal);

  // Lane of this step, lanes 2-15 of the packet for steps 0-13
  assign lane = lanes[24*step +: 24];

  // REG_WRITE
  assign lane_addr = lane[23:16];

  always_comb begin
    forward      = 1'b1;
    forward_addr = CFG_M0_MIN;
    case (lane_addr)
      REG_M0_MIN:     forward_addr = CFG_M0_MIN;
      REG_N_MIN:      forward_addr = CFG_N_MIN;
      REG_GAIN_SHIFT: forward_addr = CFG_GAIN_SHIFT;
      REG_LAST_PIXEL: forward_addr = CFG_LAST_PIXEL;
      default:        forward      = 1'b0;
    endcase
  end

  // OFFSET_LOAD
  assign load_pixel = lane[22:16];
  assign load_write = lane[23] & !load_pixel[6];

  // WIDTH_LOAD, row bits 24k+23:24k in lane 3+k
  assign width_pixel = lanes[6:0];
  assign width_word  = lanes[24 + 32*step[2:0] +: 32];

  assign last_lane = step == 4'd13;
  assign last_word = step == 4'd7;

  always_comb begin
    slice_select             = 8'h00;
    slice_select[slice[2:0]] = 1'b1;
  end

  // ----------------------------------------------------------------------------
  // Expansion
  // ----------------------------------------------------------------------------

  logic last_step;

  always_comb begin
    cfg_request = 1'b0;
    cfg_slices  = 8'hFF;
    cfg_addr    = CFG_COMMAND;
    cfg_data    = 32'h0;
    step_done   = 1'b0;
    last_step   = 1'b0;
    pass_start  = 1'b0;
    flash_start = 1'b0;
    mark_send   = 1'b0;

    if (illegal) begin
      step_done = 1'b1;
      last_step = 1'b1;
    end
    else if (active) begin
      if (op_reg_write) begin
        cfg_request = forward;
        cfg_addr    = forward_addr;
        cfg_data    = {16'h0, lane[15:0]};
        step_done   = !forward | cfg_grant;
        last_step   = last_lane;
      end
      else if (op_offset_load) begin
        cfg_request = load_write & !slice_frozen;
        cfg_slices  = slice_select;
        cfg_addr    = CFG_OFFSET_SET | {6'd0, load_pixel[5:0]};
        cfg_data    = {17'h0, lane[14:0]};
        step_done   = !load_write | slice_frozen | cfg_grant;
        last_step   = slice_frozen | last_lane;
      end
      else if (op_width_load) begin
        cfg_request = !width_pixel[6] & !slice_frozen;
        cfg_slices  = slice_select;
        cfg_addr    = CFG_WIDTH_ROW | {3'd0, width_pixel[5:0], step[2:0]};
        cfg_data    = width_word;
        step_done   = width_pixel[6] | slice_frozen | cfg_grant;
        last_step   = width_pixel[6] | slice_frozen | last_word;
      end
      else if (op_flash_start) begin
        cfg_request = 1'b1;
        cfg_data    = {28'h0, CMD_ARM};
        step_done   = cfg_grant;
        last_step   = 1'b1;
        flash_start = cfg_grant;
      end
      else if (op_end_of_flash) begin
        mark_send   = all_ready_q;
        step_done   = all_ready_q;
        last_step   = 1'b1;
      end
      else if (op_pass_start) begin
        // PASS_START holds the decoder until every slice is set up
        pass_start  = first;
        step_done   = first | !in_setup;
        last_step   = !first;
      end
    end
  end

  assign packet_done  = step_done & last_step;
  assign cfg_busy     = packet_busy;
  assign end_of_flash = mark_send;
  assign pass_group   = argument;

  assign reg_write = active & op_reg_write & step_done & (lane_addr != 8'h00);
  assign reg_addr  = lane_addr;
  assign reg_data  = lane[15:0];

  // ----------------------------------------------------------------------------
  // Drop counts
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_beats   <= 16'h0;
      dropped_packets <= 16'h0;
    end
    else begin
      if (counts_clear)
        dropped_beats <= {15'h0, beat_drop};
      else if (beat_drop & (dropped_beats != 16'hFFFF))
        dropped_beats <= dropped_beats + 16'h1;

      if (counts_clear)
        dropped_packets <= {15'h0, illegal};
      else if (illegal & (dropped_packets != 16'hFFFF))
        dropped_packets <= dropped_packets + 16'h1;
    end
  end

endmodule
