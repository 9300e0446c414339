// ------------------------------------------------------------------------------
// top_cfg.sv             Top registers and the slice cfg_ bus
// ------------------------------------------------------------------------------

module top_cfg
  import tcal_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   row_rst,
  input  logic         scan_en,

  // register writes from the decoder
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_data,

  // register values
  output logic [13:0]  target,
  output logic [13:0]  thresh_c,
  output logic [8:0]   thresh_w,
  output logic [7:0]   iter_limit,
  output logic [15:0]  m0_min,
  output logic [15:0]  n_min,
  output logic [2:0]   gain_shift,
  output logic [6:0]   min_tested,
  output logic [14:0]  offset_init,
  output logic [6:0]   last_pixel,

  // pass control, first priority
  input  logic         ctrl_request,
  input  logic [7:0]   ctrl_slices,
  input  logic [11:0]  ctrl_addr,
  input  logic [31:0]  ctrl_data,
  output logic         ctrl_grant,

  // write-back, second priority
  input  logic         wb_request,
  input  logic [7:0]   wb_slices,
  input  logic [11:0]  wb_addr,
  input  logic [31:0]  wb_data,
  output logic         wb_grant,

  // packet expansion, last priority
  input  logic         packet_request,
  input  logic         packet_busy,
  input  logic [7:0]   packet_slices,
  input  logic [11:0]  packet_addr,
  input  logic [31:0]  packet_data,
  output logic         packet_grant,

  // slice pins, slice s in row s/2
  output logic [7:0]   cfg_valid,
  output logic [95:0]  cfg_addr,
  output logic [255:0] cfg_wdata
);

  // ----------------------------------------------------------------------------
  // Top registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      target      <= 14'h2000;
      thresh_c    <= 14'h00C0;
      thresh_w    <= 9'h008;
      iter_limit  <= 8'h10;
      m0_min      <= 16'h0040;
      n_min       <= 16'h0100;
      gain_shift  <= 3'h2;
      min_tested  <= 7'h08;
      offset_init <= 15'h0000;
      last_pixel  <= 7'h7F;
    end
    else if (reg_write) begin
      case (reg_addr)
        REG_TARGET:      target      <= reg_data[13:0];
        REG_THRESH_C:    thresh_c    <= reg_data[13:0];
        REG_THRESH_W:    thresh_w    <= reg_data[8:0];
        REG_ITER_LIMIT:  iter_limit  <= reg_data[7:0];
        REG_M0_MIN:      m0_min      <= reg_data;
        REG_N_MIN:       n_min       <= reg_data;
        REG_GAIN_SHIFT:  gain_shift  <= reg_data[2:0];
        REG_MIN_TESTED:  min_tested  <= reg_data[6:0];
        REG_OFFSET_INIT: offset_init <= reg_data[14:0];
        REG_LAST_PIXEL:  last_pixel  <= reg_data[6:0];
        default:         ;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Arbiter
  // ----------------------------------------------------------------------------

  logic [7:0]  issue_slices;
  logic [11:0] issue_addr;
  logic [31:0] issue_data;

  assign ctrl_grant   = ctrl_request;
  assign wb_grant     = wb_request & !ctrl_request;
  assign packet_grant = packet_request & !ctrl_request & !wb_request;

  always_comb begin
    if (ctrl_request) begin
      issue_slices = ctrl_slices;
      issue_addr   = ctrl_addr;
      issue_data   = ctrl_data;
    end
    else if (wb_request) begin
      issue_slices = wb_slices;
      issue_addr   = wb_addr;
      issue_data   = wb_data;
    end
    else begin
      issue_slices = packet_request ? packet_slices : 8'h00;
      issue_addr   = packet_addr;
      issue_data   = packet_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Row stages, as many as the hit lanes have
  // ----------------------------------------------------------------------------

  genvar row;

  generate
    for (row = 0; row < 4; row++) begin : g_row

      localparam int SLICES_ON = 8 - 2 * row;

      logic [SLICES_ON-1:0] valid_q;
      logic [11:0]          addr_q;
      logic [31:0]          data_q;
      logic [SLICES_ON-1:0] valid_d;
      logic [11:0]          addr_d;
      logic [31:0]          data_d;
      logic                 data_load;
      logic                 data_enable;
      logic                 data_clk;

      // Row 0 loads whenever a requester is active, so its gate enable stays
      // off the long path through the packet decode and the arbiter.
      if (row == 0) begin : g_first
        assign valid_d   = issue_slices;
        assign addr_d    = issue_addr;
        assign data_d    = issue_data;
        assign data_load = ctrl_request | wb_request | packet_busy;
      end
      else begin : g_next
        assign valid_d   = g_row[row-1].valid_q[SLICES_ON+1:2];
        assign addr_d    = g_row[row-1].addr_q;
        assign data_d    = g_row[row-1].data_q;
        assign data_load = |valid_d;
      end

      always_ff @(posedge clk) begin
        if (row_rst[row])
          valid_q <= '0;
        else
          valid_q <= valid_d;
      end

      assign data_enable = data_load | row_rst[row];

      tcal_clock_gate u_gate (
        .clk         (clk),
        .enable      (data_enable),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        addr_q <= addr_d;
        data_q <= data_d;
      end

      assign cfg_valid[2*row]             = valid_q[0];
      assign cfg_valid[2*row+1]           = valid_q[1];
      assign cfg_addr[24*row +: 12]       = addr_q;
      assign cfg_addr[24*row+12 +: 12]    = addr_q;
      assign cfg_wdata[64*row +: 32]      = data_q;
      assign cfg_wdata[64*row+32 +: 32]   = data_q;

    end
  endgenerate

endmodule
