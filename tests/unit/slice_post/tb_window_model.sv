// ------------------------------------------------------------------------------
// tb_window_model.sv     Offset store stand-in of the window
// ------------------------------------------------------------------------------

module tb_window_model (
  input  logic        clk,
  input  logic        off_we,
  input  logic        off_add,
  input  logic        off_init,
  input  logic [6:0]  off_addr,
  input  logic [14:0] off_wdata,
  input  logic [6:0]  off_raddr,
  output logic [14:0] off_rdata
);

  logic [14:0] offsets [64];

  always @(posedge clk) begin
    if (off_init) begin
      for (int pixel = 0; pixel < 64; pixel++) begin
        offsets[pixel] <= off_wdata;
      end
    end
    else if (off_we && off_add) begin
      offsets[off_addr[5:0]] <= offsets[off_addr[5:0]] + off_wdata;
    end
    else if (off_we) begin
      offsets[off_addr[5:0]] <= off_wdata;
    end

    off_rdata <= offsets[off_raddr[5:0]];

    if (off_we && off_addr[6]) begin
      $error("window: offset write beyond the pass");
    end
  end

endmodule
