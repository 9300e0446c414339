// ------------------------------------------------------------------------------
// tcal_pkg.sv            Shared codes, sizes and record layouts
// ------------------------------------------------------------------------------

package tcal_pkg;

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------

  localparam int PIXELS      = 64;
  localparam int SLICES      = 8;
  localparam int HIT_SKID    = 16;

  // ----------------------------------------------------------------------------
  // Lane codes of the event link
  // ----------------------------------------------------------------------------

  localparam logic [23:0] LANE_EMPTY  = 24'h007FFF;
  localparam logic [23:0] LANE_PACKET = 24'hFFFFFF;

  // ----------------------------------------------------------------------------
  // Packet opcodes
  // ----------------------------------------------------------------------------

  localparam logic [7:0] OP_REG_WRITE    = 8'h01;
  localparam logic [7:0] OP_PASS_START   = 8'h02;
  localparam logic [7:0] OP_OFFSET_LOAD  = 8'h03;
  localparam logic [7:0] OP_WIDTH_LOAD   = 8'h04;
  localparam logic [7:0] OP_FLASH_START  = 8'h05;
  localparam logic [7:0] OP_END_OF_FLASH = 8'h06;

  // ----------------------------------------------------------------------------
  // Top register addresses
  // ----------------------------------------------------------------------------

  localparam logic [7:0] REG_TARGET      = 8'h01;
  localparam logic [7:0] REG_THRESH_C    = 8'h02;
  localparam logic [7:0] REG_THRESH_W    = 8'h03;
  localparam logic [7:0] REG_ITER_LIMIT  = 8'h04;
  localparam logic [7:0] REG_M0_MIN      = 8'h05;
  localparam logic [7:0] REG_N_MIN       = 8'h06;
  localparam logic [7:0] REG_GAIN_SHIFT  = 8'h07;
  localparam logic [7:0] REG_MIN_TESTED  = 8'h08;
  localparam logic [7:0] REG_OFFSET_INIT = 8'h09;
  localparam logic [7:0] REG_LAST_PIXEL  = 8'h0A;

  // ----------------------------------------------------------------------------
  // Slice configuration addresses and commands
  // ----------------------------------------------------------------------------

  localparam logic [11:0] CFG_COMMAND    = 12'h000;
  localparam logic [11:0] CFG_PASS_BASE  = 12'h001;
  localparam logic [11:0] CFG_M0_MIN     = 12'h002;
  localparam logic [11:0] CFG_N_MIN      = 12'h003;
  localparam logic [11:0] CFG_GAIN_SHIFT = 12'h004;
  localparam logic [11:0] CFG_FROZEN     = 12'h005;
  localparam logic [11:0] CFG_LAST_PIXEL = 12'h006;
  localparam logic [11:0] CFG_OFFSET_SET = 12'h100;
  localparam logic [11:0] CFG_OFFSET_ADD = 12'h180;
  localparam logic [11:0] CFG_WIDTH_ROW  = 12'h200;

  localparam logic [3:0] CMD_CLEAR    = 4'd1;
  localparam logic [3:0] CMD_INIT     = 4'd2;
  localparam logic [3:0] CMD_ARM      = 4'd3;
  localparam logic [3:0] CMD_READBACK = 4'd4;

  // ----------------------------------------------------------------------------
  // Output word kinds and record types
  // ----------------------------------------------------------------------------

  localparam logic [1:0] WB_OFFSET     = 2'd1;
  localparam logic [1:0] WB_WIDTH      = 2'd2;

  localparam logic [3:0] RES_PIXEL     = 4'd1;
  localparam logic [3:0] RES_READY     = 4'd2;
  localparam logic [3:0] RES_GROUP     = 4'd3;
  localparam logic [3:0] RES_PASS_DONE = 4'd4;

endpackage
