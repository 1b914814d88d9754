// Shared sizes of the resolver
package oit_pkg;

  // Sort width: list limit, slot length and sorter inputs
  localparam int SORT_WIDTH = 16;
  localparam int BEATS = SORT_WIDTH / 4;
  localparam int BEAT_W = 2;

  // Tile and fragment fields
  localparam int PIXEL_W = 10;
  localparam int LOCAL_W = 8;
  localparam int DEPTH_W = 24;
  localparam int RGBA_W = 32;
  localparam int FRAG_W = DEPTH_W + RGBA_W;

  // Node pool
  localparam int NODE_W = 10;
  localparam int POOL_NODES = 1 << NODE_W;
  localparam int COUNT_W = 5;

  // Return beat: {beat, valid[3:0], fragment 3 .. fragment 0}
  localparam int RET_W = BEAT_W + 4 + 4 * FRAG_W;

  // Input queue of each bank
  localparam int QUEUE_DEPTH = 8;

  // Configuration ring frame
  localparam int RING_W = 48;

  // Scan chains per level
  localparam int BANK_CHAINS = 2;
  localparam int SORT_CHAINS = 4;
  localparam int TOP_CHAINS = 4 * BANK_CHAINS + SORT_CHAINS + 2;

  // Slot end to pixel at the east edge, in core cycles
  localparam int PIXEL_LATENCY = (SORT_WIDTH == 16) ? 22 : 16;
  localparam int PIXEL_LATENCY_MAX = 24;

endpackage
