// ------------------------------------------------------------------------------
// top_through.sv         Three-stage through bus on clk_rd
// ------------------------------------------------------------------------------

module top_through (
  input  logic         clk_rd,
  input  logic         port_rst,
  input  logic         mid_rst,
  input  logic         scan_en,
  input  logic         rd_in_valid,
  input  logic [255:0] rd_in_data,
  output logic         rd_out_valid,
  output logic [255:0] rd_out_data
);

  // ----------------------------------------------------------------------------
  // South stage
  // ----------------------------------------------------------------------------

  logic         south_valid;
  logic [255:0] south_data;
  logic         south_enable;
  logic         south_clk;

  assign south_enable = rd_in_valid | port_rst;

  tcal_clock_gate u_gate_south (
    .clk         (clk_rd),
    .enable      (south_enable),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  always_ff @(posedge clk_rd) begin
    if (port_rst)
      south_valid <= 1'b0;
    else
      south_valid <= rd_in_valid;
  end

  always_ff @(posedge south_clk) begin
    south_data <= rd_in_data;
  end

  // ----------------------------------------------------------------------------
  // Middle stage
  // ----------------------------------------------------------------------------

  logic         middle_valid;
  logic [255:0] middle_data;
  logic         middle_enable;
  logic         middle_clk;

  assign middle_enable = south_valid | mid_rst;

  tcal_clock_gate u_gate_middle (
    .clk         (clk_rd),
    .enable      (middle_enable),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge clk_rd) begin
    if (mid_rst)
      middle_valid <= 1'b0;
    else
      middle_valid <= south_valid;
  end

  always_ff @(posedge middle_clk) begin
    middle_data <= south_data;
  end

  // ----------------------------------------------------------------------------
  // North stage
  // ----------------------------------------------------------------------------

  logic north_enable;
  logic north_clk;

  assign north_enable = middle_valid | port_rst;

  tcal_clock_gate u_gate_north (
    .clk         (clk_rd),
    .enable      (north_enable),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  always_ff @(posedge clk_rd) begin
    if (port_rst)
      rd_out_valid <= 1'b0;
    else
      rd_out_valid <= middle_valid;
  end

  always_ff @(posedge north_clk) begin
    rd_out_data <= middle_data;
  end

endmodule
