// Bank partition: input queue, append unit, list walker and gather buffer for one pixel in four
module oit_bank
  import oit_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

  // Quad lane
  input  logic                   lane_valid,
  input  logic                   lane_last,
  input  logic [LOCAL_W-1:0]     lane_pixel,
  input  logic [DEPTH_W-1:0]     lane_depth,
  input  logic [RGBA_W-1:0]      lane_rgba,
  output logic                   credit_return,

  // Sequencer control and status
  input  logic                   ctl_resolve,
  input  logic                   ctl_overflow_mask,
  input  logic                   ctl_overflow_clear,
  output logic                   sts_busy,
  output logic                   sts_append_done,
  output logic                   sts_overflow,

  // Return beats to the sorter
  output logic                   ret_valid,
  output logic [RET_W-1:0]       ret_data
);

endmodule
