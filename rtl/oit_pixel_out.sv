// Pixel output pipeline, two stages from the sorter to the east edge
module oit_pixel_out
  import oit_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_reset,
  input  logic               port_reset,     // a copy of core_reset that switches with it
  input  logic               scan_en,

  // Sorter
  input  logic               sort_valid,
  input  logic [PIXEL_W-1:0] sort_index,
  input  logic [RGBA_W-1:0]  sort_rgba,

  // East edge
  output logic               pix_valid,
  output logic [PIXEL_W-1:0] pix_index,
  output logic [RGBA_W-1:0]  pix_rgba,
  output logic               tile_done
);

  logic               first_valid;
  logic               first_clk;
  logic [PIXEL_W-1:0] first_index;
  logic [RGBA_W-1:0]  first_rgba;
  logic               second_valid;
  logic               second_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= sort_valid;
      second_valid <= first_valid;
    end
  end

  // First stage
  oit_clock_gate u_first_gate (
    .clk     (core_clk),
    .rst     (core_reset),
    .en      (sort_valid),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_index <= sort_index;
    first_rgba <= sort_rgba;
  end

  // Second stage
  oit_clock_gate u_second_gate (
    .clk     (core_clk),
    .rst     (core_reset),
    .en      (first_valid),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    pix_index <= first_index;
    pix_rgba <= first_rgba;
  end

  // Pixel 1023 is the last of its tile
  assign pix_valid = second_valid & ~port_reset;
  assign tile_done = second_valid & (&pix_index);

endmodule
