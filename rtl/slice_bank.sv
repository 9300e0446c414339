// ------------------------------------------------------------------------------
// slice_bank.sv          Read-modify-write pipeline of one histogram bank
// ------------------------------------------------------------------------------

module slice_bank (
  input  logic        clk_cal,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        push_first,
  input  logic        push_first_barrier,
  input  logic [7:0]  push_first_address,
  input  logic [11:0] push_first_hits,
  input  logic [11:0] push_first_marks,
  input  logic        push_second,
  input  logic [7:0]  push_second_address,
  input  logic [11:0] push_second_hits,
  input  logic [11:0] push_second_marks,
  output logic        room_one,
  output logic        room_two,

  input  logic        bank_clear,
  output logic        bank_clear_busy,
  output logic        bank_idle,
  output logic        bank_drained,
  input  logic        bank_release,
  input  logic        stats_clear,
  output logic [15:0] marked_count,

  input  logic        mnt_valid,
  input  logic [7:0]  mnt_addr,
  output logic        mnt_ready,
  output logic        mnt_rvalid,
  output logic [63:0] mnt_rdata
);

  localparam int DEPTH = 4;
  localparam int LANES = 4;

  // ----------------------------------------------------------------------------
  // Queue state
  // ----------------------------------------------------------------------------

  logic [DEPTH-1:0] entry_barrier;
  logic [7:0]       entry_address [DEPTH];
  logic [11:0]      entry_hits    [DEPTH];
  logic [11:0]      entry_marks   [DEPTH];
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [2:0]       fill;

  logic             head_barrier;
  logic [7:0]       head_address;
  logic [11:0]      head_hits;
  logic [11:0]      head_marks;

  assign head_barrier = entry_barrier[read_pointer];
  assign head_address = entry_address[read_pointer];
  assign head_hits    = entry_hits[read_pointer];
  assign head_marks   = entry_marks[read_pointer];

  // ----------------------------------------------------------------------------
  // Pipeline state
  // ----------------------------------------------------------------------------

  logic        stage1_valid;
  logic        stage1_forward;
  logic [7:0]  stage1_address;
  logic [11:0] stage1_hits;
  logic [11:0] stage1_marks;

  logic        stage2_valid;
  logic        stage2_forward;
  logic [7:0]  stage2_address;
  logic [11:0] stage2_hits;
  logic [11:0] stage2_marks;

  logic        access_enable;
  logic        access_write;
  logic        access_maintenance;
  logic [7:0]  access_address;
  logic [63:0] access_wdata;
  logic [63:0] sram_rdata;

  logic        clear_busy;
  logic [8:0]  clear_count;

  // ----------------------------------------------------------------------------
  // Port schedule
  // ----------------------------------------------------------------------------

  // A read placed in the access register reserves the port two cycles later
  // for its write, so the port is free only with stage 2 empty. A maintenance
  // read is followed at once by its zero write.
  logic slot_free;
  logic maintenance_read;
  logic clear_write;
  logic maintenance_take;
  logic issue;
  logic release_pop;
  logic pop;

  assign maintenance_read = access_enable && !access_write && access_maintenance;
  assign slot_free        = !stage2_valid && !maintenance_read;

  assign bank_idle    = fill == 3'd0 && !stage1_valid && !stage2_valid;
  assign bank_drained = fill != 3'd0 && head_barrier && !stage1_valid && !stage2_valid;

  assign clear_write      = clear_busy && !clear_count[8] && slot_free;
  assign mnt_ready        = slot_free && !clear_busy && (bank_idle || bank_drained);
  assign maintenance_take = mnt_valid && mnt_ready;
  assign issue            = slot_free && !clear_busy && fill != 3'd0 && !head_barrier;
  assign release_pop      = bank_release && fill != 3'd0 && head_barrier;
  assign pop              = issue || release_pop;

  assign bank_clear_busy = clear_busy;

  // ----------------------------------------------------------------------------
  // Merge and append
  // ----------------------------------------------------------------------------

  // The youngest entry takes a merge only if it stays in the queue this cycle
  // and every lane count can still grow by two.
  logic [1:0]  youngest;
  logic        youngest_room;
  logic        youngest_open;
  logic        merge_first;
  logic        merge_second;
  logic        append_first;
  logic        append_second;
  logic [1:0]  second_slot;
  logic [11:0] merge_hits;
  logic [11:0] merge_marks;

  assign youngest = write_pointer - 2'd1;

  always_comb begin
    youngest_room = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (entry_hits[youngest][3*lane+2] && entry_hits[youngest][3*lane+1]) begin
        youngest_room = 1'b0;
      end
    end
  end

  assign youngest_open = fill > {2'd0, pop} && !entry_barrier[youngest] && youngest_room;

  assign merge_first   = push_first && !push_first_barrier && youngest_open
                         && push_first_address == entry_address[youngest];
  assign merge_second  = push_second && youngest_open
                         && push_second_address == entry_address[youngest];
  assign append_first  = push_first && !merge_first;
  assign append_second = push_second && !merge_second;
  assign second_slot   = write_pointer + {1'b0, append_first};

  assign merge_hits  = merge_first ? push_first_hits : push_second_hits;
  assign merge_marks = merge_first ? push_first_marks : push_second_marks;

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      fill          <= 3'd0;
    end
    else begin
      read_pointer  <= read_pointer + {1'b0, pop};
      write_pointer <= write_pointer + {1'b0, append_first} + {1'b0, append_second};
      fill          <= fill - {2'd0, pop} + {2'd0, append_first} + {2'd0, append_second};
    end
  end

  // ----------------------------------------------------------------------------
  // Queue entries
  // ----------------------------------------------------------------------------

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        write_merge;
    logic        write_first;
    logic        write_second;
    logic        entry_clk;
    logic        barrier;
    logic [7:0]  address;
    logic [11:0] hits;
    logic [11:0] marks;

    assign write_merge  = (merge_first || merge_second) && youngest == 2'(index);
    assign write_first  = append_first && write_pointer == 2'(index);
    assign write_second = append_second && second_slot == 2'(index);

    tcal_clock_gate u_gate (
      .clk         (clk_cal),
      .enable      (write_merge || write_first || write_second || rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_first) begin
        barrier <= push_first_barrier;
        address <= push_first_address;
        hits    <= push_first_hits;
        marks   <= push_first_marks;
      end
      else if (write_second) begin
        barrier <= 1'b0;
        address <= push_second_address;
        hits    <= push_second_hits;
        marks   <= push_second_marks;
      end
      else begin
        for (int lane = 0; lane < LANES; lane++) begin
          hits[3*lane +: 3]  <= hits[3*lane +: 3] + merge_hits[3*lane +: 3];
          marks[3*lane +: 3] <= marks[3*lane +: 3] + merge_marks[3*lane +: 3];
        end
      end
    end

    assign entry_barrier[index] = barrier;
    assign entry_address[index] = address;
    assign entry_hits[index]    = hits;
    assign entry_marks[index]   = marks;
  end

  // The steer judges room from the fill before any pop or merge
  assign room_one = fill < 3'(DEPTH);
  assign room_two = fill < 3'(DEPTH - 1);

  // ----------------------------------------------------------------------------
  // Stages 1 and 2
  // ----------------------------------------------------------------------------

  logic stage_clk;

  tcal_clock_gate u_stage_gate (
    .clk         (clk_cal),
    .enable      (issue || stage1_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end
    else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  // An entry issued right behind one for the same word reads the word before
  // that write lands, so it is marked to take the access register instead.
  always_ff @(posedge stage_clk) begin
    stage1_forward <= stage1_valid && stage1_address == head_address;
    stage1_address <= head_address;
    stage1_hits    <= head_hits;
    stage1_marks   <= head_marks;
    stage2_forward <= stage1_forward;
    stage2_address <= stage1_address;
    stage2_hits    <= stage1_hits;
    stage2_marks   <= stage1_marks;
  end

  // ----------------------------------------------------------------------------
  // Count update
  // ----------------------------------------------------------------------------

  // Revision A adds the hit count only, so a marked word counts once.
  logic [63:0] old_word;
  logic [3:0]  increment [LANES];
  logic [16:0] lane_sum  [LANES];
  logic [63:0] new_word;

  assign old_word = stage2_forward ? access_wdata : sram_rdata;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      increment[lane] = {1'b0, stage2_hits[3*lane +: 3]};
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum[lane]          = {1'b0, old_word[16*lane +: 16]} + {13'd0, increment[lane]};
      new_word[16*lane +: 16] = lane_sum[lane][16] ? 16'hFFFF : lane_sum[lane][15:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Access register
  // ----------------------------------------------------------------------------

  logic wdata_clk;
  logic next_write;

  assign next_write = stage2_valid || maintenance_read || clear_write;

  tcal_clock_gate u_wdata_gate (
    .clk         (clk_cal),
    .enable      (next_write || rst),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      access_enable      <= 1'b0;
      access_write       <= 1'b0;
      access_maintenance <= 1'b0;
    end
    else begin
      access_enable      <= next_write || maintenance_take || issue;
      access_write       <= next_write;
      access_maintenance <= !next_write && maintenance_take;
    end
  end

  always_ff @(posedge clk_cal) begin
    if (stage2_valid) begin
      access_address <= stage2_address;
    end
    else if (maintenance_read) begin
      access_address <= access_address;
    end
    else if (clear_write) begin
      access_address <= clear_count[7:0];
    end
    else if (maintenance_take) begin
      access_address <= mnt_addr;
    end
    else begin
      access_address <= head_address;
    end
  end

  always_ff @(posedge wdata_clk) begin
    access_wdata <= stage2_valid ? new_word : 64'd0;
  end

  tcal_sram_256x64 u_sram (
    .clk        (clk_cal),
    .enable     (access_enable),
    .write      (access_write),
    .address    (access_address),
    .write_data (access_wdata),
    .read_data  (sram_rdata)
  );

  // ----------------------------------------------------------------------------
  // Maintenance read data
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      mnt_rvalid <= 1'b0;
    end
    else begin
      mnt_rvalid <= maintenance_read;
    end
  end

  assign mnt_rdata = sram_rdata;

  // ----------------------------------------------------------------------------
  // Clear
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      clear_busy  <= 1'b0;
      clear_count <= 9'd0;
    end
    else if (bank_clear) begin
      clear_busy  <= 1'b1;
      clear_count <= 9'd0;
    end
    else if (clear_count[8]) begin
      clear_busy  <= 1'b0;
      clear_count <= 9'd0;
    end
    else if (clear_write) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Marked words
  // ----------------------------------------------------------------------------

  logic [4:0]  marks_total;
  logic [16:0] marked_sum;

  always_comb begin
    marks_total = 5'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      marks_total = marks_total + {2'd0, stage2_marks[3*lane +: 3]};
    end
  end

  assign marked_sum = {1'b0, marked_count} + {12'd0, marks_total};

  always_ff @(posedge clk_cal) begin
    if (rst || stats_clear) begin
      marked_count <= 16'd0;
    end
    else if (stage2_valid) begin
      marked_count <= marked_sum[16] ? 16'hFFFF : marked_sum[15:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  // The steer pushes only into room it has seen, and two entries of one push
  // are always for different words.
  always_ff @(posedge clk_cal) begin
    if (!rst) begin
      assert (!push_first || room_one);
      assert (!push_second || room_two);
      assert (!push_second || push_first);
      assert (!(push_first && push_second) || push_first_address != push_second_address);
      assert (!(push_second && push_first_barrier));
    end
  end

endmodule
