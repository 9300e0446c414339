// ------------------------------------------------------------------------------
// top_wb.sv              Read-back of every slice to the wb_ link
// ------------------------------------------------------------------------------

module top_wb
  import tcal_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,

  // pass control
  input  logic        start,
  output logic        done,
  input  logic [6:0]  pass_base,

  // READBACK commands
  output logic        cfg_request,
  output logic [7:0]  cfg_slices,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_data,
  input  logic        cfg_grant,

  // table words from the gather
  output logic [2:0]  table_slice,
  input  logic        table_valid,
  output logic        table_ready,
  input  logic [31:0] table_data,
  input  logic        table_last,

  // pins
  output logic        wb_valid,
  input  logic        wb_ready,
  output logic [63:0] wb_data
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    COMMAND = 2'd1,
    RECEIVE = 2'd2,
    DRAIN   = 2'd3
  } wb_state_t;

  wb_state_t  state;
  logic [5:0] pixel;
  logic [3:0] word;
  logic       word_ready;
  logic       word_take;
  logic       drained;

  // ----------------------------------------------------------------------------
  // Sequence, slice 0 first
  // ----------------------------------------------------------------------------

  assign word_take = (state == RECEIVE) & table_valid & word_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      table_slice <= 3'd0;
      pixel       <= 6'd0;
      word        <= 4'd0;
    end
    else begin
      case (state)
        IDLE: begin
          table_slice <= 3'd0;
          pixel       <= 6'd0;
          word        <= 4'd0;
          if (start)
            state <= COMMAND;
        end
        COMMAND: begin
          if (cfg_grant)
            state <= RECEIVE;
        end
        RECEIVE: begin
          if (word_take) begin
            if (word == 4'd8) begin
              word  <= 4'd0;
              pixel <= pixel + 6'd1;
            end
            else begin
              word <= word + 4'd1;
            end
            if (table_last) begin
              pixel       <= 6'd0;
              word        <= 4'd0;
              table_slice <= table_slice + 3'd1;
              state       <= (table_slice == 3'd7) ? DRAIN : COMMAND;
            end
          end
        end
        default: begin
          if (drained)
            state <= IDLE;
        end
      endcase
    end
  end

  assign done = (state == DRAIN) & drained;

  assign cfg_request = state == COMMAND;
  assign cfg_addr    = CFG_COMMAND;
  assign cfg_data    = {28'h0, CMD_READBACK};

  always_comb begin
    cfg_slices              = 8'h00;
    cfg_slices[table_slice] = 1'b1;
  end

  assign table_ready = (state == RECEIVE) & word_ready;

  // ----------------------------------------------------------------------------
  // Correction words
  // ----------------------------------------------------------------------------

  logic [63:0] correction;
  logic [6:0]  pixel_field;

  assign pixel_field = pass_base + {1'b0, pixel};

  always_comb begin
    if (word == 4'd0)
      correction = {WB_OFFSET, table_slice, pixel_field, 4'd0, 16'h0, 17'h0, table_data[14:0]};
    else
      correction = {WB_WIDTH, table_slice, pixel_field, word - 4'd1, 16'h0, table_data};
  end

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
    .in_valid  (word_take),
    .in_ready  (word_ready),
    .in_data   (correction),
    .out_valid (wb_valid),
    .out_ready (wb_ready),
    .out_data  (wb_data)
  );

  assign drained = !wb_valid & word_ready;

endmodule
