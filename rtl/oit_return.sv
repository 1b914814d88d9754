// Return channel register between a bank and the sorter
module oit_return
  import oit_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             bank_valid,
  input  logic [RET_W-1:0] bank_data,
  output logic             sort_valid,
  output logic [RET_W-1:0] sort_data
);

  logic data_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      sort_valid <= 1'b0;
    else
      sort_valid <= bank_valid;
  end

  oit_clock_gate u_gate (
    .clk     (core_clk),
    .rst     (core_reset),
    .en      (bank_valid),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sort_data <= bank_data;
  end

endmodule
