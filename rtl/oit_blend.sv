// Front-to-back blend of one sorted list into a pixel
//
// The network's output register shows the sorted list one group of four at a time, nearest
// first, and moves to the next group on list_advance. A group is reduced as
// (f0 over f1) over (f2 over f3) in two pipeline stages, and the group results are
// accumulated front to back, one a cycle, starting from transparent black. The pixel is in
// the accumulator two cycles after the last group has been taken.
module oit_blend
  import oit_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic                               list_valid,
  input  logic [3:0][RGBA_W-1:0]             list_group,
  output logic                               list_advance,

  output logic                               pixel_valid,
  output logic [RGBA_W-1:0]                  pixel_rgba
);

  localparam int GROUPS = SORT_WIDTH / 4;

  // Token of the list, list_valid delayed by 1 to GROUPS + 2 cycles
  logic [GROUPS+2:0] token;
  logic pair_load;
  logic group_load;
  logic accumulate;
  logic accumulate_first;

  logic [RGBA_W-1:0] near_pair;
  logic [RGBA_W-1:0] far_pair;
  logic [RGBA_W-1:0] near_pair_held;
  logic [RGBA_W-1:0] far_pair_held;
  logic [RGBA_W-1:0] group_result;
  logic [RGBA_W-1:0] group_held;
  logic [RGBA_W-1:0] accumulator_front;
  logic [RGBA_W-1:0] accumulator_next;
  logic [RGBA_W-1:0] accumulator;

  logic pair_clk;
  logic group_clk;
  logic accumulator_clk;

  // Sequence
  assign token[0] = list_valid;

  always_ff @(posedge core_clk) begin
    if (rst)
      token[GROUPS+2:1] <= '0;
    else
      token[GROUPS+2:1] <= token[GROUPS+1:0];
  end

  // Lists are at least GROUPS cycles apart, so these windows of one list never overlap
  // those of the next
  assign list_advance = |token[GROUPS-2:0];
  assign pair_load = |token[GROUPS-1:0];
  assign group_load = |token[GROUPS:1];
  assign accumulate = |token[GROUPS+1:2];
  assign accumulate_first = token[2];

  // Pairs
  oit_over u_near_pair (
    .front  (list_group[0]),
    .back   (list_group[1]),
    .result (near_pair)
  );

  oit_over u_far_pair (
    .front  (list_group[2]),
    .back   (list_group[3]),
    .result (far_pair)
  );

  oit_clock_gate u_pair_gate (
    .clk     (core_clk),
    .rst     (rst),
    .en      (pair_load),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    near_pair_held <= near_pair;
    far_pair_held <= far_pair;
  end

  // Group
  oit_over u_group (
    .front  (near_pair_held),
    .back   (far_pair_held),
    .result (group_result)
  );

  oit_clock_gate u_group_gate (
    .clk     (core_clk),
    .rst     (rst),
    .en      (group_load),
    .test_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_held <= group_result;
  end

  // Accumulator. The first group of a list meets a zero front instead of the last pixel,
  // which is transparent black over the group, so the accumulator restarts without a cycle.
  assign accumulator_front = accumulator & {RGBA_W{~accumulate_first}};

  oit_over u_accumulate (
    .front  (accumulator_front),
    .back   (group_held),
    .result (accumulator_next)
  );

  oit_clock_gate u_accumulator_gate (
    .clk     (core_clk),
    .rst     (rst),
    .en      (accumulate),
    .test_en (scan_en),
    .gclk    (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= accumulator_next;
  end

  assign pixel_valid = token[GROUPS+2];
  assign pixel_rgba = accumulator;

endmodule
