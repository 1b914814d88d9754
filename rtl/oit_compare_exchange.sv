// Compare-exchange of two sort entries on their key, the upper KEY_W bits
module oit_compare_exchange #(
  parameter int KEY_W = 8,
  parameter int DATA_W = 8,
  parameter bit DESCENDING = 1'b0
) (
  input  logic [KEY_W+DATA_W-1:0] lower_in,
  input  logic [KEY_W+DATA_W-1:0] upper_in,
  output logic [KEY_W+DATA_W-1:0] lower_out,
  output logic [KEY_W+DATA_W-1:0] upper_out
);

  logic swap;

  // Keys are unique, so greater-than alone decides both directions
  assign swap = (lower_in[KEY_W+DATA_W-1:DATA_W] > upper_in[KEY_W+DATA_W-1:DATA_W]) ^ DESCENDING;

  assign lower_out = swap ? upper_in : lower_in;
  assign upper_out = swap ? lower_in : upper_in;

endmodule
