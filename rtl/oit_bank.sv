// Bank partition: input queue, append unit, list walker and gather buffer for one pixel in four.
// Entries from the lane are appended to per-pixel lists in the node pool during the append
// phase. On ctl_resolve the bank walks its 256 pixels, one per slot of SORT_WIDTH cycles, and
// returns each list to the sorter in arrival order while clearing its heads entry for the next
// tile. All ports but clocks and scan are registered inside the partition.
module oit_bank
  import oit_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

  // Quad lane
  input  logic                   lane_valid,
  input  logic                   lane_last,
  input  logic [LOCAL_W-1:0]     lane_pixel,
  input  logic [DEPTH_W-1:0]     lane_depth,
  input  logic [RGBA_W-1:0]      lane_rgba,
  output logic                   credit_return,

  // Sequencer control and status
  input  logic                   ctl_resolve,
  input  logic                   ctl_overflow_mask,
  input  logic                   ctl_overflow_clear,
  output logic                   sts_busy,
  output logic                   sts_append_done,
  output logic                   sts_overflow,

  // Return beats to the sorter
  output logic                   ret_valid,
  output logic [RET_W-1:0]       ret_data
);

  localparam int PHASE_W = $clog2(SORT_WIDTH);
  localparam int WORD_W = LOCAL_W - 1;
  localparam int ENTRY_W = NODE_W + COUNT_W;

  logic                          rst;

  // Pin registers
  logic                          lane_entry_q;
  logic                          lane_fragment_q;
  logic                          lane_last_q;
  logic [LOCAL_W-1:0]            lane_pixel_q;
  logic [DEPTH_W-1:0]            lane_depth_q;
  logic [RGBA_W-1:0]             lane_rgba_q;
  logic                          resolve_q;
  logic                          overflow_mask_q;
  logic                          overflow_clear_q;

  // Queue to append
  logic                          queue_entry;
  logic                          queue_fragment;
  logic                          queue_last;
  logic [LOCAL_W-1:0]            queue_pixel;
  logic [DEPTH_W-1:0]            queue_depth;
  logic [RGBA_W-1:0]             queue_rgba;
  logic                          queue_take;

  // Append
  logic                          append_heads_read;
  logic [WORD_W-1:0]             append_heads_read_addr;
  logic                          append_heads_write;
  logic [WORD_W-1:0]             append_heads_write_addr;
  logic                          append_heads_write_half;
  logic [ENTRY_W-1:0]            append_heads_write_entry;
  logic [3:0]                    append_pool_write;
  logic [7:0]                    append_pool_addr;
  logic [DEPTH_W+NODE_W-1:0]     append_node_data;
  logic [RGBA_W-1:0]             append_color_data;

  // Heads clear after reset
  logic                          clearing;
  logic [WORD_W-1:0]             clear_word;

  // Walk schedule
  logic                          walking;
  logic [LOCAL_W+PHASE_W-1:0]    walk_cycle;
  logic [LOCAL_W-1:0]            slot;
  logic [PHASE_W-1:0]            phase;
  logic                          slot_last;
  logic                          walk_end;
  logic                          head_read;
  logic [LOCAL_W-1:0]            head_pixel;
  logic                          head_loaded;
  logic                          head_half;

  // Walker and gather
  logic [3:0]                    walk_node_read;
  logic [7:0]                    walk_node_addr;
  logic [3:0]                    walk_color_read;
  logic [7:0]                    walk_color_addr;
  logic                          list_start;
  logic [COUNT_W-1:0]            list_count;
  logic                          gather_write;
  logic                          gather_half;
  logic [PHASE_W-1:0]            gather_position;
  logic [DEPTH_W-1:0]            gather_depth;
  logic [RGBA_W-1:0]             gather_rgba;

  // Macro ports
  logic                          heads_read;
  logic [WORD_W-1:0]             heads_read_addr;
  logic [63:0]                   heads_read_data;
  logic [1:0][ENTRY_W-1:0]       heads_entries;
  logic                          heads_clear;
  logic                          heads_write;
  logic [WORD_W-1:0]             heads_write_addr;
  logic [63:0]                   heads_write_data;
  logic [63:0]                   heads_write_mask;
  logic [3:0]                    node_enable;
  logic [7:0]                    node_addr;
  logic [3:0][DEPTH_W+NODE_W-1:0] node_read_data;
  logic [3:0]                    color_enable;
  logic [7:0]                    color_addr;
  logic [3:0][RGBA_W-1:0]        color_read_data;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Reset and pin registers
  always_ff @(posedge core_clk) begin
    rst <= !core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      lane_entry_q <= 1'b0;
      resolve_q <= 1'b0;
      overflow_mask_q <= 1'b0;
      overflow_clear_q <= 1'b0;
    end else begin
      lane_entry_q <= lane_valid || lane_last;
      resolve_q <= ctl_resolve;
      overflow_mask_q <= ctl_overflow_mask;
      overflow_clear_q <= ctl_overflow_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    lane_fragment_q <= lane_valid;
    lane_last_q <= lane_last;
    lane_pixel_q <= lane_pixel;
    lane_depth_q <= lane_depth;
    lane_rgba_q <= lane_rgba;
  end

  // Append path
  oit_bank_queue u_queue (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_entry      (lane_entry_q),
    .in_fragment   (lane_fragment_q),
    .in_last       (lane_last_q),
    .in_pixel      (lane_pixel_q),
    .in_depth      (lane_depth_q),
    .in_rgba       (lane_rgba_q),
    .out_entry     (queue_entry),
    .out_fragment  (queue_fragment),
    .out_last      (queue_last),
    .out_pixel     (queue_pixel),
    .out_depth     (queue_depth),
    .out_rgba      (queue_rgba),
    .out_take      (queue_take),
    .credit_return (credit_return)
  );

  oit_append u_append (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .entry             (queue_entry),
    .fragment          (queue_fragment),
    .last              (queue_last),
    .pixel             (queue_pixel),
    .depth             (queue_depth),
    .rgba              (queue_rgba),
    .take              (queue_take),
    .heads_read        (append_heads_read),
    .heads_read_addr   (append_heads_read_addr),
    .heads_data        (heads_entries),
    .heads_write       (append_heads_write),
    .heads_write_addr  (append_heads_write_addr),
    .heads_write_half  (append_heads_write_half),
    .heads_write_entry (append_heads_write_entry),
    .pool_write        (append_pool_write),
    .pool_addr         (append_pool_addr),
    .node_data         (append_node_data),
    .color_data        (append_color_data),
    .resolve           (resolve_q),
    .walk_end          (walk_end),
    .overflow_mask     (overflow_mask_q),
    .overflow_clear    (overflow_clear_q),
    .append_done       (sts_append_done),
    .overflow          (sts_overflow)
  );

  // Heads clear after reset, one word a cycle
  always_ff @(posedge core_clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_word <= '0;
    end else if (clearing) begin
      clearing <= clear_word != '1;
      clear_word <= clear_word + 1'b1;
    end
  end

  // Walk schedule. Slot k walks pixel k, reads the heads of pixel k+1 and clears pixel k in
  // its first cycle.
  assign slot = walk_cycle[LOCAL_W+PHASE_W-1:PHASE_W];
  assign phase = walk_cycle[PHASE_W-1:0];
  assign slot_last = walking && phase == '1;
  assign walk_end = walking && walk_cycle == '1;
  assign head_read = resolve_q || (walking && phase == PHASE_W'(SORT_WIDTH - 2) && slot != '1);
  assign head_pixel = walking ? slot + 1'b1 : '0;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      head_loaded <= 1'b0;
      walking <= 1'b0;
      walk_cycle <= '0;
    end else begin
      head_loaded <= head_read;
      if (head_loaded && !walking)
        walking <= 1'b1;
      else if (walk_end)
        walking <= 1'b0;
      if (walking)
        walk_cycle <= walk_cycle + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    head_half <= head_pixel[0];
  end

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

  always @(posedge core_clk) begin
    if (!rst)
      reset_cycles <= '0;
    else if (reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;
    if (rst && reset_cycles == 4'd7)
      checks_armed <= 1'b1;
  end

  // The sequencer sends no entry and no resolve while the heads are cleared or walked
  always_ff @(posedge core_clk) begin
    if (!rst && checks_armed) begin
      assert (!(lane_entry_q && (clearing || walking)));
      assert (!(resolve_q && (clearing || walking || head_loaded)));
    end
  end
`endif

  always_ff @(posedge core_clk) begin
    if (rst)
      sts_busy <= 1'b1;
    else
      sts_busy <= (clearing && clear_word != '1) || resolve_q || head_loaded || (walking && !walk_end);
  end

  oit_walker u_walker (
    .clk            (core_clk),
    .rst            (rst),
    .load           (head_loaded),
    .load_half      (head_half),
    .heads_data     (heads_entries),
    .slot_parity    (slot[0]),
    .node_read      (walk_node_read),
    .node_addr      (walk_node_addr),
    .node_data      (node_read_data),
    .color_read     (walk_color_read),
    .color_addr     (walk_color_addr),
    .color_data     (color_read_data),
    .list_start     (list_start),
    .list_count     (list_count),
    .write_valid    (gather_write),
    .write_half     (gather_half),
    .write_position (gather_position),
    .write_depth    (gather_depth),
    .write_rgba     (gather_rgba)
  );

  oit_gather u_gather (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .slot_last      (slot_last),
    .slot_parity    (slot[0]),
    .list_start     (list_start),
    .list_count     (list_count),
    .write_valid    (gather_write),
    .write_half     (gather_half),
    .write_position (gather_position),
    .write_depth    (gather_depth),
    .write_rgba     (gather_rgba),
    .ret_valid      (ret_valid),
    .ret_data       (ret_data)
  );

  // Heads macro, shared by the append phase, the clear after reset and the walk, which never overlap
  assign heads_read = append_heads_read || head_read;
  assign heads_read_addr = head_read ? head_pixel[LOCAL_W-1:1] : append_heads_read_addr;
  assign heads_entries = {heads_read_data[32+ENTRY_W-1:32], heads_read_data[ENTRY_W-1:0]};

  assign heads_clear = clearing || list_start;
  assign heads_write = heads_clear || append_heads_write;

  always_comb begin
    if (clearing) begin
      heads_write_addr = clear_word;
      heads_write_mask = '1;
      heads_write_data = '0;
    end else if (list_start) begin
      heads_write_addr = slot[LOCAL_W-1:1];
      heads_write_mask = slot[0] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
      heads_write_data = '0;
    end else begin
      heads_write_addr = append_heads_write_addr;
      heads_write_mask = append_heads_write_half ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
      heads_write_data = {2{32'(append_heads_write_entry)}};
    end
  end

  oit_sram_heads u_heads (
    .clk     (core_clk),
    .rd_en   (heads_read),
    .rd_addr (heads_read_addr),
    .rd_data (heads_read_data),
    .wr_en   (heads_write),
    .wr_addr (heads_write_addr),
    .wr_data (heads_write_data),
    .wr_mask (heads_write_mask)
  );

  // Pool macros, written by the append unit and read by the walker
  assign node_enable = walk_node_read | append_pool_write;
  assign node_addr = walking ? walk_node_addr : append_pool_addr;
  assign color_enable = walk_color_read | append_pool_write;

  // The walk's last colour read comes in the cycle after the walk ends, so the walker's own
  // read enables select the colour address
  assign color_addr = |walk_color_read ? walk_color_addr : append_pool_addr;

  for (genvar j = 0; j < 4; j++) begin : g_pool
    oit_sram_node u_node (
      .clk     (core_clk),
      .en      (node_enable[j]),
      .wr      (append_pool_write[j]),
      .addr    (node_addr),
      .wr_data (append_node_data),
      .rd_data (node_read_data[j])
    );

    oit_sram_color u_color (
      .clk     (core_clk),
      .en      (color_enable[j]),
      .wr      (append_pool_write[j]),
      .addr    (color_addr),
      .wr_data (append_color_data),
      .rd_data (color_read_data[j])
    );
  end

endmodule
