// Core registers: CTRL, STATUS, TILE_COUNT and the reserved DROP_COUNT
module oit_regs
  import oit_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,

  // Bridge access, one cycle
  input  logic        access,
  input  logic        write,
  input  logic [2:0]  address,
  input  logic [4:0]  write_data,
  output logic [31:0] read_data,

  // Events and flags
  input  logic        lane_error_event,
  input  logic        tile_done,
  input  logic [3:0]  bank_overflow,
  output logic [3:0]  overflow_clear,

  // Control
  output logic        ctrl_enable,
  output logic        ctrl_overflow_mask
);

  localparam logic [2:0] CTRL = 3'h1;
  localparam logic [2:0] STATUS = 3'h2;
  localparam logic [2:0] TILE_COUNT = 3'h3;

  logic        write_ctrl;
  logic        write_status;
  logic        ctrl_lane_error_mask;
  logic        lane_error;
  logic [15:0] tile_count;

  assign write_ctrl = access && write && (address == CTRL);
  assign write_status = access && write && (address == STATUS);

  // CTRL
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ctrl_enable <= 1'b1;
      ctrl_overflow_mask <= 1'b0;
      ctrl_lane_error_mask <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_enable <= write_data[0];
      ctrl_overflow_mask <= write_data[1];
      ctrl_lane_error_mask <= write_data[2];
    end
  end

  // STATUS; a flag set in the cycle of its clear stays set
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lane_error <= 1'b0;
      overflow_clear <= '0;
    end else begin
      lane_error <= (lane_error & ~(write_status & write_data[4])) | (lane_error_event & ~ctrl_lane_error_mask);
      overflow_clear <= {4{write_status}} & write_data[3:0];
    end
  end

  // TILE_COUNT
  always_ff @(posedge core_clk) begin
    if (core_reset)
      tile_count <= '0;
    else if (tile_done)
      tile_count <= tile_count + 1'b1;
  end

  // Read
  always_comb begin
    case (address)
      CTRL:       read_data = {29'b0, ctrl_lane_error_mask, ctrl_overflow_mask, ctrl_enable};
      STATUS:     read_data = {27'b0, lane_error, bank_overflow};
      TILE_COUNT: read_data = {16'b0, tile_count};
      default:    read_data = '0;
    endcase
  end

endmodule
