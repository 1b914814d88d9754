// Append unit of one bank.
// Each fragment reads its pixel's head and count from the heads macro (A0 to A1), and in A2
// either drops it at the list or pool limit or writes the new node and colour at the next free
// node and the new head and count back to its half of the heads word. A fragment waits in A0
// while A1 or A2 holds the same pixel, because a heads read of a word in the cycle it is
// written returns X in the written bits.
module oit_append
  import oit_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Oldest queue entry (A0)
  input  logic                          entry,
  input  logic                          fragment,
  input  logic                          last,
  input  logic [LOCAL_W-1:0]            pixel,
  input  logic [DEPTH_W-1:0]            depth,
  input  logic [RGBA_W-1:0]             rgba,
  output logic                          take,

  // Heads macro
  output logic                          heads_read,
  output logic [LOCAL_W-2:0]            heads_read_addr,
  input  logic [1:0][NODE_W+COUNT_W-1:0] heads_data,
  output logic                          heads_write,
  output logic [LOCAL_W-2:0]            heads_write_addr,
  output logic                          heads_write_half,
  output logic [NODE_W+COUNT_W-1:0]     heads_write_entry,

  // Node and colour macros
  output logic [3:0]                    pool_write,
  output logic [7:0]                    pool_addr,
  output logic [DEPTH_W+NODE_W-1:0]     node_data,
  output logic [RGBA_W-1:0]             color_data,

  // Tile control and status
  input  logic                          resolve,
  input  logic                          walk_end,
  input  logic                          overflow_mask,
  input  logic                          overflow_clear,
  output logic                          append_done,
  output logic                          overflow
);

  logic                          stage1_fragment;
  logic                          stage1_last;
  logic                          stage1_clk;
  logic [LOCAL_W-1:0]            stage1_pixel;
  logic [DEPTH_W-1:0]            stage1_depth;
  logic [RGBA_W-1:0]             stage1_rgba;
  logic                          stage2_fragment;
  logic                          stage2_last;
  logic                          stage2_clk;
  logic [LOCAL_W-1:0]            stage2_pixel;
  logic [DEPTH_W-1:0]            stage2_depth;
  logic [RGBA_W-1:0]             stage2_rgba;
  logic [NODE_W-1:0]             stage2_head;
  logic [COUNT_W-1:0]            stage2_count;
  logic                          list_full;
  logic                          pool_full;
  logic                          drop;
  logic                          dropped;
  logic [NODE_W:0]               allocation;

  // A0: same-pixel check and heads read
  assign take = entry && !(fragment && ((stage1_fragment && stage1_pixel == pixel)
                                     || (stage2_fragment && stage2_pixel == pixel)));
  assign heads_read = take && fragment;
  assign heads_read_addr = pixel[LOCAL_W-1:1];

  // A1: heads macro read
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_fragment <= 1'b0;
      stage1_last <= 1'b0;
    end else begin
      stage1_fragment <= heads_read;
      stage1_last <= take && last;
    end
  end

  oit_clock_gate u_stage1_gate (
    .clk     (clk),
    .rst     (rst),
    .en      (heads_read),
    .test_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_pixel <= pixel;
    stage1_depth <= depth;
    stage1_rgba <= rgba;
  end

  // A2: registered head and count
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_fragment <= 1'b0;
      stage2_last <= 1'b0;
    end else begin
      stage2_fragment <= stage1_fragment;
      stage2_last <= stage1_last;
    end
  end

  oit_clock_gate u_stage2_gate (
    .clk     (clk),
    .rst     (rst),
    .en      (stage1_fragment),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_pixel <= stage1_pixel;
    stage2_depth <= stage1_depth;
    stage2_rgba <= stage1_rgba;
    {stage2_count, stage2_head} <= heads_data[stage1_pixel[0]];
  end

  // A2: drop or allocate
  assign list_full = stage2_count == COUNT_W'(SORT_WIDTH);
  assign pool_full = allocation[NODE_W];
  assign drop = stage2_fragment && (list_full || pool_full);
  assign heads_write = stage2_fragment && !list_full && !pool_full;

  assign heads_write_addr = stage2_pixel[LOCAL_W-1:1];
  assign heads_write_half = stage2_pixel[0];
  assign heads_write_entry = {stage2_count + 1'b1, allocation[NODE_W-1:0]};

  always_comb begin
    for (int j = 0; j < 4; j++)
      pool_write[j] = heads_write && allocation[NODE_W-1:8] == 2'(j);
  end

  assign pool_addr = allocation[7:0];
  assign node_data = {stage2_depth, stage2_head};
  assign color_data = stage2_rgba;

  // Linear allocation, back to node 0 when the walk ends
  always_ff @(posedge clk) begin
    if (rst || walk_end)
      allocation <= '0;
    else if (heads_write)
      allocation <= allocation + 1'b1;
  end

  // Drop and status flags
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= 1'b0;
      overflow <= 1'b0;
      append_done <= 1'b0;
    end else begin
      dropped <= drop;
      overflow <= (dropped && !overflow_mask) || (overflow && !overflow_clear);
      append_done <= stage2_last || (append_done && !resolve);
    end
  end

endmodule
