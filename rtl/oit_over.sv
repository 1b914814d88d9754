// Premultiplied RGBA8 "over" of a front colour on a back colour, one cycle
//
// Each channel gives min(255, F.c + round(B.c * (255 - F.a) / 255)). The rounded quotient
// is bits [23:16] of (255 - F.a) * (B.c * 257) + 0x8080, so the eight partial products, the
// rounding bias and F.c << 16 are summed in one carry-save tree. The final add takes the
// upper nine bits for both values of the carry out of the lower sixteen, saturates each on
// its own carry out and lets the lower carry pick one, which keeps the long carry off the
// saturation.
module oit_over
  import oit_pkg::*;
(
  input  logic [RGBA_W-1:0] front,
  input  logic [RGBA_W-1:0] back,
  output logic [RGBA_W-1:0] result
);

  localparam int CHANNELS = RGBA_W / 8;
  localparam int SUM_W = 25;
  localparam int LOW_W = 16;
  localparam int HIGH_W = SUM_W - LOW_W;

  typedef logic [SUM_W-1:0] row_t;

  // Three rows to two. Every row is below 2**SUM_W because the rows only ever add up to
  // the final sum, so the carry out of the top bit is always 0 and is dropped.
  function automatic row_t compress_sum(row_t a, row_t b, row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t compress_carry(row_t a, row_t b, row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [7:0] transparency;

  // 255 - front alpha
  assign transparency = ~front[7:0];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [7:0] front_channel;
    logic [7:0] back_channel;
    logic [15:0] back_scaled;
    row_t rows [9];
    row_t level1 [6];
    row_t level2 [4];
    row_t level3 [3];
    row_t sum_row;
    row_t carry_row;
    logic [LOW_W:0] low_total;
    logic low_carry;
    logic [HIGH_W-1:0] high_plain;
    logic [HIGH_W-1:0] high_carried;
    logic [7:0] saturated_plain;
    logic [7:0] saturated_carried;

    assign front_channel = front[8*c +: 8];
    assign back_channel = back[8*c +: 8];

    // B.c * 257
    assign back_scaled = {back_channel, back_channel};

    // Partial products, then the bias 0x8080 with F.c in the bits above it
    for (genvar i = 0; i < 8; i++) begin : g_product
      assign rows[i] = transparency[i] ? row_t'(back_scaled) << i : '0;
    end

    assign rows[8] = {1'b0, front_channel, 8'h80, 8'h80};

    // Carry-save tree, 9 rows to 2 in four levels
    assign level1[0] = compress_sum(rows[0], rows[1], rows[2]);
    assign level1[1] = compress_carry(rows[0], rows[1], rows[2]);
    assign level1[2] = compress_sum(rows[3], rows[4], rows[5]);
    assign level1[3] = compress_carry(rows[3], rows[4], rows[5]);
    assign level1[4] = compress_sum(rows[6], rows[7], rows[8]);
    assign level1[5] = compress_carry(rows[6], rows[7], rows[8]);

    assign level2[0] = compress_sum(level1[0], level1[1], level1[2]);
    assign level2[1] = compress_carry(level1[0], level1[1], level1[2]);
    assign level2[2] = compress_sum(level1[3], level1[4], level1[5]);
    assign level2[3] = compress_carry(level1[3], level1[4], level1[5]);

    assign level3[0] = compress_sum(level2[0], level2[1], level2[2]);
    assign level3[1] = compress_carry(level2[0], level2[1], level2[2]);
    assign level3[2] = level2[3];

    assign sum_row = compress_sum(level3[0], level3[1], level3[2]);
    assign carry_row = compress_carry(level3[0], level3[1], level3[2]);

    // Carry out of the lower half
    assign low_total = {1'b0, sum_row[LOW_W-1:0]} + {1'b0, carry_row[LOW_W-1:0]};
    assign low_carry = low_total[LOW_W];

    // Upper half for both carries, each saturated on its own bit 8
    assign high_plain = sum_row[SUM_W-1:LOW_W] + carry_row[SUM_W-1:LOW_W];
    assign high_carried = sum_row[SUM_W-1:LOW_W] + carry_row[SUM_W-1:LOW_W] + HIGH_W'(1);
    assign saturated_plain = high_plain[7:0] | {8{high_plain[8]}};
    assign saturated_carried = high_carried[7:0] | {8{high_carried[8]}};

    assign result[8*c +: 8] = low_carry ? saturated_carried : saturated_plain;
  end

endmodule
