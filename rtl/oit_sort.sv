// Sort partition: list collection, bitonic sort and front-to-back blend
//
// The list of the bank whose beats are due is collected, sorted nearest first and blended
// into one pixel every W/4 cycles. Pixels are numbered by their own counter in the order
// bank 0 to 3 within each slot, and leave 16 cycles after the list's first beat at W = 16
// (10 at W = 8).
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

  logic rst;
  logic [3:0] ret_valid;
  logic [3:0][RET_W-1:0] ret_data;

  logic list_valid;
  logic [SORT_WIDTH-1:0] list_invalid;
  logic [SORT_WIDTH-1:0][FRAG_W-1:0] list_fragment;
  logic sorted_valid;
  logic sorted_advance;
  logic [3:0][RGBA_W-1:0] sorted_group;
  logic pixel_valid;
  logic [RGBA_W-1:0] pixel_rgba;

  logic [PIXEL_W-1:0] pixel_count;
  logic [PIXEL_W-1:0] pixel_index;
  logic pixel_clk;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Reset, registered at the pin
  always_ff @(posedge core_clk) begin
    rst <= ~core_rst_n;
  end

  assign ret_valid = {ret3_valid, ret2_valid, ret1_valid, ret0_valid};
  assign ret_data = {ret3_data, ret2_data, ret1_data, ret0_data};

  // Input, network and blend
  oit_sort_input u_input (
    .core_clk      (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .list_valid    (list_valid),
    .list_invalid  (list_invalid),
    .list_fragment (list_fragment)
  );

  oit_bitonic u_network (
    .core_clk    (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (list_valid),
    .in_invalid  (list_invalid),
    .in_fragment (list_fragment),
    .out_valid   (sorted_valid),
    .out_advance (sorted_advance),
    .out_group   (sorted_group)
  );

  oit_blend u_blend (
    .core_clk     (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .list_valid   (sorted_valid),
    .list_group   (sorted_group),
    .list_advance (sorted_advance),
    .pixel_valid  (pixel_valid),
    .pixel_rgba   (pixel_rgba)
  );

  // Pixel number n since reset: bank n[1:0], slot n[9:2]
  always_ff @(posedge core_clk) begin
    if (rst)
      pixel_count <= '0;
    else if (pixel_valid)
      pixel_count <= pixel_count + PIXEL_W'(1);
  end

  // Tile index {slot[7:4], bank[1], slot[3:0], bank[0]}
  assign pixel_index = {pixel_count[9:6], pixel_count[1], pixel_count[5:2], pixel_count[0]};

  // Output register
  always_ff @(posedge core_clk) begin
    if (rst)
      pix_valid <= 1'b0;
    else
      pix_valid <= pixel_valid;
  end

  oit_clock_gate u_pixel_gate (
    .clk     (core_clk),
    .rst     (rst),
    .en      (pixel_valid),
    .test_en (scan_en),
    .gclk    (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pix_index <= pixel_index;
    pix_rgba <= pixel_rgba;
  end

  // Checks run in simulation only, and only after eight cycles of reset in a row. A random
  // start state means nothing before the reset has acted, and the resample flops of a reset
  // synchronizer that start at random can give a pulse of up to four cycles that clears nothing.
`ifndef SYNTHESIS
  logic checks_armed;
  logic [3:0] reset_cycles;

  initial begin
    checks_armed = 1'b0;
    reset_cycles = '0;
  end

  always @(posedge core_clk) begin
    if (!rst)
      reset_cycles <= '0;
    else if (reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;
    if (rst && reset_cycles == 4'd7)
      checks_armed <= 1'b1;
  end

  // Return buses take turns
  assert property (@(posedge core_clk) disable iff (rst || !checks_armed) $onehot0(ret_valid));

  // A list arrives as beats 0 to W/4-1 in consecutive cycles on one bus: every beat but the
  // last is followed by the next one, and any beat but 0 follows a beat that is not the last
  for (genvar b = 0; b < 4; b++) begin : g_beat_order
    logic [BEAT_W-1:0] beat_number;

    assign beat_number = ret_data[b][RET_W-1 -: BEAT_W];

    for (genvar m = 0; m < BEATS - 1; m++) begin : g_next
      assert property (@(posedge core_clk) disable iff (rst || !checks_armed)
        !$past(ret_valid[b] && beat_number == BEAT_W'(m)) || (ret_valid[b] && beat_number == BEAT_W'(m + 1)));
    end

    assert property (@(posedge core_clk) disable iff (rst || !checks_armed)
      !ret_valid[b] || beat_number == '0 || $past(ret_valid[b] && beat_number != BEAT_W'(BEATS - 1)));
  end
`endif

endmodule
