// Order-independent transparency resolver of one 32x32 tile. The top joins the four bank
// partitions and the sorter with the quad input stage, the tile sequencer, a register on
// each return bus, the two-stage pixel output and the configuration ring node. Both reset
// pins are synchronized into both clocks, and the partitions take the clocked core reset.
module oit_resolver
  import oit_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  ring_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_CHAINS-1:0] scan_out,

  // Quad input, west edge
  input  logic                  quad_valid,
  output logic                  quad_ready,
  input  logic                  quad_last,
  input  logic [3:0]            quad_lane_valid,
  input  logic [4*PIXEL_W-1:0]  quad_pixel,
  input  logic [4*DEPTH_W-1:0]  quad_depth,
  input  logic [4*RGBA_W-1:0]   quad_rgba,

  // Pixel output, east edge
  output logic                  pix_valid,
  output logic [PIXEL_W-1:0]    pix_index,
  output logic [RGBA_W-1:0]     pix_rgba,

  // Configuration ring, north edge
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data
);

  localparam int BANK0_CHAIN = 0;
  localparam int BANK1_CHAIN = BANK0_CHAIN + BANK_CHAINS;
  localparam int SORT_CHAIN = BANK1_CHAIN + BANK_CHAINS;
  localparam int BANK2_CHAIN = SORT_CHAIN + SORT_CHAINS;
  localparam int BANK3_CHAIN = BANK2_CHAIN + BANK_CHAINS;
  localparam int TOP_CHAIN = BANK3_CHAIN + BANK_CHAINS;

  // Reset synchronizers
  logic core_reset;
  logic quad_reset;
  logic pix_reset;
  logic ring_reset;
  logic core_reset_ring;
  logic ring_reset_core;
  logic partition_rst_n;

  // The core reset's last stage has two copies, which gate quad_ready on the west edge and
  // pix_valid on the east edge. One flop between the two edges left both ports short of
  // their budgets after global routing (quad_ready -87 ps, pix_valid -38 ps at SS).
  oit_reset_sync #(.COPIES(3)) u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst       ({pix_reset, quad_reset, core_reset})
  );

  oit_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_reset)
  );

  oit_reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_reset_ring)
  );

  oit_reset_sync u_ring_reset_core (
    .clk       (core_clk),
    .rst_pin_n (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_reset_core)
  );

  assign partition_rst_n = ~core_reset;

  // Input stage
  logic                 append_open;
  logic                 last_taken;
  logic                 lane_error;
  logic [3:0]           lane_valid;
  logic [3:0]           lane_last;
  logic [4*LOCAL_W-1:0] lane_pixel;
  logic [4*DEPTH_W-1:0] lane_depth;
  logic [4*RGBA_W-1:0]  lane_rgba;
  logic [3:0]           credit_return;

  oit_input u_input (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .port_reset      (quad_reset),
    .scan_en         (scan_en),
    .quad_valid      (quad_valid),
    .quad_ready      (quad_ready),
    .quad_last       (quad_last),
    .quad_lane_valid (quad_lane_valid),
    .quad_pixel      (quad_pixel),
    .quad_depth      (quad_depth),
    .quad_rgba       (quad_rgba),
    .append_open     (append_open),
    .last_taken      (last_taken),
    .lane_error      (lane_error),
    .lane_valid      (lane_valid),
    .lane_last       (lane_last),
    .lane_pixel      (lane_pixel),
    .lane_depth      (lane_depth),
    .lane_rgba       (lane_rgba),
    .credit_return   (credit_return)
  );

  // Tile sequencer
  logic       ctrl_enable;
  logic [3:0] bank_busy;
  logic [3:0] bank_append_done;
  logic [3:0] ctl_resolve;

  oit_tile_seq u_tile_seq (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .ctrl_enable      (ctrl_enable),
    .last_taken       (last_taken),
    .bank_busy        (bank_busy),
    .bank_append_done (bank_append_done),
    .append_open      (append_open),
    .ctl_resolve      (ctl_resolve)
  );

  // Registers and the core half of the bridge
  logic        register_access;
  logic [31:0] register_data;
  logic        tile_done;
  logic [3:0]  bank_overflow;
  logic [3:0]  overflow_clear;
  logic        ctrl_overflow_mask;
  logic        request_toggle;
  logic        request_write;
  logic [2:0]  request_address;
  logic [4:0]  request_data;
  logic        acknowledge_toggle;
  logic [31:0] read_data;

  oit_regs u_regs (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .access               (register_access),
    .write                (request_write),
    .address              (request_address),
    .write_data           (request_data),
    .read_data            (register_data),
    .lane_error_event     (lane_error),
    .tile_done            (tile_done),
    .bank_overflow        (bank_overflow),
    .overflow_clear       (overflow_clear),
    .ctrl_enable          (ctrl_enable),
    .ctrl_overflow_mask   (ctrl_overflow_mask)
  );

  oit_bridge_core u_bridge_core (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .ring_reset         (ring_reset_core),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data),
    .access             (register_access),
    .register_data      (register_data)
  );

  // Ring node
  oit_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .core_reset         (core_reset_ring),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data)
  );

  // Banks
  logic             bank_ret_valid [4];
  logic [RET_W-1:0] bank_ret_data [4];
  logic             sort_ret_valid [4];
  logic [RET_W-1:0] sort_ret_data [4];

  oit_bank u_bank0 (
    .core_clk           (core_clk),
    .core_rst_n         (partition_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[BANK0_CHAIN +: BANK_CHAINS]),
    .scan_out           (scan_out[BANK0_CHAIN +: BANK_CHAINS]),
    .lane_valid         (lane_valid[0]),
    .lane_last          (lane_last[0]),
    .lane_pixel         (lane_pixel[0*LOCAL_W +: LOCAL_W]),
    .lane_depth         (lane_depth[0*DEPTH_W +: DEPTH_W]),
    .lane_rgba          (lane_rgba[0*RGBA_W +: RGBA_W]),
    .credit_return      (credit_return[0]),
    .ctl_resolve        (ctl_resolve[0]),
    .ctl_overflow_mask  (ctrl_overflow_mask),
    .ctl_overflow_clear (overflow_clear[0]),
    .sts_busy           (bank_busy[0]),
    .sts_append_done    (bank_append_done[0]),
    .sts_overflow       (bank_overflow[0]),
    .ret_valid          (bank_ret_valid[0]),
    .ret_data           (bank_ret_data[0])
  );

  oit_bank u_bank1 (
    .core_clk           (core_clk),
    .core_rst_n         (partition_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[BANK1_CHAIN +: BANK_CHAINS]),
    .scan_out           (scan_out[BANK1_CHAIN +: BANK_CHAINS]),
    .lane_valid         (lane_valid[1]),
    .lane_last          (lane_last[1]),
    .lane_pixel         (lane_pixel[1*LOCAL_W +: LOCAL_W]),
    .lane_depth         (lane_depth[1*DEPTH_W +: DEPTH_W]),
    .lane_rgba          (lane_rgba[1*RGBA_W +: RGBA_W]),
    .credit_return      (credit_return[1]),
    .ctl_resolve        (ctl_resolve[1]),
    .ctl_overflow_mask  (ctrl_overflow_mask),
    .ctl_overflow_clear (overflow_clear[1]),
    .sts_busy           (bank_busy[1]),
    .sts_append_done    (bank_append_done[1]),
    .sts_overflow       (bank_overflow[1]),
    .ret_valid          (bank_ret_valid[1]),
    .ret_data           (bank_ret_data[1])
  );

  oit_bank u_bank2 (
    .core_clk           (core_clk),
    .core_rst_n         (partition_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[BANK2_CHAIN +: BANK_CHAINS]),
    .scan_out           (scan_out[BANK2_CHAIN +: BANK_CHAINS]),
    .lane_valid         (lane_valid[2]),
    .lane_last          (lane_last[2]),
    .lane_pixel         (lane_pixel[2*LOCAL_W +: LOCAL_W]),
    .lane_depth         (lane_depth[2*DEPTH_W +: DEPTH_W]),
    .lane_rgba          (lane_rgba[2*RGBA_W +: RGBA_W]),
    .credit_return      (credit_return[2]),
    .ctl_resolve        (ctl_resolve[2]),
    .ctl_overflow_mask  (ctrl_overflow_mask),
    .ctl_overflow_clear (overflow_clear[2]),
    .sts_busy           (bank_busy[2]),
    .sts_append_done    (bank_append_done[2]),
    .sts_overflow       (bank_overflow[2]),
    .ret_valid          (bank_ret_valid[2]),
    .ret_data           (bank_ret_data[2])
  );

  oit_bank u_bank3 (
    .core_clk           (core_clk),
    .core_rst_n         (partition_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[BANK3_CHAIN +: BANK_CHAINS]),
    .scan_out           (scan_out[BANK3_CHAIN +: BANK_CHAINS]),
    .lane_valid         (lane_valid[3]),
    .lane_last          (lane_last[3]),
    .lane_pixel         (lane_pixel[3*LOCAL_W +: LOCAL_W]),
    .lane_depth         (lane_depth[3*DEPTH_W +: DEPTH_W]),
    .lane_rgba          (lane_rgba[3*RGBA_W +: RGBA_W]),
    .credit_return      (credit_return[3]),
    .ctl_resolve        (ctl_resolve[3]),
    .ctl_overflow_mask  (ctrl_overflow_mask),
    .ctl_overflow_clear (overflow_clear[3]),
    .sts_busy           (bank_busy[3]),
    .sts_append_done    (bank_append_done[3]),
    .sts_overflow       (bank_overflow[3]),
    .ret_valid          (bank_ret_valid[3]),
    .ret_data           (bank_ret_data[3])
  );

  // Return channels
  for (genvar b = 0; b < 4; b++) begin : g_return
    oit_return u_return (
      .core_clk   (core_clk),
      .core_reset (core_reset),
      .scan_en    (scan_en),
      .bank_valid (bank_ret_valid[b]),
      .bank_data  (bank_ret_data[b]),
      .sort_valid (sort_ret_valid[b]),
      .sort_data  (sort_ret_data[b])
    );
  end

  // Sorter
  logic               sort_pix_valid;
  logic [PIXEL_W-1:0] sort_pix_index;
  logic [RGBA_W-1:0]  sort_pix_rgba;

  oit_sort u_sort (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[SORT_CHAIN +: SORT_CHAINS]),
    .scan_out   (scan_out[SORT_CHAIN +: SORT_CHAINS]),
    .ret0_valid (sort_ret_valid[0]),
    .ret0_data  (sort_ret_data[0]),
    .ret1_valid (sort_ret_valid[1]),
    .ret1_data  (sort_ret_data[1]),
    .ret2_valid (sort_ret_valid[2]),
    .ret2_data  (sort_ret_data[2]),
    .ret3_valid (sort_ret_valid[3]),
    .ret3_data  (sort_ret_data[3]),
    .pix_valid  (sort_pix_valid),
    .pix_index  (sort_pix_index),
    .pix_rgba   (sort_pix_rgba)
  );

  // Pixel output
  oit_pixel_out u_pixel_out (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .port_reset (pix_reset),
    .scan_en    (scan_en),
    .sort_valid (sort_pix_valid),
    .sort_index (sort_pix_index),
    .sort_rgba  (sort_pix_rgba),
    .pix_valid  (pix_valid),
    .pix_index  (pix_index),
    .pix_rgba   (pix_rgba),
    .tile_done  (tile_done)
  );

  // Chains of the top's own flops are stitched after synthesis
  assign scan_out[TOP_CHAIN +: 2] = '0;

  // Schedule checks
  localparam int STAGGER = SORT_WIDTH / 4;
  localparam int TILE_PIXELS = 4 << LOCAL_W;
  localparam int FIRST_SLOT_LAST = 2 + SORT_WIDTH;
  localparam int LAST_SLOT_LAST = FIRST_SLOT_LAST + (TILE_PIXELS - 1) * STAGGER;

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
    if (!core_reset)
      reset_cycles <= '0;
    else if (reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;
    if (core_reset && reset_cycles == 4'd7)
      checks_armed <= 1'b1;
  end

  assert property (@(posedge core_clk) PIXEL_LATENCY <= PIXEL_LATENCY_MAX);

  assert property (@(posedge core_clk) disable iff (core_reset || !checks_armed)
    $countones({sort_ret_valid[0], sort_ret_valid[1], sort_ret_valid[2], sort_ret_valid[3]}) <= 1);

  // Pixel n leaves PIXEL_LATENCY cycles after its slot end. The sequencer's count reads
  // 2 + W + n*W/4 in the last cycle of that slot, one cycle before the slot end.
  // verilator lint_off TICKCOUNT
  assert property (@(posedge core_clk) disable iff (core_reset || !checks_armed)
    pix_valid == $past(u_tile_seq.resolving
                       && (int'(u_tile_seq.count) >= FIRST_SLOT_LAST)
                       && (int'(u_tile_seq.count) <= LAST_SLOT_LAST)
                       && ((int'(u_tile_seq.count) - FIRST_SLOT_LAST) % STAGGER == 0), PIXEL_LATENCY + 1));
  // verilator lint_on TICKCOUNT

  // The sequencer trusts sts_busy from its first cycle out of reset, while the banks
  // still show their reset values
  assert property (@(posedge core_clk) !$fell(core_reset) || (&bank_busy));
`endif

endmodule
