// ------------------------------------------------------------------------------
// top_word_fifo.sv       Receive buffer of a registered-ready slice stream
// ------------------------------------------------------------------------------

module top_word_fifo #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // slice side, ready launched from a flop
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  // head of the queue
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // ----------------------------------------------------------------------------
  // Credit
  // ----------------------------------------------------------------------------

  // The slice may send in cycle t when ready was high at its pins in t - 2, so
  // the words still to come are at most the ready cycles of the last two
  // cycles. Ready is raised only when the entries held, those two cycles and
  // the new one all fit.
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  ready_late;
  logic [COUNT_BITS+1:0] demand;

  assign count_next = count + COUNT_BITS'(in_valid) - COUNT_BITS'(out_pop);
  assign demand     = (COUNT_BITS+2)'(count_next) + (COUNT_BITS+2)'(in_ready)
                    + (COUNT_BITS+2)'(ready_late) + (COUNT_BITS+2)'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= '0;
      in_ready   <= 1'b0;
      ready_late <= 1'b0;
    end
    else begin
      count      <= count_next;
      in_ready   <= demand <= (COUNT_BITS+2)'(DEPTH);
      ready_late <= in_ready;
    end
  end

  // ----------------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------------

  // A word is written where the write pointer stands, so the slice's data pins
  // reach the entries without a select, and the head is read by pointer.
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0]        value [DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end
    else begin
      if (in_valid)
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (out_pop)
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry

    logic [WIDTH-1:0] entry;
    logic             load_enable;
    logic             entry_clk;

    assign load_enable = (in_valid & (write_pointer == POINTER_BITS'(index))) | rst;

    tcal_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign value[index] = entry;

  end

  assign out_valid = count != '0;
  assign out_data  = value[read_pointer];

endmodule
