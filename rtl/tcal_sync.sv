// ------------------------------------------------------------------------------
// tcal_sync.sv           Two-flop reset synchronizer with test bypass
// ------------------------------------------------------------------------------

module tcal_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // Both edges are resynchronized, so no register sees a reset change that is
  // asynchronous to its clock. These two flops stay off the scan chains.
  // test_mode holds the reset inactive at the first stage rather than muxing
  // the raw port past the flops, because a bypass mux let synthesis join the
  // raw reset to the synchronized one in a single gate.
  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n | test_mode;
    stage2_n <= stage1_n;
  end

  assign rst_out_n = stage2_n;

endmodule
