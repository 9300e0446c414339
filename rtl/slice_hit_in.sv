// ------------------------------------------------------------------------------
// slice_hit_in.sv        Hit pin register, hit FIFO and hit_ready
// ------------------------------------------------------------------------------

module slice_hit_in
  import tcal_pkg::*;
(
  input  logic        clk_cal,
  input  logic        rst,
  input  logic        test_enable,

  input  logic [1:0]  hit_valid,
  // The spare bit of each hit word has no use and is not captured
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] hit_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hit_mark,
  output logic        hit_ready,

  output logic        beat_valid,
  output logic [1:0]  beat_hit,
  output logic [45:0] beat_lanes,
  output logic        beat_mark,
  input  logic        beat_take
);

  localparam int DEPTH    = 32;
  localparam int CAPACITY = DEPTH + 1;
  localparam int WIDTH    = 49;

  // A beat sent on the last cycle of ready high arrives up to HIT_SKID cycles
  // later, and the beats at the pin inputs and in the pin register are not yet
  // counted, so ready needs room for HIT_SKID + 2 beats.
  localparam int READY_LIMIT = CAPACITY - HIT_SKID - 2;

  // ----------------------------------------------------------------------------
  // Pin register
  // ----------------------------------------------------------------------------

  logic [1:0]  pin_hit;
  logic [45:0] pin_word;
  logic        pin_mark;
  logic        pin_beat;

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      pin_hit  <= 2'b00;
      pin_mark <= 1'b0;
    end
    else begin
      pin_hit  <= hit_valid;
      pin_mark <= hit_mark;
    end
  end

  always_ff @(posedge clk_cal) begin
    pin_word <= {hit_word[47], hit_word[45:24], hit_word[23], hit_word[21:0]};
  end

  assign pin_beat = |pin_hit || pin_mark;

  // A mark beat carries no hit
  logic [WIDTH-1:0] pin_entry;

  assign pin_entry = {pin_mark, pin_hit & {2{!pin_mark}}, pin_word};

  // ----------------------------------------------------------------------------
  // FIFO pointers
  // ----------------------------------------------------------------------------

  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [5:0] stored;
  logic       head_load;
  logic       head_valid_next;
  logic [5:0] stored_next;
  logic [5:0] occupancy_next;

  assign head_load       = (!beat_valid || beat_take) && stored != 6'd0;
  assign head_valid_next = head_load || (beat_valid && !beat_take);
  assign stored_next     = stored + {5'd0, pin_beat} - {5'd0, head_load};
  assign occupancy_next  = stored_next + {5'd0, head_valid_next};

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      stored        <= 6'd0;
      beat_valid    <= 1'b0;
      hit_ready     <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + {4'd0, pin_beat};
      read_pointer  <= read_pointer + {4'd0, head_load};
      stored        <= stored_next;
      beat_valid    <= head_valid_next;
      hit_ready     <= occupancy_next <= 6'(READY_LIMIT);
    end
  end

  // ----------------------------------------------------------------------------
  // FIFO entries
  // ----------------------------------------------------------------------------

  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    tcal_clock_gate u_gate (
      .clk         (clk_cal),
      .enable      ((pin_beat && write_pointer == 5'(index)) || rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= pin_entry;
    end

    assign entry[index] = value;
  end

  // ----------------------------------------------------------------------------
  // Head register
  // ----------------------------------------------------------------------------

  logic head_clk;

  tcal_clock_gate u_head_gate (
    .clk         (clk_cal),
    .enable      (head_load || rst),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {beat_mark, beat_hit, beat_lanes} <= entry[read_pointer];
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_cal) begin
    if (!rst) begin
      assert (!(pin_beat && stored == 6'(DEPTH) && !head_load));
    end
  end

endmodule
