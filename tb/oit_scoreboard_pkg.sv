// Blend, sort and list model of the resolver for the testbench scoreboard
`timescale 1ns/1ps
package oit_scoreboard_pkg;
  import oit_pkg::*;

  localparam int BANKS = 4;
  localparam int BANK_PIXELS = 256;
  localparam int TILE_PIXELS = 1024;
  localparam int GROUPS = SORT_WIDTH / 4;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_TILE_COUNT = 8'h03;
  localparam logic [7:0] REG_DROP_COUNT = 8'h04;
  localparam logic [31:0] ID_VALUE = 32'h4F49_5401;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;

  // Pixel index fields
  function automatic int lane_of(logic [9:0] index);
    return {30'd0, index[5], index[0]};
  endfunction

  function automatic logic [7:0] local_of(logic [9:0] index);
    return {index[9:6], index[4:1]};
  endfunction

  function automatic logic [9:0] tile_index(int bank, logic [7:0] local_pixel);
    logic [1:0] b = bank[1:0];
    return {local_pixel[7:4], b[1], local_pixel[3:0], b[0]};
  endfunction

  // Output order: bank b = n[1:0], slot k = n[9:2]
  function automatic logic [9:0] output_index(int n);
    logic [9:0] count = n[9:0];
    return tile_index(int'(count[1:0]), count[9:2]);
  endfunction

  // round(p / 255) for 0 <= p <= 65,025
  function automatic logic [7:0] div255(int unsigned product);
    int unsigned biased = product + 128;
    int unsigned quotient = (biased + (biased >> 8)) >> 8;
    return quotient[7:0];
  endfunction

  // F over B, per channel with saturation
  function automatic logic [31:0] over(logic [31:0] front, logic [31:0] back);
    logic [31:0] result;
    int unsigned coverage = 255 - int'(front[7:0]);
    for (int channel = 0; channel < 4; channel++) begin
      int unsigned sum = int'(front[8*channel +: 8]) + int'(div255(int'(back[8*channel +: 8]) * coverage));
      result[8*channel +: 8] = sum > 255 ? 8'd255 : sum[7:0];
    end
    return result;
  endfunction

  // Tile of per-pixel lists, as the ports define it
  class tile_model;
    int unsigned count [BANKS][BANK_PIXELS];
    logic [DEPTH_W-1:0] depth [BANKS][BANK_PIXELS][SORT_WIDTH];
    logic [RGBA_W-1:0] rgba [BANKS][BANK_PIXELS][SORT_WIDTH];
    int unsigned allocated [BANKS];
    int unsigned dropped [BANKS];
    int unsigned lane_dropped;
    int unsigned quads;
    logic [4:0] flags;

    // Expected output, filled when the tile closes
    logic [RGBA_W-1:0] colour [TILE_PIXELS];
    logic [43:0] file_pixel [TILE_PIXELS];
    bit from_file;
    int file_tile;
    logic [4:0] file_flags;
    longint last_edge;
    int number;

    function new();
      foreach (count[bank, pixel]) count[bank][pixel] = 0;
      foreach (allocated[bank]) begin
        allocated[bank] = 0;
        dropped[bank] = 0;
      end
      lane_dropped = 0;
      quads = 0;
      flags = '0;
      from_file = 0;
      file_tile = -1;
      file_flags = '0;
      last_edge = 0;
      number = 0;
    endfunction

    // One accepted quad; ctrl is CTRL[2:0] at the handshake. Returns the STATUS bits it sets.
    function logic [4:0] append_quad(logic [3:0] lane_valid, logic [4*PIXEL_W-1:0] pixel,
                              logic [4*DEPTH_W-1:0] lane_depth, logic [4*RGBA_W-1:0] lane_rgba,
                              logic [2:0] ctrl);
      logic [4:0] raised = '0;
      quads++;
      for (int lane = 0; lane < BANKS; lane++) begin
        logic [9:0] index;
        logic [7:0] local_pixel;
        if (!lane_valid[lane])
          continue;
        index = pixel[10*lane +: 10];
        if (lane_of(index) != lane) begin
          lane_dropped++;
          if (!ctrl[2])
            raised[4] = 1'b1;
          continue;
        end
        local_pixel = local_of(index);
        if (count[lane][local_pixel] == SORT_WIDTH || allocated[lane] == POOL_NODES) begin
          dropped[lane]++;
          if (!ctrl[1])
            raised[lane] = 1'b1;
          continue;
        end
        depth[lane][local_pixel][count[lane][local_pixel]] = lane_depth[24*lane +: 24];
        rgba[lane][local_pixel][count[lane][local_pixel]] = lane_rgba[32*lane +: 32];
        count[lane][local_pixel]++;
        allocated[lane]++;
      end
      flags |= raised;
      return raised;
    endfunction

    // Sort on {invalid, depth, position}, then (f0 over f1) over (f2 over f3) per group, front to back
    function logic [RGBA_W-1:0] resolve(int bank, int local_pixel);
      int order [SORT_WIDTH];
      int length = int'(count[bank][local_pixel]);
      logic [RGBA_W-1:0] sorted [SORT_WIDTH];
      logic [RGBA_W-1:0] accumulator = '0;
      for (int position = 0; position < length; position++) begin
        int slot = position;
        while (slot > 0 && depth[bank][local_pixel][order[slot-1]] > depth[bank][local_pixel][position]) begin
          order[slot] = order[slot-1];
          slot--;
        end
        order[slot] = position;
      end
      for (int position = 0; position < SORT_WIDTH; position++)
        sorted[position] = position < length ? rgba[bank][local_pixel][order[position]] : '0;
      for (int group = 0; group < GROUPS; group++) begin
        logic [RGBA_W-1:0] near = over(sorted[4*group], sorted[4*group+1]);
        logic [RGBA_W-1:0] far = over(sorted[4*group+2], sorted[4*group+3]);
        accumulator = over(accumulator, over(near, far));
      end
      return accumulator;
    endfunction

    function void close();
      for (int n = 0; n < TILE_PIXELS; n++) begin
        logic [9:0] count_bits = n[9:0];
        colour[n] = resolve(int'(count_bits[1:0]), int'(count_bits[9:2]));
      end
    endfunction
  endclass

endpackage
