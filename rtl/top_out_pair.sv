// ------------------------------------------------------------------------------
// top_out_pair.sv        Output and spare register of a pin link
// ------------------------------------------------------------------------------

module top_out_pair #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,
  input  logic             scan_en,

  // from the unit, ready launched from a flop
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // pins
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The pin's ready reaches only the output flops' enables, one gate each.
  // A word taken while the output is stalled waits in the spare register, and
  // in_ready is the spare register's empty flag.
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_take;
  logic             out_enable;
  logic             out_clk;
  logic             spare_enable;
  logic             spare_clk;

  assign in_ready = !spare_valid;
  assign in_take  = in_valid & !spare_valid;

  // ----------------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (port_rst)
      out_valid <= 1'b0;
    else
      out_valid <= (out_valid & !out_ready) | spare_valid | in_take;
  end

  assign out_enable = !out_valid | out_ready | rst;

  tcal_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  // ----------------------------------------------------------------------------
  // Spare register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      spare_valid <= 1'b0;
    else
      spare_valid <= out_valid & !out_ready & (spare_valid | in_take);
  end

  assign spare_enable = in_take | rst;

  tcal_clock_gate u_gate_spare (
    .clk         (clk),
    .enable      (spare_enable),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
