// ------------------------------------------------------------------------------
// slice_stream_out.sv    Word FIFO and pin flops of one slice stream
// ------------------------------------------------------------------------------

module slice_stream_out #(
  parameter int DEPTH = 4
) (
  input  logic                     clk_cal,
  input  logic                     rst,

  input  logic                     push,
  input  logic [31:0]              push_data,
  input  logic                     push_last,
  output logic [$clog2(DEPTH):0]   used,

  output logic                     link_valid,
  output logic [31:0]              link_data,
  output logic                     link_last,
  input  logic                     link_ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // ----------------------------------------------------------------------------
  // Ready pin
  // ----------------------------------------------------------------------------

  // A word may leave in cycle t only when ready was high at the pin in cycle
  // t - 2: the pin flop gives t - 1, and the valid flop below gives t.
  logic ready_pin;

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      ready_pin <= 1'b0;
    end
    else begin
      ready_pin <= link_ready;
    end
  end

  // ----------------------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------------------

  logic [32:0]             entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    pop;

  assign pop = ready_pin && used != '0;

  always_ff @(posedge clk_cal) begin
    if (push) begin
      entries[write_pointer] <= {push_last, push_data};
    end
  end

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end

      if (push && !pop) begin
        used <= used + 1'b1;
      end
      else if (pop && !push) begin
        used <= used - 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Output pins
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      link_valid <= 1'b0;
      link_data  <= 32'd0;
      link_last  <= 1'b0;
    end
    else if (pop) begin
      link_valid <= 1'b1;
      link_data  <= entries[read_pointer][31:0];
      link_last  <= entries[read_pointer][32];
    end
    else begin
      link_valid <= 1'b0;
      link_last  <= 1'b0;
    end
  end

endmodule
