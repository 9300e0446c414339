// ------------------------------------------------------------------------------
// top_gather.sv          Round-robin gather of slice records and tables
// ------------------------------------------------------------------------------

module top_gather
  import tcal_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // slice pins, slice s in bits 32s+31:32s
  input  logic [7:0]   mom_valid,
  output logic [7:0]   mom_ready,
  input  logic [255:0] mom_data,
  input  logic [7:0]   mom_last,
  input  logic [7:0]   tbl_valid,
  output logic [7:0]   tbl_ready,
  input  logic [255:0] tbl_data,
  input  logic [7:0]   tbl_last,

  // record words, one record or one last word at a time
  output logic         word_valid,
  input  logic         word_ready,
  output logic [2:0]   word_slice,
  output logic [1:0]   word_index,
  output logic         word_last,
  output logic [31:0]  word_data,

  // table words of the slice being read back
  input  logic [2:0]   table_slice,
  output logic         table_valid,
  input  logic         table_ready,
  output logic [31:0]  table_data,
  output logic         table_last
);

  // ----------------------------------------------------------------------------
  // Record buffers, one per slice
  // ----------------------------------------------------------------------------

  logic [7:0]  head_valid;
  logic [32:0] head [8];
  logic [7:0]  pop;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    top_word_fifo #(
      .DEPTH (2),
      .WIDTH (33)
    ) u_buffer (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (mom_valid[slice]),
      .in_data   ({mom_last[slice], mom_data[32*slice +: 32]}),
      .in_ready  (mom_ready[slice]),
      .out_valid (head_valid[slice]),
      .out_data  (head[slice]),
      .out_pop   (pop[slice])
    );
  end

  // ----------------------------------------------------------------------------
  // Arbiter
  // ----------------------------------------------------------------------------

  // A slice keeps the grant until its record's fourth word or a last word, so
  // the words of one record leave together. Grants are one-hot, and the slices
  // after the last grant are kept as a mask, to keep the pick short.
  logic        locked;
  logic [7:0]  current;
  logic [7:0]  after;
  logic [1:0]  index;
  logic [7:0]  head_last;
  logic [7:0]  waiting_after;
  logic [7:0]  first_after;
  logic [7:0]  first_any;
  logic [7:0]  pick;
  logic [7:0]  grant;
  logic        take;
  logic        unit_end;
  logic [2:0]  grant_slice;
  logic [32:0] granted_head;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_last
    assign head_last[slice] = head[slice][32];
  end

  // lowest waiting slice after the last grant, else lowest waiting slice
  assign waiting_after = head_valid & after;
  assign first_after   = waiting_after & (~waiting_after + 8'd1);
  assign first_any     = head_valid & (~head_valid + 8'd1);
  assign pick          = (waiting_after != 8'h00) ? first_after : first_any;

  assign grant    = locked ? current : pick;
  assign take     = ((grant & head_valid) != 8'h00) & (!word_valid | word_ready);
  assign unit_end = ((grant & head_last) != 8'h00) | (index == 2'd3);
  assign pop      = take ? grant : 8'h00;

  always_comb begin
    grant_slice  = 3'd0;
    granted_head = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      grant_slice  = grant_slice | (grant[slice] ? 3'(slice) : 3'd0);
      granted_head = granted_head | (grant[slice] ? head[slice] : 33'h0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      locked  <= 1'b0;
      current <= 8'h80;
      after   <= 8'hFF;
      index   <= 2'd0;
    end
    else if (take) begin
      locked  <= !unit_end;
      current <= grant;
      after   <= ~((grant << 1) - 8'd1);
      index   <= unit_end ? 2'd0 : index + 2'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Word register
  // ----------------------------------------------------------------------------

  logic word_enable;
  logic word_clk;

  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else if (take)
      word_valid <= 1'b1;
    else if (word_ready)
      word_valid <= 1'b0;
  end

  assign word_enable = take | rst;

  tcal_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_slice <= grant_slice;
    word_index <= index;
    word_last  <= granted_head[32];
    word_data  <= granted_head[31:0];
  end

  // ----------------------------------------------------------------------------
  // Table buffer, shared by the slices
  // ----------------------------------------------------------------------------

  // Only the slice being read back gets tbl_ready, so one buffer serves all
  // eight. Four entries keep the read-back stream at one word a cycle.
  logic        table_ready_any;
  logic [32:0] table_head;

  top_word_fifo #(
    .DEPTH (4),
    .WIDTH (33)
  ) u_table_buffer (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (tbl_valid[table_slice]),
    .in_data   ({tbl_last[table_slice], tbl_data[32*table_slice +: 32]}),
    .in_ready  (table_ready_any),
    .out_valid (table_valid),
    .out_data  (table_head),
    .out_pop   (table_valid & table_ready)
  );

  always_comb begin
    tbl_ready              = 8'h00;
    tbl_ready[table_slice] = table_ready_any;
  end

  assign table_last = table_head[32];
  assign table_data = table_head[31:0];

endmodule
