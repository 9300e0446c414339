// ------------------------------------------------------------------------------
// top_hit_dist.sv        Hit lanes up the spine, hit_ready down it
// ------------------------------------------------------------------------------

module top_hit_dist
  import tcal_pkg::*;
(
  input  logic         clk,
  input  logic [3:0]   row_rst,
  input  logic         scan_en,

  // beats from the decoder
  input  logic         hit_send,
  input  logic         mark_send,
  input  logic [383:0] beat_lanes,

  // slice pins, slice s in row s/2
  output logic [15:0]  hit_valid,
  output logic [383:0] hit_word,
  output logic [7:0]   hit_mark,
  input  logic [7:0]   hit_ready,

  // every slice had room, row 0 end of the chain
  output logic         slices_ready
);

  // A row stage holds the lanes of its own two slices and of every row
  // north of it. The hit_ready chain runs the other way with one register per
  // row, so the round trip from a slice's hit_ready pin to its hit pins is
  //   row register chain      r + 1   (row r down to row 0)
  //   decoder's registered AND    1
  //   send and row stages     r + 1   (row 0 stage up to row r)
  // that is 2r + 3 cycles, 9 for row 3, within HIT_SKID (16).

  genvar row;

  generate
    for (row = 0; row < 4; row++) begin : g_row

      localparam int LANES = 16 - 4 * row;

      logic [LANES-1:0]    valid_q;
      logic                mark_q;
      logic [24*LANES-1:0] lanes_q;
      logic                ready_q;
      logic [LANES-1:0]    valid_d;
      logic                mark_d;
      logic [24*LANES-1:0] lanes_d;
      logic                ready_d;
      logic                lanes_load;
      logic                data_enable;
      logic                data_clk;

      // ------------------------------------------------------------------------
      // Stage inputs
      // ------------------------------------------------------------------------

      if (row == 0) begin : g_first
        for (genvar lane = 0; lane < 16; lane++) begin : g_lane
          assign valid_d[lane] = hit_send & (beat_lanes[24*lane +: 24] != LANE_EMPTY);
        end
        assign mark_d     = mark_send;
        assign lanes_d    = beat_lanes;
        assign lanes_load = hit_send;
      end
      else begin : g_next
        assign valid_d    = g_row[row-1].valid_q[LANES+3:4];
        assign mark_d     = g_row[row-1].mark_q;
        assign lanes_d    = g_row[row-1].lanes_q[24*(LANES+4)-1:96];
        assign lanes_load = |valid_d;
      end

      if (row == 3) begin : g_top
        assign ready_d = hit_ready[2*row] & hit_ready[2*row+1];
      end
      else begin : g_below
        assign ready_d = hit_ready[2*row] & hit_ready[2*row+1] & g_row[row+1].ready_q;
      end

      // ------------------------------------------------------------------------
      // Stage registers
      // ------------------------------------------------------------------------

      always_ff @(posedge clk) begin
        if (row_rst[row]) begin
          valid_q <= '0;
          mark_q  <= 1'b0;
          ready_q <= 1'b0;
        end
        else begin
          valid_q <= valid_d;
          mark_q  <= mark_d;
          ready_q <= ready_d;
        end
      end

      assign data_enable = lanes_load | row_rst[row];

      tcal_clock_gate u_gate (
        .clk         (clk),
        .enable      (data_enable),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        lanes_q <= lanes_d;
      end

      // ------------------------------------------------------------------------
      // Slice pins
      // ------------------------------------------------------------------------

      assign hit_valid[4*row +: 4] = valid_q[3:0];
      assign hit_word[96*row +: 96] = lanes_q[95:0];
      assign hit_mark[2*row]       = mark_q;
      assign hit_mark[2*row+1]     = mark_q;

    end
  endgenerate

  assign slices_ready = g_row[0].ready_q;

endmodule
