// ------------------------------------------------------------------------------
// slice_reciprocal.sv    Iterative 2^30 / N for the code-density unit
// ------------------------------------------------------------------------------

module slice_reciprocal (
  input  logic        clk_cal,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        start,
  input  logic [20:0] divisor,
  output logic        done,
  output logic [26:0] quotient
);

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------

  // Divisors of 8 or less give 2^27 or more. The quotient saturates at
  // 2^27 - 1 instead, which leaves every width of the unit unchanged, because
  // any nonzero count then gives the 511 ceiling either way.
  logic       busy;
  logic [4:0] steps_left;
  logic       saturate;

  assign saturate = divisor <= 21'd8;

  always_ff @(posedge clk_cal) begin
    if (rst) begin
      busy       <= 1'b0;
      steps_left <= 5'd0;
      done       <= 1'b0;
    end
    else if (start) begin
      busy       <= !saturate;
      steps_left <= 5'd26;
      done       <= saturate;
    end
    else if (busy) begin
      steps_left <= steps_left - 5'd1;

      if (steps_left == 5'd0) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
    else begin
      done <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Restoring division
  // ----------------------------------------------------------------------------

  logic        data_clk;
  logic [20:0] divisor_hold;
  logic [20:0] remainder;
  logic [21:0] shifted;
  logic [21:0] difference;

  tcal_clock_gate u_data_gate (
    .clk         (clk_cal),
    .enable      (busy | start | rst),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  assign shifted    = {remainder, 1'b0};
  assign difference = shifted - {1'b0, divisor_hold};

  // Quotient bits 30 to 27 are zero for every divisor above 8, which leaves a
  // partial remainder of 8 before the first of the 27 steps.
  always_ff @(posedge data_clk) begin
    if (rst) begin
      divisor_hold <= 21'd0;
      remainder    <= 21'd0;
      quotient     <= 27'd0;
    end
    else if (start) begin
      divisor_hold <= divisor;
      remainder    <= 21'd8;
      quotient     <= saturate ? 27'h7FF_FFFF : 27'd0;
    end
    else if (busy) begin
      if (difference[21]) begin
        remainder <= shifted[20:0];
        quotient  <= {quotient[25:0], 1'b0};
      end
      else begin
        remainder <= difference[20:0];
        quotient  <= {quotient[25:0], 1'b1};
      end
    end
  end

endmodule
