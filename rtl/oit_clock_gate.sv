// Integrated clock gate; the domain's reset opens the gate so gated flops see their synchronous reset
module oit_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic enable;

  assign enable = en | rst;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
