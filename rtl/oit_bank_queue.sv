// Input queue of a bank, one credit returned for each entry taken
module oit_bank_queue
  import oit_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Entry from the lane register
  input  logic               in_entry,
  input  logic               in_fragment,
  input  logic               in_last,
  input  logic [LOCAL_W-1:0] in_pixel,
  input  logic [DEPTH_W-1:0] in_depth,
  input  logic [RGBA_W-1:0]  in_rgba,

  // Oldest entry to the append unit
  output logic               out_entry,
  output logic               out_fragment,
  output logic               out_last,
  output logic [LOCAL_W-1:0] out_pixel,
  output logic [DEPTH_W-1:0] out_depth,
  output logic [RGBA_W-1:0]  out_rgba,
  input  logic               out_take,

  output logic               credit_return
);

  localparam int INDEX_W = $clog2(QUEUE_DEPTH);
  localparam int ENTRY_W = 2 + LOCAL_W + FRAG_W;

  logic [ENTRY_W-1:0] stored [QUEUE_DEPTH];
  logic [INDEX_W:0]   write_pointer;
  logic [INDEX_W:0]   read_pointer;

  // Pointers with a wrap bit
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      credit_return <= 1'b0;
    end else begin
      if (in_entry)
        write_pointer <= write_pointer + 1'b1;
      if (out_take)
        read_pointer <= read_pointer + 1'b1;
      credit_return <= out_take;
    end
  end

  assign out_entry = write_pointer != read_pointer;

  // Storage
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry;

    oit_clock_gate u_gate (
      .clk     (clk),
      .rst     (rst),
      .en      (in_entry && write_pointer[INDEX_W-1:0] == INDEX_W'(i)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {in_fragment, in_last, in_pixel, in_depth, in_rgba};
    end

    assign stored[i] = entry;
  end

  assign {out_fragment, out_last, out_pixel, out_depth, out_rgba} = stored[read_pointer[INDEX_W-1:0]];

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

  always @(posedge clk) begin
    if (!rst)
      reset_cycles <= '0;
    else if (reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;
    if (rst && reset_cycles == 4'd7)
      checks_armed <= 1'b1;
  end

  // The top's credits keep the queue from overflowing
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(in_entry && write_pointer == {~read_pointer[INDEX_W], read_pointer[INDEX_W-1:0]}));
      assert (!(out_take && !out_entry));
    end
  end
`endif

endmodule
