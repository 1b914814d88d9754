// Reset synchronizer. Two flops with asynchronous set and reset take the pin at once and release it on the clock;
// two plain flops then resample it, so the reset that logic sees also asserts on a clock edge.
// COPIES > 1 gives the second resample flop copies that switch on the same edge, so that a
// port's reset gating can stand by its port: rst[0] is the reset of the logic.
module oit_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_pin_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst
);

  logic hold_first;
  logic hold_second;
  logic held_n;
  logic resample_first_n;
  logic [COPIES-1:0] resample_second_n;

  // Asynchronous assertion: the first flop is reset and the second set, so the
  // second flop's QN is the active-low output without an inverter between stages
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .SETN   (1'b1),
    .RESETN (rst_pin_n),
    .QN     (hold_first)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (hold_first),
    .SETN   (rst_pin_n),
    .RESETN (1'b1),
    .QN     (hold_second)
  );

  // Test mode takes the pin straight to the resample flops
  assign held_n = test_mode ? rst_pin_n : hold_second;

  always_ff @(posedge clk) begin
    resample_first_n <= held_n;
  end

  // Synthesis merges equal flops; keep on each copy's process holds them apart
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    (* keep *) always_ff @(posedge clk) begin
      resample_second_n[i] <= resample_first_n;
    end
  end

  assign rst = ~resample_second_n;

endmodule
