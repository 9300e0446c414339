// ------------------------------------------------------------------------------
// fakeram7_64x256.v      Behavioural model of the 64x256 SRAM macro
// ------------------------------------------------------------------------------

module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // A write cycle reads the old word. Without ce_in the output is unknown,
  // as in the kit's own model, so no design may rely on it holding.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
