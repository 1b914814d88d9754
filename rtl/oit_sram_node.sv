// Node store: depth and next pointer of 256 nodes, one read/write port
module oit_sram_node (
  input  logic        clk,
  input  logic        en,
  input  logic        wr,
  input  logic [7:0]  addr,
  input  logic [33:0] wr_data,
  output logic [33:0] rd_data
);

  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (wr),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
