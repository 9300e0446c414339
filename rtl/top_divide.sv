// ------------------------------------------------------------------------------
// top_divide.sv          Iterative centroid and mean-square divider
// ------------------------------------------------------------------------------

module top_divide (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [23:0] m0,
  input  logic [27:0] m1,
  input  logic [33:0] m2,

  output logic        done,
  output logic [13:0] centroid,
  output logic [17:0] spread
);

  // Bins run from 0 to 63, so M1 < 64 M0 and M2 < 4096 M0 for every record a
  // slice can send. The quotients of M1 x 256 / M0 and M2 x 256 / M0 then fit
  // in 14 and 20 bits, and restoring division starts from the dividend's upper
  // part, which is already below M0.

  localparam int CENTROID_STEPS = 14;
  localparam int MEAN_STEPS     = 20;

  logic [23:0] divisor;
  logic        busy;
  logic [4:0]  step;
  logic        finish;

  // ----------------------------------------------------------------------------
  // Centroid, M1 x 256 / M0
  // ----------------------------------------------------------------------------

  logic [23:0] centroid_rem;
  logic [5:0]  centroid_bits;
  logic [13:0] centroid_q;
  logic [24:0] centroid_trial;
  logic [23:0] centroid_diff;
  logic        centroid_borrow;
  logic        centroid_fits;
  logic        centroid_run;

  assign centroid_run   = busy & !finish & (step < 5'(CENTROID_STEPS));
  assign centroid_trial = {centroid_rem, centroid_bits[5]};
  assign {centroid_borrow, centroid_diff} = {1'b0, centroid_trial[23:0]} - {1'b0, divisor};
  assign centroid_fits  = centroid_trial[24] | !centroid_borrow;

  always_ff @(posedge clk) begin
    if (start) begin
      centroid_rem  <= {2'b00, m1[27:6]};
      centroid_bits <= m1[5:0];
      centroid_q    <= 14'h0;
    end
    else if (centroid_run) begin
      centroid_rem  <= centroid_fits ? centroid_diff : centroid_trial[23:0];
      centroid_bits <= {centroid_bits[4:0], 1'b0};
      centroid_q    <= {centroid_q[12:0], centroid_fits};
    end
  end

  // ----------------------------------------------------------------------------
  // Centroid squared, one quotient bit behind
  // ----------------------------------------------------------------------------

  // With q' = 2q + b, q'^2 = 4q^2 + b(4q + 1), so the square follows the
  // quotient with one add per bit and no multiplier.
  logic [27:0] square;
  logic        square_run;

  always_ff @(posedge clk) begin
    if (rst | start)
      square_run <= 1'b0;
    else
      square_run <= centroid_run;
  end

  always_ff @(posedge clk) begin
    if (start)
      square <= 28'h0;
    else if (square_run)
      square <= {square[25:0], 2'b00} + (centroid_q[0] ? {13'h0, centroid_q[13:1], 2'b01} : 28'h0);
  end

  // ----------------------------------------------------------------------------
  // Mean square, M2 x 256 / M0
  // ----------------------------------------------------------------------------

  logic [23:0] mean_rem;
  logic [11:0] mean_bits;
  logic [19:0] mean_q;
  logic [24:0] mean_trial;
  logic [23:0] mean_diff;
  logic        mean_borrow;
  logic        mean_fits;
  logic        mean_run;

  assign mean_run   = busy & !finish;
  assign mean_trial = {mean_rem, mean_bits[11]};
  assign {mean_borrow, mean_diff} = {1'b0, mean_trial[23:0]} - {1'b0, divisor};
  assign mean_fits  = mean_trial[24] | !mean_borrow;

  always_ff @(posedge clk) begin
    if (start) begin
      mean_rem  <= {2'b00, m2[33:12]};
      mean_bits <= m2[11:0];
      mean_q    <= 20'h0;
    end
    else if (mean_run) begin
      mean_rem  <= mean_fits ? mean_diff : mean_trial[23:0];
      mean_bits <= {mean_bits[10:0], 1'b0};
      mean_q    <= {mean_q[18:0], mean_fits};
    end
  end

  // ----------------------------------------------------------------------------
  // Spread and control
  // ----------------------------------------------------------------------------

  logic [20:0] spread_raw;

  assign finish     = step == 5'(MEAN_STEPS);
  assign spread_raw = {1'b0, mean_q} - {1'b0, square[27:8]};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 5'd0;
    end
    else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      step <= 5'd0;
    end
    else if (finish) begin
      busy <= 1'b0;
      done <= 1'b1;
      step <= 5'd0;
    end
    else begin
      done <= 1'b0;
      if (busy)
        step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      divisor <= m0;
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      centroid <= centroid_q;
      if (spread_raw[20])
        spread <= 18'h0;
      else if (spread_raw[19:18] != 2'b00)
        spread <= 18'h3FFFF;
      else
        spread <= spread_raw[17:0];
    end
  end

endmodule
