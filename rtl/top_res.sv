// ------------------------------------------------------------------------------
// top_res.sv             Result records on the res_ link
// ------------------------------------------------------------------------------

module top_res
  import tcal_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,

  // record fields from the convergence unit
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [3:0]  rec_type,
  input  logic [2:0]  rec_slice,
  input  logic [6:0]  rec_pixel,
  input  logic [7:0]  rec_iteration,
  input  logic        rec_m0_ok,
  input  logic        rec_n_ok,
  input  logic [13:0] rec_centroid,
  input  logic [17:0] rec_spread,
  input  logic [10:0] rec_worst,
  input  logic        rec_passed,
  input  logic [7:0]  rec_frozen,
  input  logic [23:0] rec_marked,
  input  logic [23:0] rec_outside,
  input  logic [7:0]  rec_group,

  // drop counts, cleared as PASS_DONE leaves
  input  logic [15:0] dropped_beats,
  input  logic [15:0] dropped_packets,
  output logic        counts_clear,

  // pins
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
);

  // ----------------------------------------------------------------------------
  // Record formats
  // ----------------------------------------------------------------------------

  logic [5:0]  iteration_short;
  logic [8:0]  worst_short;
  logic [63:0] record;

  assign iteration_short = (rec_iteration > 8'd63) ? 6'h3F : rec_iteration[5:0];
  assign worst_short     = (rec_worst > 11'd511) ? 9'h1FF : rec_worst[8:0];

  always_comb begin
    case (rec_type)
      RES_PIXEL:
        record = {RES_PIXEL, rec_slice, rec_pixel, iteration_short, rec_m0_ok, rec_n_ok,
                  rec_centroid, rec_spread, worst_short, rec_passed};
      RES_READY:
        record = {RES_READY, rec_iteration, 44'h0, rec_frozen};
      RES_GROUP:
        record = {RES_GROUP, rec_slice, rec_frozen[rec_slice], rec_iteration, rec_marked,
                  rec_outside};
      default:
        record = {RES_PASS_DONE, rec_group, 4'h0, rec_frozen, dropped_beats, dropped_packets,
                  8'h00};
    endcase
  end

  assign counts_clear = rec_valid & rec_ready & (rec_type == RES_PASS_DONE);

  // ----------------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------------

  top_out_pair #(
    .WIDTH (64)
  ) u_pins (
    .clk       (clk),
    .rst       (rst),
    .port_rst  (port_rst),
    .scan_en   (scan_en),
    .in_valid  (rec_valid),
    .in_ready  (rec_ready),
    .in_data   (record),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  (res_data)
  );

endmodule
