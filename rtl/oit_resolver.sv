// Order-independent transparency resolver of one 32x32 tile
module oit_resolver
  import oit_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  ring_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out,

  // Quad input, west edge
  input  logic                  quad_valid,
  output logic                  quad_ready,
  input  logic                  quad_last,
  input  logic [3:0]            quad_lane_valid,
  input  logic [4*PIXEL_W-1:0]  quad_pixel,
  input  logic [4*DEPTH_W-1:0]  quad_depth,
  input  logic [4*RGBA_W-1:0]   quad_rgba,

  // Pixel output, east edge
  output logic                  pix_valid,
  output logic [PIXEL_W-1:0]    pix_index,
  output logic [RGBA_W-1:0]     pix_rgba,

  // Configuration ring, north edge
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data
);

endmodule
