// ------------------------------------------------------------------------------
// top_reset.sv           Reset synchronizers and reset pipelines
// ------------------------------------------------------------------------------

module top_reset (
  input  logic       clk_cal,
  input  logic       clk_rd,
  input  logic       rst_cal_n,
  input  logic       rst_rd_n,
  input  logic       test_mode,
  output logic       cal_port_rst,
  output logic       cal_rst,
  output logic [3:0] row_rst_n,
  output logic       rd_port_rst,
  output logic       rd_mid_rst
);

  // ----------------------------------------------------------------------------
  // clk_cal domain
  // ----------------------------------------------------------------------------

  logic cal_sync_n;

  tcal_sync u_sync_cal (
    .clk       (clk_cal),
    .rst_in_n  (rst_cal_n),
    .test_mode (test_mode),
    .rst_out_n (cal_sync_n)
  );

  // Port valid and ready flops
  assign cal_port_rst = !cal_sync_n;

  // Top logic, one stage behind the ports
  always_ff @(posedge clk_cal) begin
    cal_rst <= !cal_sync_n;
  end

  // Slice rows and their spine stages, one stage per row
  always_ff @(posedge clk_cal) begin
    row_rst_n[0] <= cal_sync_n;
    row_rst_n[1] <= row_rst_n[0];
    row_rst_n[2] <= row_rst_n[1];
    row_rst_n[3] <= row_rst_n[2];
  end

  // ----------------------------------------------------------------------------
  // clk_rd domain
  // ----------------------------------------------------------------------------

  logic rd_sync_n;

  tcal_sync u_sync_rd (
    .clk       (clk_rd),
    .rst_in_n  (rst_rd_n),
    .test_mode (test_mode),
    .rst_out_n (rd_sync_n)
  );

  // South and north stages hold port flops
  assign rd_port_rst = !rd_sync_n;

  // Middle stage
  always_ff @(posedge clk_rd) begin
    rd_mid_rst <= !rd_sync_n;
  end

endmodule
