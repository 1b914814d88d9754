// Core half of the register bridge. A change of the ring's request toggle, seen through
// three flops, makes one register access in the cycle it arrives; the read data are
// held and the acknowledge toggle follows the request one cycle later. Either domain's
// reset clears the toggles.
module oit_bridge_core
  import oit_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        ring_reset,
  input  logic        scan_en,

  // Ring half
  input  logic        request_toggle,
  output logic        acknowledge_toggle,
  output logic [31:0] read_data,

  // Registers
  output logic        access,
  input  logic [31:0] register_data
);

  logic clear;
  logic request_seen;
  logic read_clk;

  assign clear = core_reset | ring_reset;

  oit_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_request_sync (
    .clk (core_clk),
    .clr (clear),
    .d   (request_toggle),
    .q   (request_seen)
  );

  assign access = ~clear & (request_seen ^ acknowledge_toggle);

  always_ff @(posedge core_clk) begin
    if (clear)
      acknowledge_toggle <= 1'b0;
    else
      acknowledge_toggle <= request_seen;
  end

  // The read data hold through a core reset, because an acknowledge that crossed just
  // before the reset may still be taken by the ring half with these data.
  oit_clock_gate u_read_gate (
    .clk     (core_clk),
    .rst     (core_reset),
    .en      (access),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (access)
      read_data <= register_data;
  end

endmodule
