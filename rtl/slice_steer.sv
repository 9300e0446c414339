// ------------------------------------------------------------------------------
// slice_steer.sv         Increment routing to the six bank queues
// ------------------------------------------------------------------------------

module slice_steer (
  input  logic                 clk_cal,
  input  logic                 rst,
  input  logic                 test_enable,

  input  logic [1:0]           hit_valid,
  input  logic [1:0]           hit_return,
  input  logic [1:0][5:0]      hit_pixel,
  input  logic [1:0][5:0]      hit_bin,
  input  logic [1:0][4:0]      hit_fine,
  input  logic [1:0]           hit_marked,
  input  logic                 mark_valid,
  output logic                 advance,

  output logic [5:0]           push_first,
  output logic                 push_first_barrier,
  output logic [5:0][7:0]      push_first_address,
  output logic [5:0][11:0]     push_first_hits,
  output logic [5:0][11:0]     push_first_marks,
  output logic [5:0]           push_second,
  output logic [7:0]           push_second_address,
  output logic [11:0]          push_second_hits,
  output logic [11:0]          push_second_marks,
  input  logic [5:0]           room_one,
  input  logic [5:0]           room_two
);

  // ----------------------------------------------------------------------------
  // Bank, word and lane of each hit
  // ----------------------------------------------------------------------------

  logic [1:0][5:0] bank;
  logic [1:0][7:0] address;
  logic [1:0][1:0] lane;
  logic            same_word;

  always_comb begin
    for (int hit = 0; hit < 2; hit++) begin
      if (hit_return[hit]) begin
        bank[hit]    = 6'b000001 << hit_pixel[hit][1:0];
        address[hit] = {hit_pixel[hit][5:2], hit_bin[hit][5:2]};
        lane[hit]    = hit_bin[hit][1:0];
      end
      else begin
        bank[hit]    = hit_pixel[hit][0] ? 6'b100000 : 6'b010000;
        address[hit] = {hit_pixel[hit][5:1], hit_fine[hit][4:2]};
        lane[hit]    = hit_fine[hit][1:0];
      end
    end
  end

  assign same_word = &hit_valid && bank[0] == bank[1] && address[0] == address[1];

  // ----------------------------------------------------------------------------
  // Steer register
  // ----------------------------------------------------------------------------

  logic            steer_clk;
  logic [1:0]      held_valid;
  logic            held_barrier;
  logic [1:0][5:0] held_bank;
  logic [1:0][7:0] held_address;
  logic [1:0][1:0] held_lane;
  logic [1:0]      held_marked;
  logic            held_same_word;

  tcal_clock_gate u_steer_gate (
    .clk         (clk_cal),
    .enable      (advance || rst),
    .test_enable (test_enable),
    .gated_clk   (steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    if (rst) begin
      held_valid   <= 2'b00;
      held_barrier <= 1'b0;
    end
    else begin
      held_valid   <= hit_valid;
      held_barrier <= mark_valid;
    end
  end

  always_ff @(posedge steer_clk) begin
    held_bank      <= bank;
    held_address   <= address;
    held_lane      <= lane;
    held_marked    <= hit_marked;
    held_same_word <= same_word;
  end

  // ----------------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------------

  // One hit adds one to its lane of the word. Two hits on one word form one
  // entry, and two on one bin add two to that lane.
  logic [1:0][11:0] single_hits;
  logic [1:0][11:0] single_marks;
  logic [11:0]      pair_hits;
  logic [11:0]      pair_marks;

  always_comb begin
    for (int hit = 0; hit < 2; hit++) begin
      single_hits[hit]  = 12'd1 << (3 * held_lane[hit]);
      single_marks[hit] = held_marked[hit] ? single_hits[hit] : 12'd0;
    end
    for (int field = 0; field < 4; field++) begin
      pair_hits[3*field +: 3]  = single_hits[0][3*field +: 3] + single_hits[1][3*field +: 3];
      pair_marks[3*field +: 3] = single_marks[0][3*field +: 3] + single_marks[1][3*field +: 3];
    end
  end

  // ----------------------------------------------------------------------------
  // Room and pushes
  // ----------------------------------------------------------------------------

  // A beat moves only when every queue it feeds has room for all its entries
  // before merging, so no queue is ever pushed past full.
  logic [5:0] to_first_hit;
  logic [5:0] to_second_hit;
  logic [5:0] needs_one;
  logic [5:0] needs_two;
  logic       occupied;
  logic       accept;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      to_first_hit[index]  = held_valid[0] && held_bank[0][index];
      to_second_hit[index] = held_valid[1] && held_bank[1][index];
    end
  end

  assign needs_one = to_first_hit | to_second_hit | {6{held_barrier}};
  assign needs_two = to_first_hit & to_second_hit & {6{!held_same_word}};
  assign occupied  = |held_valid || held_barrier;
  assign accept    = &((~needs_one | room_one) & (~needs_two | room_two));
  assign advance   = !occupied || accept;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      push_first[index]  = accept && needs_one[index];
      push_second[index] = accept && needs_two[index];

      if (held_barrier) begin
        push_first_address[index] = 8'd0;
        push_first_hits[index]    = 12'd0;
        push_first_marks[index]   = 12'd0;
      end
      else if (to_first_hit[index] && held_same_word) begin
        push_first_address[index] = held_address[0];
        push_first_hits[index]    = pair_hits;
        push_first_marks[index]   = pair_marks;
      end
      else if (to_first_hit[index]) begin
        push_first_address[index] = held_address[0];
        push_first_hits[index]    = single_hits[0];
        push_first_marks[index]   = single_marks[0];
      end
      else begin
        push_first_address[index] = held_address[1];
        push_first_hits[index]    = single_hits[1];
        push_first_marks[index]   = single_marks[1];
      end
    end
  end

  assign push_first_barrier  = held_barrier;
  assign push_second_address = held_address[1];
  assign push_second_hits    = single_hits[1];
  assign push_second_marks   = single_marks[1];

endmodule
