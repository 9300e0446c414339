// ------------------------------------------------------------------------------
// tb_bank_model.sv       Bank stand-in for the maintenance port
// ------------------------------------------------------------------------------

module tb_bank_model (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  ready_mode,
  input  logic        mnt_valid,
  input  logic [7:0]  mnt_addr,
  output logic        mnt_ready,
  output logic        mnt_rvalid,
  output logic [63:0] mnt_rdata,

  input  logic        barrier,
  input  logic        bank_clear,
  output logic        bank_clear_busy,
  output logic        bank_idle,
  output logic        bank_drained,
  input  logic        bank_release,
  input  logic        stats_clear,
  output logic [15:0] marked_count
);

  // ----------------------------------------------------------------------------
  // Contents and access log
  // ----------------------------------------------------------------------------

  logic [63:0] words [256];
  int          reads [256];
  int          accesses;

  // ----------------------------------------------------------------------------
  // Ready pattern
  // ----------------------------------------------------------------------------

  // Mode 0 takes an access every cycle, mode 1 at random and mode 2 every
  // second cycle. No mode holds ready low for two cycles in a row, which is
  // the slowest rate a bank guarantees.
  always_ff @(posedge clk) begin
    if (rst) begin
      mnt_ready <= 1'b1;
    end
    else begin
      case (ready_mode)
        2'd1:    mnt_ready <= !mnt_ready || ($urandom_range(1) == 1);
        2'd2:    mnt_ready <= !mnt_ready;
        default: mnt_ready <= 1'b1;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Read and clear, two cycles from access to data
  // ----------------------------------------------------------------------------

  logic       stage_valid;
  logic [7:0] stage_addr;
  logic       held_valid;
  logic [7:0] held_addr;

  always @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      mnt_rvalid  <= 1'b0;
      held_valid  <= 1'b0;
    end
    else begin
      stage_valid <= mnt_valid && mnt_ready;
      stage_addr  <= mnt_addr;
      mnt_rvalid  <= stage_valid;
      held_valid  <= mnt_valid && !mnt_ready;
      held_addr   <= mnt_addr;

      if (stage_valid) begin
        mnt_rdata          <= words[stage_addr];
        words[stage_addr]  <= 64'd0;
        reads[stage_addr]  <= reads[stage_addr] + 1;
        accesses           <= accesses + 1;
      end

      if (held_valid && (!mnt_valid || mnt_addr != held_addr)) begin
        $error("bank: access withdrawn or changed before it was taken");
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Clear, barrier and marked count
  // ----------------------------------------------------------------------------

  // The bench pulses barrier when the end-of-flash mark reaches this bank.
  // Release pops it, and the bank turns idle one to four cycles later.
  // Between ARM and the barrier the bank is neither idle nor drained.
  int clear_cycles;
  int release_delay;
  int releases;
  int clears;

  always @(posedge clk) begin
    if (rst) begin
      bank_clear_busy <= 1'b0;
      bank_idle       <= 1'b1;
      bank_drained    <= 1'b0;
      marked_count    <= 16'd0;
      clear_cycles    <= 0;
      release_delay   <= 0;
    end
    else begin
      if (bank_clear) begin
        if (!bank_idle || bank_clear_busy) begin
          $error("bank: clear while not idle");
        end
        bank_clear_busy <= 1'b1;
        clear_cycles    <= 256 + $urandom_range(40);
        clears          <= clears + 1;
      end
      else if (clear_cycles > 1) begin
        clear_cycles <= clear_cycles - 1;
      end
      else if (clear_cycles == 1) begin
        clear_cycles    <= 0;
        bank_clear_busy <= 1'b0;
        for (int address = 0; address < 256; address++) begin
          words[address] <= 64'd0;
        end
      end

      if (barrier) begin
        bank_idle    <= 1'b0;
        bank_drained <= 1'b1;
      end

      if (bank_release) begin
        if (!bank_drained) begin
          $error("bank: release without a barrier");
        end
        bank_drained  <= 1'b0;
        release_delay <= 1 + $urandom_range(3);
        releases      <= releases + 1;
      end
      else if (release_delay > 1) begin
        release_delay <= release_delay - 1;
      end
      else if (release_delay == 1) begin
        release_delay <= 0;
        bank_idle     <= 1'b1;
      end

      // Hits may be queued from ARM until the barrier
      if (stats_clear) begin
        marked_count <= 16'd0;
        bank_idle    <= 1'b0;
      end

      if (mnt_valid && !(bank_drained || (bank_idle && release_delay == 0))) begin
        $error("bank: maintenance access while neither idle nor drained");
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Bench access
  // ----------------------------------------------------------------------------

  function automatic void clear_log();
    for (int address = 0; address < 256; address++) begin
      reads[address] = 0;
    end
    accesses = 0;
    clears   = 0;
    releases = 0;
  endfunction

endmodule
