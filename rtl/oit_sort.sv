// Sort partition: list collection, bitonic sort and front-to-back blend
module oit_sort
  import oit_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SORT_CHAINS-1:0] scan_in,
  output logic [SORT_CHAINS-1:0] scan_out,

  // Return beats of banks 0 to 3
  input  logic                   ret0_valid,
  input  logic [RET_W-1:0]       ret0_data,
  input  logic                   ret1_valid,
  input  logic [RET_W-1:0]       ret1_data,
  input  logic                   ret2_valid,
  input  logic [RET_W-1:0]       ret2_data,
  input  logic                   ret3_valid,
  input  logic [RET_W-1:0]       ret3_data,

  // Resolved pixels
  output logic                   pix_valid,
  output logic [PIXEL_W-1:0]     pix_index,
  output logic [RGBA_W-1:0]      pix_rgba
);

endmodule
