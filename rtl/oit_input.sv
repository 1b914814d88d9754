// Quad input stage. Quads are taken into a one-entry skid buffer behind a registered
// quad_ready, checked lane by lane, and sent to the four bank lanes when every bank
// holds a credit for its input queue. Lanes 2 and 3 pass one more register stage in the
// north strip, and so do the credit returns of banks 2 and 3.
module oit_input
  import oit_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  port_reset,     // a copy of core_reset that switches with it
  input  logic                  scan_en,

  // Quad link
  input  logic                  quad_valid,
  output logic                  quad_ready,
  input  logic                  quad_last,
  input  logic [3:0]            quad_lane_valid,
  input  logic [4*PIXEL_W-1:0]  quad_pixel,
  input  logic [4*DEPTH_W-1:0]  quad_depth,
  input  logic [4*RGBA_W-1:0]   quad_rgba,

  // Sequencer and registers
  input  logic                  append_open,
  output logic                  last_taken,
  output logic                  lane_error,

  // Bank lanes
  output logic [3:0]            lane_valid,
  output logic [3:0]            lane_last,
  output logic [4*LOCAL_W-1:0]  lane_pixel,
  output logic [4*DEPTH_W-1:0]  lane_depth,
  output logic [4*RGBA_W-1:0]   lane_rgba,
  input  logic [3:0]            credit_return
);

  localparam int ENTRY_W = LOCAL_W + FRAG_W;
  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  logic                         ready;
  logic                         handshake;
  logic [3:0]                   lane_match;
  logic [3:0]                   lane_taken;
  logic [ENTRY_W-1:0]           quad_entry [4];

  logic                         skid_valid;
  logic                         skid_load;
  logic                         skid_clk;
  logic                         skid_last;
  logic [3:0]                   skid_lane;
  logic [ENTRY_W-1:0]           skid_entry [4];

  logic                         head_valid;
  logic                         head_last;
  logic [3:0]                   head_lane;
  logic [ENTRY_W-1:0]           head_entry [4];

  logic [CREDIT_W-1:0]          credit_count [4];
  logic [3:0]                   credit_back;
  logic [3:0]                   credit_take;
  logic [3:0]                   credit_left;
  logic                         send;
  logic                         stall;

  logic [3:0]                   send_lane;
  logic [3:0]                   near_valid;
  logic [3:0]                   near_last;
  logic [3:2]                   north_valid;
  logic [3:2]                   north_last;
  logic [3:2]                   north_clk;
  logic [3:2]                   north_credit;

  // Handshake
  assign handshake = quad_valid & ready;
  assign quad_ready = ready & ~port_reset;
  assign last_taken = handshake & quad_last;

  // Lane check: lane i must carry x[0] = i mod 2 and y[0] = i div 2
  for (genvar i = 0; i < 4; i++) begin : g_check
    localparam logic X_LOW = 1'(i % 2);
    localparam logic Y_LOW = 1'(i / 2);

    logic [PIXEL_W-1:0] pixel;

    assign pixel = quad_pixel[i*PIXEL_W +: PIXEL_W];
    assign lane_match[i] = (pixel[0] == X_LOW) && (pixel[5] == Y_LOW);
    assign quad_entry[i] = {pixel[9:6], pixel[4:1], quad_depth[i*DEPTH_W +: DEPTH_W], quad_rgba[i*RGBA_W +: RGBA_W]};
  end

  assign lane_taken = quad_lane_valid & lane_match;
  assign lane_error = handshake & |(quad_lane_valid & ~lane_match);

  // Skid buffer
  assign head_valid = skid_valid | handshake;
  assign send = head_valid & (&credit_left);
  assign stall = head_valid & ~(&credit_left);
  assign skid_load = handshake & ~(&credit_left);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      skid_valid <= stall;
      ready <= append_open & ~last_taken & ~stall;
    end
  end

  oit_clock_gate u_skid_gate (
    .clk     (core_clk),
    .rst     (core_reset),
    .en      (skid_load),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_last <= quad_last;
    skid_lane <= lane_taken;
    for (int i = 0; i < 4; i++)
      skid_entry[i] <= quad_entry[i];
  end

  assign head_last = skid_valid ? skid_last : quad_last;
  assign head_lane = skid_valid ? skid_lane : lane_taken;

  for (genvar i = 0; i < 4; i++) begin : g_head
    assign head_entry[i] = skid_valid ? skid_entry[i] : quad_entry[i];
  end

  // Lane registers
  assign send_lane = {4{send}} & head_lane;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      near_valid <= '0;
      near_last <= '0;
    end else begin
      near_valid <= send_lane;
      near_last <= {4{send & head_last}};
    end
  end

  // The lane registers load every cycle, and near_valid qualifies them. Gated on send_lane,
  // the clock gate's enable came from the quad pins through the skid logic and reached the
  // gate, which the tree clocks early, 54 ps late in the routed top.
  for (genvar i = 0; i < 4; i++) begin : g_near
    logic [ENTRY_W-1:0] entry;

    always_ff @(posedge core_clk) begin
      entry <= head_entry[i];
    end
  end

  // North strip stage for lanes 2 and 3
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      north_valid <= '0;
      north_last <= '0;
      north_credit <= '0;
    end else begin
      north_valid <= near_valid[3:2];
      north_last <= near_last[3:2];
      north_credit <= credit_return[3:2];
    end
  end

  for (genvar i = 2; i < 4; i++) begin : g_north
    logic [ENTRY_W-1:0] entry;

    oit_clock_gate u_gate (
      .clk     (core_clk),
      .rst     (core_reset),
      .en      (near_valid[i]),
      .test_en (scan_en),
      .gclk    (north_clk[i])
    );

    always_ff @(posedge north_clk[i]) begin
      entry <= g_near[i].entry;
    end
  end

  // Lane ports
  assign lane_valid = {north_valid, near_valid[1:0]};
  assign lane_last = {north_last, near_last[1:0]};

  for (genvar i = 0; i < 4; i++) begin : g_port
    logic [ENTRY_W-1:0] entry;

    if (i < 2) begin : g_near_port
      assign entry = g_near[i].entry;
    end else begin : g_north_port
      assign entry = g_north[i].entry;
    end

    assign lane_pixel[i*LOCAL_W +: LOCAL_W] = entry[FRAG_W +: LOCAL_W];
    assign lane_depth[i*DEPTH_W +: DEPTH_W] = entry[RGBA_W +: DEPTH_W];
    assign lane_rgba[i*RGBA_W +: RGBA_W] = entry[RGBA_W-1:0];
  end

  // Queue credits; a credit returning in this cycle can be taken at once, which keeps
  // the loop within the eight entries of a bank queue
  assign credit_back = {north_credit, credit_return[1:0]};
  assign credit_take = {4{send}} & (head_lane | {4{head_last}});

  for (genvar i = 0; i < 4; i++) begin : g_credit
    assign credit_left[i] = (credit_count[i] != '0) | credit_back[i];

    always_ff @(posedge core_clk) begin
      if (core_reset)
        credit_count[i] <= CREDIT_W'(QUEUE_DEPTH);
      else if (credit_take[i] != credit_back[i])
        credit_count[i] <= credit_take[i] ? credit_count[i] - 1'b1 : credit_count[i] + 1'b1;
    end
  end

endmodule
