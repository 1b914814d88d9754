// Self-checking top-level testbench of the resolver
`timescale 1ns/1ps
module oit_resolver_tb;
  import oit_pkg::*;
  import oit_scoreboard_pkg::*;

  localparam int PIXEL_SPACING = SORT_WIDTH / 4;
  localparam int HEADS_WORDS = 128;
  localparam int RESPONSE_LIMIT = 12;
  localparam int REFUSAL_LIMIT = 3;
  localparam int FORWARD_EDGES = 1;
  localparam int TILE_DEADLINE = 8000;
  localparam int STALL_LIMIT = 30000;
  localparam int CASE_LINES = 16384;
  localparam int READY_BLOCK_PIXELS = 1008;
  localparam int TILE_BASE_CYCLES = 255 * SORT_WIDTH + SORT_WIDTH + 3 * SORT_WIDTH / 4 + PIXEL_LATENCY + 2;
  localparam int DRAIN_LIMIT = 70;

  // The walks end PIXEL_LATENCY cycles before the last pixel. The bench allows the banks' idle status
  // this many cycles more to reach the sequencer and reopen quad_ready.
  localparam int REOPEN_LIMIT = 10;
  localparam int MAX_ERRORS = 10;

  // Ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;
  logic quad_valid = 1'b0;
  logic quad_ready;
  logic quad_last = 1'b0;
  logic [3:0] quad_lane_valid = '0;
  logic [4*PIXEL_W-1:0] quad_pixel = '0;
  logic [4*DEPTH_W-1:0] quad_depth = '0;
  logic [4*RGBA_W-1:0] quad_rgba = '0;
  logic pix_valid;
  logic [PIXEL_W-1:0] pix_index;
  logic [RGBA_W-1:0] pix_rgba;
  logic ring_in_valid = 1'b0;
  logic [RING_W-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [RING_W-1:0] ring_out_data;

  oit_resolver dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_last      (quad_last),
    .quad_lane_valid(quad_lane_valid),
    .quad_pixel     (quad_pixel),
    .quad_depth     (quad_depth),
    .quad_rgba      (quad_rgba),
    .pix_valid      (pix_valid),
    .pix_index      (pix_index),
    .pix_rgba       (pix_rgba),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Quad as the case files hold it: gap, last, lane valids, pixels, depths, colours
  typedef struct packed {
    logic [7:0] gap;
    logic last;
    logic [3:0] lane_valid;
    logic [4*PIXEL_W-1:0] pixel;
    logic [4*DEPTH_W-1:0] depth;
    logic [4*RGBA_W-1:0] rgba;
  } quad_t;

  typedef struct packed {
    quad_t quad;
    int tag;
  } quad_item_t;

  typedef struct packed {
    logic [RING_W-1:0] frame;
    longint edge_number;
  } ring_send_t;

  typedef struct packed {
    logic [RING_W-1:0] frame;
    longint due;
  } ring_forward_t;

  typedef struct packed {
    logic [RING_W-1:0] frame;
    longint captured;
    int others;
  } ring_request_t;

  typedef struct packed {
    logic [RING_W-1:0] frame;
    logic [RING_W-1:0] request;
    longint captured;
    longint seen;
  } ring_response_t;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  string cases_dir = "tests/cases";

  // Clock grid in ps
  longint core_period_ps = 1000;
  longint core_low_ps = 500;
  longint core_high_ps = 500;
  longint ring_period_ps = 10000;
  longint ring_low_ps = 5000;
  longint ring_high_ps = 5000;
  longint ring_phase_ps = 0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  event core_drive_event;
  event ring_drive_event;

  // Failures
  int errors = 0;

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL %s (core edge %0d, ring edge %0d, %0t)", reason, core_cycle, ring_cycle, $realtime);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Stimulus random numbers (xorshift), seeded from +seed
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] noise_state = 64'hD1B5_4A32_D192_ED03;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic logic [31:0] noise32();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 7;
    noise_state ^= noise_state << 17;
    return noise_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    logic [31:0] value = random32();
    return limit <= 1 ? 0 : int'(value % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Time in ps and the clock grid
  // $realtime is copied to a real first, because the simulator reads it as an integer inside a product.
  function automatic longint now_ps();
    real now_ns = $realtime;
    return longint'($rtoi(now_ns * 1000.0 + 0.5));
  endfunction

  function automatic longint core_edge_time(longint number);
    return core_low_ps + (number - 1) * core_period_ps;
  endfunction

  function automatic longint ring_edge_time(longint number);
    return ring_phase_ps + ring_low_ps + (number - 1) * ring_period_ps;
  endfunction

  task automatic wait_until_ps(longint target);
    longint now = now_ps();
    if (target > now)
      #(real'(target - now) / 1000.0);
  endtask

  // A reset pin must not move at a sample point or an edge, or the bench would count its edges wrongly.
  function automatic bit pin_clash(longint when);
    longint core_offset = ((when - core_low_ps) % core_period_ps + core_period_ps) % core_period_ps;
    longint ring_offset = ((when - ring_phase_ps - ring_low_ps) % ring_period_ps + ring_period_ps) % ring_period_ps;
    return core_offset == 0 || core_offset == core_period_ps - 1 || ring_offset == 0 || ring_offset == ring_period_ps - 1;
  endfunction

  function automatic longint pin_time(longint when);
    while (pin_clash(when))
      when--;
    return when;
  endfunction

  task automatic set_resets_at(longint when, int core_value, int ring_value);
    wait_until_ps(pin_time(when));
    if (core_value >= 0)
      core_rst_n = core_value[0];
    if (ring_value >= 0)
      ring_rst_n = ring_value[0];
  endtask

  // Reset edges as each domain counts them: the first edge after the pin moved.
  // The logic is reset at the 3rd edge after the fall through the 4th after the rise, and the
  // gated outputs are 0 at the samples of those same edges.
  longint core_fall_edge = -100;
  longint core_rise_edge = -100;
  longint ring_fall_edge = -100;
  longint ring_rise_edge = -100;
  longint bridge_fall_edge = -100;
  longint bridge_rise_edge = -100;
  bit core_pin_high = 1'b1;
  bit ring_pin_high = 1'b1;
  bit bridge_pin_high = 1'b1;

  function automatic bit reset_window(longint number, longint fall, longint rise);
    if (fall < 0 || number < fall + 2)
      return 1'b0;
    if (rise > fall && number > rise + 3)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit core_in_reset(longint number);
    return reset_window(number, core_fall_edge, core_rise_edge);
  endfunction

  function automatic bit ring_in_reset(longint number);
    return reset_window(number, ring_fall_edge, ring_rise_edge);
  endfunction

  function automatic bit bridge_in_reset(longint number);
    return reset_window(number, bridge_fall_edge, bridge_rise_edge);
  endfunction

  // Scoreboard state
  tile_model building;
  tile_model expected_tiles [$];
  tile_model tile_checks [$];
  tile_model pixel_tile;
  bit pixel_tile_active = 1'b0;
  int pixel_number = 0;
  longint pixel_next_edge = 0;
  longint tiles_closed = 0;
  longint tiles_done = 0;
  longint pixels_seen = 0;
  longint quads_accepted = 0;
  longint core_resets_seen = 0;
  logic [31:0] ctrl_model = CTRL_RESET;
  logic [4:0] status_model = '0;
  logic [15:0] tile_count_model = '0;
  bit ready_blocked = 1'b0;
  bit enable_off_check = 1'b0;
  bit tile_checks_on = 1'b1;
  bit tile_check_busy = 1'b0;
  bit record_handshakes = 1'b0;
  longint handshake_log [$];
  int tile_cycles_log [$];
  longint tile_done_log [$];
  longint ready_rise_edge = -1;
  longint tile_done_edge = -1;
  longint reopen_earliest = 1000000;
  longint reopen_latest = -1000000;
  longint first_handshake_after_reset = -1;
  bit core_monitor_on = 1'b0;
  bit quad_accepted_raw = 1'b0;
  bit last_ready = 1'b0;
  logic [43:0] core_snapshot = '0;
  bit core_snapshot_valid = 1'b0;

  // Quad driver
  quad_item_t quad_queue [$];
  quad_item_t driver_item;
  bit driver_busy = 1'b0;
  int driver_gap = 0;
  int driver_wait = 0;
  int driver_tag = -1;
  bit quad_noise = 1'b1;

  // Ring state
  ring_send_t ring_send [$];
  ring_forward_t forwards [$];
  ring_request_t outstanding [$];
  ring_response_t responses [$];
  bit ring_monitor_on = 1'b0;
  bit ring_lock = 1'b0;
  logic [48:0] ring_snapshot = '0;
  bit ring_snapshot_valid = 1'b0;
  longint ring_accesses = 0;
  longint frames_forwarded = 0;
  longint frames_dropped = 0;

  // Case files
  logic [279:0] case_quads [CASE_LINES];
  logic [43:0] case_pixels [CASE_LINES];
  logic [4:0] case_tile_flags [16];
  string meta [string];
  int case_quad_count = 0;
  int case_tiles = 0;
  string case_name = "";

  // Core domain: sample just before each edge
  function automatic void core_sample_step();
    bit output_quiet;
    core_cycle++;
    if (now_ps() + 1 != core_edge_time(core_cycle))
      fail("core clock is off its grid");
    if (!core_rst_n && core_pin_high) begin
      core_fall_edge = core_cycle;
      core_pin_high = 1'b0;
    end else if (core_rst_n && !core_pin_high) begin
      core_rise_edge = core_cycle;
      core_pin_high = 1'b1;
    end
    quad_accepted_raw = quad_valid && quad_ready;
    output_quiet = core_in_reset(core_cycle);
    if (output_quiet && core_cycle == core_fall_edge + 2) begin
      core_monitor_on = 1'b1;
      discard_core_state();
    end
    if (!core_monitor_on)
      return;

    if (core_snapshot_valid && core_snapshot != {quad_ready, pix_valid, pix_index, pix_rgba})
      fail("a core output changed between clock edges");
    if (output_quiet) begin
      if (quad_ready)
        fail("quad_ready is 1 while the core logic is in reset");
      if (pix_valid)
        fail("pix_valid is 1 while the core logic is in reset");
      last_ready = 1'b0;
      return;
    end

    // Ready rules
    if (quad_ready && core_rise_edge > core_fall_edge && core_cycle <= core_rise_edge + 4 + HEADS_WORDS)
      fail("quad_ready rose before the banks could clear their heads");
    if (quad_ready && ready_blocked)
      fail("quad_ready rose before the tile was resolved");
    if (quad_ready && enable_off_check)
      fail("quad_ready rose with CTRL.enable at 0");
    if (quad_ready && !last_ready && ready_rise_edge < 0)
      ready_rise_edge = core_cycle;
    if (tile_done_edge > 0 && (quad_ready || !ctrl_model[0])) begin
      if (core_cycle - tile_done_edge < reopen_earliest)
        reopen_earliest = core_cycle - tile_done_edge;
      if (core_cycle - tile_done_edge > reopen_latest)
        reopen_latest = core_cycle - tile_done_edge;
      tile_done_edge = -1;
    end else if (tile_done_edge > 0 && core_cycle - tile_done_edge == REOPEN_LIMIT + 1) begin
      fail($sformatf("quad_ready is still 0 %0d cycles after the last pixel of tile %0d, the walks ended %0d cycles before it",
                     REOPEN_LIMIT, tiles_done - 1, PIXEL_LATENCY));
    end
    last_ready = quad_ready;

    if (quad_accepted_raw) begin
      if (first_handshake_after_reset < 0)
        first_handshake_after_reset = core_cycle;
      monitor_quad();
    end
    monitor_pixel();
  endfunction

  function automatic void discard_core_state();
    if (building.quads > 0 || expected_tiles.size() > 0 || pixel_tile_active)
      $display("core reset at edge %0d discards a tile of %0d quads and %0d tiles waiting",
               core_cycle, building.quads, expected_tiles.size() + (pixel_tile_active ? 1 : 0));
    building = new;
    expected_tiles.delete();
    pixel_tile_active = 1'b0;
    ready_blocked = 1'b0;
    ctrl_model = CTRL_RESET;
    status_model = '0;
    tile_count_model = '0;
    ready_rise_edge = -1;
    first_handshake_after_reset = -1;
    tile_done_edge = -1;
    core_resets_seen++;
  endfunction

  function automatic void monitor_quad();
    logic [4:0] raised;
    quads_accepted++;
    if (record_handshakes)
      handshake_log.push_back(core_cycle);
    raised = building.append_quad(quad_lane_valid, quad_pixel, quad_depth, quad_rgba, ctrl_model[2:0]);
    status_model |= raised;
    if (quad_last)
      close_tile();
  endfunction

  function automatic void close_tile();
    building.last_edge = core_cycle;
    building.number = int'(tiles_closed);
    tiles_closed++;
    if (driver_tag >= 0) begin
      building.from_file = 1'b1;
      building.file_tile = driver_tag;
      building.file_flags = case_tile_flags[driver_tag];
      for (int n = 0; n < TILE_PIXELS; n++)
        building.file_pixel[n] = case_pixels[driver_tag * TILE_PIXELS + n];
    end
    building.close();
    expected_tiles.push_back(building);
    building = new;
    ready_blocked = 1'b1;
  endfunction

  function automatic void monitor_pixel();
    logic [9:0] index;
    logic [31:0] colour;
    if (pixel_tile_active && core_cycle == pixel_next_edge && !pix_valid) begin
      fail($sformatf("pixel %0d of tile %0d is missing, pixels must leave every %0d cycles",
                     pixel_number, pixel_tile.number, PIXEL_SPACING));
      pixel_tile_active = 1'b0;
      return;
    end
    if (!pix_valid) begin
      if (!pixel_tile_active && expected_tiles.size() > 0) begin
        tile_model waiting = expected_tiles[0];
        if (core_cycle - waiting.last_edge > TILE_DEADLINE) begin
          fail($sformatf("tile %0d has no pixel %0d cycles after its quad_last", waiting.number, TILE_DEADLINE));
          void'(expected_tiles.pop_front());
        end
      end
      return;
    end

    if (pixel_tile_active && core_cycle != pixel_next_edge)
      fail($sformatf("pixel %0d of tile %0d leaves %0d cycles after the one before, not %0d",
                     pixel_number, pixel_tile.number, core_cycle - pixel_next_edge + PIXEL_SPACING, PIXEL_SPACING));
    if (!pixel_tile_active) begin
      if (expected_tiles.size() == 0) begin
        fail($sformatf("pixel %03h = %08h with no tile to resolve", pix_index, pix_rgba));
        return;
      end
      pixel_tile = expected_tiles.pop_front();
      pixel_tile_active = 1'b1;
      pixel_number = 0;
      tile_checks.push_back(pixel_tile);
    end

    index = output_index(pixel_number);
    colour = pixel_tile.colour[pixel_number];
    if (pix_index != index || pix_rgba != colour)
      fail($sformatf("tile %0d pixel %0d: index %03h rgba %08h, expected %03h %08h",
                     pixel_tile.number, pixel_number, pix_index, pix_rgba, index, colour));
    if (pixel_tile.from_file) begin
      if (pixel_tile.file_pixel[pixel_number] != {2'b00, index, colour})
        fail($sformatf("case %s tile %0d pixel %0d: reference model gives %011h, scoreboard %03h %08h",
                       case_name, pixel_tile.file_tile, pixel_number, pixel_tile.file_pixel[pixel_number], index, colour));
      else if (pixel_tile.file_pixel[pixel_number] != {2'b00, pix_index, pix_rgba})
        fail($sformatf("case %s tile %0d pixel %0d: reference model gives %011h", case_name,
                       pixel_tile.file_tile, pixel_number, pixel_tile.file_pixel[pixel_number]));
    end

    pixel_number++;
    pixels_seen++;
    pixel_next_edge = core_cycle + PIXEL_SPACING;
    if (pixel_number == READY_BLOCK_PIXELS)
      ready_blocked = 1'b0;
    if (pixel_number == TILE_PIXELS) begin
      tile_cycles_log.push_back(int'(core_cycle - pixel_tile.last_edge));
      tiles_done++;
      tile_count_model++;
      tile_done_log.push_back(core_cycle);
      tile_done_edge = quad_ready || building.quads > 0 || expected_tiles.size() > 0 ? -1 : core_cycle;
      if (core_cycle - pixel_tile.last_edge <= TILE_BASE_CYCLES
          || core_cycle - pixel_tile.last_edge >= TILE_BASE_CYCLES + DRAIN_LIMIT)
        fail($sformatf("tile %0d took %0d cycles from quad_last to its last pixel, outside %0d plus a drain under %0d",
                       pixel_tile.number, core_cycle - pixel_tile.last_edge, TILE_BASE_CYCLES, DRAIN_LIMIT));
      pixel_tile_active = 1'b0;
    end
  endfunction

  // Core domain: drive at the falling edge
  function automatic void core_drive_step();
    core_snapshot = {quad_ready, pix_valid, pix_index, pix_rgba};
    core_snapshot_valid = core_monitor_on;
    if (driver_busy && quad_valid && quad_accepted_raw)
      driver_busy = 1'b0;
    if (!driver_busy && quad_queue.size() > 0) begin
      driver_item = quad_queue.pop_front();
      driver_busy = 1'b1;
      driver_gap = int'(driver_item.quad.gap);
      driver_wait = 0;
    end

    if (driver_busy && driver_gap == 0) begin
      quad_valid = 1'b1;
      quad_last = driver_item.quad.last;
      quad_lane_valid = driver_item.quad.lane_valid;
      quad_pixel = driver_item.quad.pixel;
      quad_depth = driver_item.quad.depth;
      quad_rgba = driver_item.quad.rgba;
      driver_tag = driver_item.tag;
      driver_wait++;
      if (driver_wait == STALL_LIMIT)
        fail($sformatf("a quad has waited %0d cycles for quad_ready", STALL_LIMIT));
    end else begin
      if (driver_busy)
        driver_gap--;
      quad_valid = 1'b0;
      if (quad_noise) begin
        quad_last = noise32() % 2 == 1;
        quad_lane_valid = noise32() % 16;
        quad_pixel = {noise32(), noise32()};
        quad_depth = {noise32(), noise32(), noise32()};
        quad_rgba = {noise32(), noise32(), noise32(), noise32()};
      end
    end
  endfunction

  // Ring domain: sample just before each edge
  function automatic void ring_sample_step();
    bit output_quiet;
    ring_cycle++;
    if (now_ps() + 1 != ring_edge_time(ring_cycle))
      fail("ring clock is off its grid");
    if (!ring_rst_n && ring_pin_high) begin
      ring_fall_edge = ring_cycle;
      ring_pin_high = 1'b0;
    end else if (ring_rst_n && !ring_pin_high) begin
      ring_rise_edge = ring_cycle;
      ring_pin_high = 1'b1;
    end
    if (!core_rst_n && bridge_pin_high) begin
      bridge_fall_edge = ring_cycle;
      bridge_pin_high = 1'b0;
    end else if (core_rst_n && !bridge_pin_high) begin
      bridge_rise_edge = ring_cycle;
      bridge_pin_high = 1'b1;
    end
    output_quiet = ring_in_reset(ring_cycle);
    if (output_quiet && ring_cycle == ring_fall_edge + 2) begin
      ring_monitor_on = 1'b1;
      outstanding.delete();
    end
    if (!ring_monitor_on)
      return;

    if (ring_snapshot_valid && ring_snapshot != {ring_out_valid, ring_out_data})
      fail("a ring output changed between clock edges");
    if (output_quiet) begin
      if (ring_out_valid)
        fail($sformatf("ring_out_valid is 1 while the ring node is in reset (frame %012h)", ring_out_data));
      while (forwards.size() > 0 && forwards[0].due <= ring_cycle)
        void'(forwards.pop_front());
    end else begin
      ring_output();
    end
    ring_capture();

    for (int i = outstanding.size() - 1; i >= 0; i--)
      if (ring_cycle - outstanding[i].captured >= RESPONSE_LIMIT + outstanding[i].others) begin
        fail($sformatf("no response to request %012h within %0d ring cycles", outstanding[i].frame,
                       RESPONSE_LIMIT + outstanding[i].others));
        outstanding.delete(i);
      end
  endfunction

  function automatic void ring_capture();
    logic [RING_W-1:0] frame = ring_in_data;
    if (!ring_in_valid)
      return;
    if (ring_in_reset(ring_cycle)) begin
      frames_dropped++;
      return;
    end
    if (frame[45]) begin
      forwards.push_back('{frame: frame, due: ring_cycle + FORWARD_EDGES});
    end else if (frame[43:40] != 4'd0) begin
      frame[43:40] = frame[43:40] - 4'd1;
      forwards.push_back('{frame: frame, due: ring_cycle + FORWARD_EDGES});
    end else begin
      outstanding.push_back('{frame: frame, captured: ring_cycle, others: 0});
    end
  endfunction

  function automatic void ring_output();
    logic [RING_W-1:0] frame = ring_out_data;
    ring_request_t request;
    int match = -1;
    if (forwards.size() > 0 && forwards[0].due == ring_cycle) begin
      if (!ring_out_valid)
        fail($sformatf("forwarded frame %012h is missing", forwards[0].frame));
      else if (frame != forwards[0].frame)
        fail($sformatf("ring_out carries %012h where the forwarded frame %012h is due", frame, forwards[0].frame));
      void'(forwards.pop_front());
      frames_forwarded++;
      foreach (outstanding[i])
        outstanding[i].others++;
      return;
    end
    if (!ring_out_valid)
      return;

    // A response: the oldest outstanding request with its write bit and address
    foreach (outstanding[i])
      if (match < 0 && outstanding[i].frame[44] == frame[44] && outstanding[i].frame[39:32] == frame[39:32])
        match = i;
    if (!frame[45] || frame[47] || frame[43:40] != 4'd0 || match < 0) begin
      fail($sformatf("unexpected frame %012h on ring_out", frame));
      return;
    end
    request = outstanding[match];
    outstanding.delete(match);
    if (frame[46] && frame[31:0] != 32'd0)
      fail($sformatf("error response %012h carries data", frame));
    if (!frame[46] && frame[44] && frame[31:0] != request.frame[31:0])
      fail($sformatf("write response %012h does not return the request's data %08h", frame, request.frame[31:0]));
    responses.push_back('{frame: frame, request: request.frame, captured: request.captured, seen: ring_cycle});
    foreach (outstanding[i])
      outstanding[i].others++;
  endfunction

  // Ring domain: drive at the falling edge
  function automatic void ring_drive_step();
    ring_snapshot = {ring_out_valid, ring_out_data};
    ring_snapshot_valid = ring_monitor_on;
    if (ring_send.size() > 0 && ring_send[0].edge_number <= ring_cycle + 1) begin
      if (ring_send[0].edge_number != 0 && ring_send[0].edge_number < ring_cycle + 1)
        fail($sformatf("frame %012h missed its ring edge %0d", ring_send[0].frame, ring_send[0].edge_number));
      ring_in_valid = 1'b1;
      ring_in_data = ring_send.pop_front().frame;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = {noise32(), noise32()};
    end
  endfunction

  // Clocks
  task automatic core_clock_loop();
    forever begin
      wait_until_ps(core_edge_time(core_cycle + 1) - 1);
      core_sample_step();
      wait_until_ps(core_edge_time(core_cycle));
      core_clk = 1'b1;
      wait_until_ps(core_edge_time(core_cycle) + core_high_ps);
      core_clk = 1'b0;
      core_drive_step();
      ->core_drive_event;
    end
  endtask

  task automatic ring_clock_loop();
    forever begin
      wait_until_ps(ring_edge_time(ring_cycle + 1) - 1);
      ring_sample_step();
      wait_until_ps(ring_edge_time(ring_cycle));
      ring_clk = 1'b1;
      wait_until_ps(ring_edge_time(ring_cycle) + ring_high_ps);
      ring_clk = 1'b0;
      ring_drive_step();
      ->ring_drive_event;
    end
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(core_drive_event);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(ring_drive_event);
  endtask

  // Return in time to schedule a frame for ring edge number. A frame queued after a drive step
  // goes out at the next one, so it must be queued two edges ahead.
  task automatic ring_wait_edge(longint number);
    while (ring_cycle < number - 2)
      @(ring_drive_event);
  endtask

  // Ring master
  task automatic ring_acquire();
    while (ring_lock)
      @(ring_drive_event);
    ring_lock = 1'b1;
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  task automatic ring_wait_response(input logic [RING_W-1:0] request, input int limit, output bit found,
                                    output ring_response_t response);
    found = 1'b0;
    response = '0;
    for (int waited = 0; waited < limit && !found; waited++) begin
      @(ring_drive_event);
      for (int i = 0; i < responses.size(); i++)
        if (responses[i].request == request) begin
          response = responses[i];
          responses.delete(i);
          found = 1'b1;
          break;
        end
    end
  endtask

  function automatic logic [RING_W-1:0] request_frame(bit write, logic [7:0] address, logic [31:0] data);
    return {3'b000, write, 4'd0, address, data};
  endfunction

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output bit error, output logic [31:0] read_data);
    logic [RING_W-1:0] request = request_frame(write, address, data);
    ring_response_t response;
    bit found;
    ring_acquire();
    ring_send.push_back('{frame: request, edge_number: 0});
    ring_wait_response(request, 4 * RESPONSE_LIMIT, found, response);
    ring_release();
    ring_accesses++;
    error = 1'b1;
    read_data = '0;
    if (!found)
      fail($sformatf("no response to the %s of register %02h", write ? "write" : "read", address));
    else begin
      error = response.frame[46];
      read_data = response.frame[31:0];
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    bit error;
    logic [31:0] data;
    ring_access(1'b0, address, 32'd0, error, data);
    if (error)
      fail($sformatf("read of %s (%02h) got the error response", what, address));
    else if (data != expected)
      fail($sformatf("%s (%02h) reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input string what);
    bit error;
    logic [31:0] read_data;
    ring_access(1'b1, address, data, error, read_data);
    if (error)
      fail($sformatf("write of %08h to %s (%02h) got the error response", data, what, address));
  endtask

  task automatic expect_error(input bit write, input logic [7:0] address, input logic [31:0] data, input string what);
    bit error;
    logic [31:0] read_data;
    ring_access(write, address, data, error, read_data);
    if (!error)
      fail($sformatf("%s of %02h (%s) did not get the error response", write ? "write" : "read", address, what));
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    expect_write(REG_CTRL, value, "CTRL");
    ctrl_model = value & 32'h7;
  endtask

  task automatic clear_status(input logic [4:0] bits);
    status_model &= ~bits;
    expect_write(REG_STATUS, {27'd0, bits}, "STATUS");
  endtask

  // Registers after each tile's appends, read while it resolves
  task automatic tile_check_loop();
    tile_model tile;
    forever begin
      while (tile_checks.size() == 0)
        @(ring_drive_event);
      tile = tile_checks.pop_front();
      if (!tile_checks_on)
        continue;
      tile_check_busy = 1'b1;
      if (tile.from_file && tile.flags != tile.file_flags)
        fail($sformatf("case %s tile %0d: scoreboard sets STATUS %02h, reference model %02h", case_name,
                       tile.file_tile, tile.flags, tile.file_flags));
      expect_read(REG_STATUS, {27'd0, status_model}, $sformatf("STATUS after the appends of tile %0d with CTRL %0h",
                                                               tile.number, ctrl_model));
      clear_status(5'h1F);
      expect_read(REG_STATUS, 32'd0, "STATUS after a write of ones");
      expect_read(REG_TILE_COUNT, {16'd0, tile_count_model}, "TILE_COUNT");
      expect_read(REG_CTRL, ctrl_model, "CTRL");
      expect_read(REG_DROP_COUNT, 32'd0, "DROP_COUNT");
      tile_check_busy = 1'b0;
    end
  endtask

  // Stimulus
  function automatic void push_quad(int gap, bit last, logic [3:0] lane_valid, logic [4*PIXEL_W-1:0] pixel,
                                    logic [4*DEPTH_W-1:0] depth, logic [4*RGBA_W-1:0] rgba, int tag);
    quad_item_t item;
    item.quad.gap = gap[7:0];
    item.quad.last = last;
    item.quad.lane_valid = lane_valid;
    item.quad.pixel = pixel;
    item.quad.depth = depth;
    item.quad.rgba = rgba;
    item.tag = tag;
    quad_queue.push_back(item);
  endfunction

  function automatic logic [23:0] random_depth(int tie_percent);
    logic [31:0] value = random32();
    if (chance(tie_percent))
      case (random_below(6))
        0: return 24'h000000;
        1: return 24'h000001;
        2: return 24'h7FFFFF;
        3: return 24'h800000;
        4: return 24'hFFFFFE;
        default: return 24'hFFFFFF;
      endcase
    return value[23:0];
  endfunction

  // Premultiplied colour, or any four bytes (colour above alpha)
  function automatic logic [31:0] random_colour(int overbright_percent);
    int alpha;
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
    if (chance(overbright_percent))
      return random32();
    case (random_below(4))
      0: alpha = 0;
      1: alpha = 255;
      default: alpha = random_below(256);
    endcase
    red = 8'(random_below(alpha + 1));
    green = 8'(random_below(alpha + 1));
    blue = 8'(random_below(alpha + 1));
    return {red, green, blue, 8'(alpha)};
  endfunction

  function automatic int random_gap(int style);
    int pick = random_below(100);
    if (style == 0)
      return 0;
    if (pick < 70)
      return 0;
    if (pick < 90)
      return 1 + random_below(3);
    if (pick < 98)
      return 4 + random_below(17);
    return 21 + random_below(100);
  endfunction

  // Random tile: hot pixels make lists past the limit, error_percent of valid lanes get wrong index bits.
  // last_style 0 puts quad_last on the final data quad, 1 on an extra quad with no valid lane.
  function automatic void random_tile(int quads, int valid_percent, int hot_percent, int error_percent,
                                      int gap_style, int last_style);
    logic [7:0] hot [BANKS][8];
    foreach (hot[lane, i])
      hot[lane][i] = 8'(random_below(BANK_PIXELS));
    for (int quad = 0; quad < quads; quad++) begin
      logic [3:0] lane_valid = '0;
      logic [4*PIXEL_W-1:0] pixel;
      logic [4*DEPTH_W-1:0] depth;
      logic [4*RGBA_W-1:0] rgba;
      for (int lane = 0; lane < BANKS; lane++) begin
        logic [9:0] index;
        if (chance(valid_percent)) begin
          logic [7:0] local_pixel = chance(hot_percent) ? hot[lane][random_below(8)] : 8'(random_below(BANK_PIXELS));
          lane_valid[lane] = 1'b1;
          index = tile_index(lane, local_pixel);
          if (chance(error_percent))
            index ^= chance(50) ? 10'h001 : 10'h020;
          depth[24*lane +: 24] = random_depth(25);
          rgba[32*lane +: 32] = random_colour(25);
        end else begin
          index = 10'(random_below(TILE_PIXELS));
          depth[24*lane +: 24] = random_depth(0);
          rgba[32*lane +: 32] = random32();
        end
        pixel[10*lane +: 10] = index;
      end
      push_quad(random_gap(gap_style), last_style == 0 && quad == quads - 1, lane_valid, pixel, depth, rgba, -1);
    end
    if (last_style != 0)
      push_quad(random_gap(gap_style), 1'b1, 4'b0000, {noise32(), noise32()}, {3{noise32()}}, {4{noise32()}}, -1);
  endfunction

  // Full quads with no lane repeating a pixel within three quads: lane i takes pixel (quad * 7 + i * 31) mod 256
  function automatic void burst_tile(int quads, bit last);
    for (int quad = 0; quad < quads; quad++) begin
      logic [4*PIXEL_W-1:0] pixel;
      logic [4*DEPTH_W-1:0] depth;
      logic [4*RGBA_W-1:0] rgba;
      for (int lane = 0; lane < BANKS; lane++) begin
        pixel[10*lane +: 10] = tile_index(lane, 8'((quad * 7 + lane * 31) % BANK_PIXELS));
        depth[24*lane +: 24] = random_depth(10);
        rgba[32*lane +: 32] = random_colour(10);
      end
      push_quad(0, last && quad == quads - 1, 4'b1111, pixel, depth, rgba, -1);
    end
  endfunction

  task automatic wait_quads_sent();
    longint start = core_cycle;
    while (quad_queue.size() > 0 || driver_busy) begin
      @(core_drive_event);
      if (core_cycle - start > 200000) begin
        fail("the quads were not taken");
        quad_queue.delete();
        break;
      end
    end
  endtask

  task automatic wait_idle();
    longint start = core_cycle;
    wait_quads_sent();
    while (expected_tiles.size() > 0 || pixel_tile_active || tile_checks.size() > 0 || tile_check_busy || ring_lock) begin
      @(core_drive_event);
      if (core_cycle - start > 40000) begin
        fail("the bench did not come to rest");
        break;
      end
    end
  endtask

  task automatic wait_ready();
    longint start = core_cycle;
    while (!(core_monitor_on && quad_ready)) begin
      @(core_drive_event);
      if (core_cycle - start > 2000) begin
        fail("quad_ready did not rise");
        break;
      end
    end
  endtask

  // Case files
  function automatic longint meta_number(string key);
    longint value = 0;
    string text;
    if (!meta.exists(key)) begin
      fail($sformatf("%s.meta has no %s", case_name, key));
      return 0;
    end
    text = meta[key];
    if (text.substr(0, 1) == "0x")
      void'($sscanf(text.substr(2, text.len() - 1), "%h", value));
    else
      void'($sscanf(text, "%d", value));
    return value;
  endfunction

  task automatic load_case(string name);
    string path = {cases_dir, "/", name, ".meta"};
    string line;
    string key;
    string value;
    int file;
    int pixels;
    case_name = name;
    meta.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      $finish;
    end
    while ($fgets(line, file) > 0)
      if ($sscanf(line, "%s = %s", key, value) == 2)
        meta[key] = value;
    $fclose(file);
    if (meta_number("sort_width") != SORT_WIDTH) begin
      fail($sformatf("case %s was written for sort width %0d", name, meta_number("sort_width")));
      $finish;
    end
    case_quad_count = int'(meta_number("quads"));
    case_tiles = int'(meta_number("tiles"));
    pixels = int'(meta_number("pixels"));
    if (case_quad_count < 1 || case_quad_count > CASE_LINES || pixels != case_tiles * TILE_PIXELS
        || pixels > CASE_LINES || case_tiles > 16) begin
      fail($sformatf("case %s does not fit the bench", name));
      $finish;
    end

    // Unread lines keep their top bits set
    foreach (case_quads[i])
      case_quads[i] = '1;
    foreach (case_pixels[i])
      case_pixels[i] = '1;
    $readmemh({cases_dir, "/", name, ".quads.hex"}, case_quads, 0, case_quad_count - 1);
    $readmemh({cases_dir, "/", name, ".pixels.hex"}, case_pixels, 0, pixels - 1);
    if (case_quads[case_quad_count - 1][279:277] != 3'b000 || case_pixels[pixels - 1][43:42] != 2'b00) begin
      fail($sformatf("case %s: the hex files are shorter than its meta says", name));
      $finish;
    end
    for (int tile = 0; tile < case_tiles; tile++)
      case_tile_flags[tile] = 5'(meta_number($sformatf("tile%0d.status", tile)));
  endtask

  // Send a case's tiles, setting CTRL between tiles as its meta says
  task automatic run_case(string name);
    int line = 0;
    load_case(name);
    for (int tile = 0; tile < case_tiles; tile++) begin
      logic [31:0] ctrl = 32'(meta_number($sformatf("tile%0d.ctrl", tile)));
      quad_t quad;
      // The masks act when a drop happens, so a tile's setting waits until the tile before has appended
      if (ctrl != ctrl_model) begin
        wait_idle();
        write_ctrl(ctrl);
      end
      do begin
        quad = case_quads[line][276:0];
        push_quad(int'(quad.gap), quad.last, quad.lane_valid, quad.pixel, quad.depth, quad.rgba, tile);
        line++;
      end while (!quad.last && line < case_quad_count);
    end
    if (line != case_quad_count)
      fail($sformatf("case %s: %0d quads in its tiles, %0d in its meta", name, line, case_quad_count));
    if (ctrl_model != CTRL_RESET) begin
      wait_idle();
      write_ctrl(CTRL_RESET);
    end
    wait_quads_sent();
  endtask

  // Both resets at start, falling before the first clock edge and longer than the minimum
  task automatic initial_reset();
    longint fall = 100 + random_below(int'(core_low_ps) - 200);
    set_resets_at(fall, 0, 0);
    set_resets_at(fall + 5 * ring_period_ps + random_below(10000), 1, 1);
    wait_ready();
  endtask

  // Tests

  task automatic test_workload();
    int first_burst;
    int second_burst;
    int repeat_start;
    int quads_tile0;
    int worst = 0;
    quad_noise = 1'b0;
    record_handshakes = 1'b1;
    run_case("workload");
    quads_tile0 = int'(meta_number("tile0.quads"));
    repeat_start = case_quad_count;

    // Tile 0 again, for equal tile_cycles on equal input
    for (int line = 0; line < quads_tile0; line++) begin
      quad_t quad = case_quads[line][276:0];
      push_quad(int'(quad.gap), quad.last, quad.lane_valid, quad.pixel, quad.depth, quad.rgba, 0);
    end
    wait_idle();
    record_handshakes = 1'b0;

    if (handshake_log.size() != case_quad_count + quads_tile0) begin
      fail($sformatf("%0d handshakes logged, %0d quads sent", handshake_log.size(), case_quad_count + quads_tile0));
      return;
    end
    first_burst = int'(handshake_log[1023] - handshake_log[0] + 1);
    second_burst = int'(handshake_log[repeat_start + 1023] - handshake_log[repeat_start] + 1);
    $display("1,024-quad bursts: %0d and %0d cycles", first_burst, second_burst);
    if (first_burst != second_burst)
      fail("equal bursts took different times");

    if (tile_cycles_log.size() != case_tiles + 1) begin
      fail($sformatf("%0d tiles resolved, %0d sent", tile_cycles_log.size(), case_tiles + 1));
      return;
    end
    foreach (tile_cycles_log[i]) begin
      $display("tile %0d: %0d cycles from quad_last to its last pixel", i, tile_cycles_log[i]);
      if (tile_cycles_log[i] > worst)
        worst = tile_cycles_log[i];
    end
    if (tile_cycles_log[0] != tile_cycles_log[case_tiles])
      fail("equal tiles took different times");

    // The next tile's quads wait at the input, so its first handshake shows when quad_ready reopened
    begin
      int first_quad = 0;
      longint after_walks;
      for (int tile = 0; tile < case_tiles; tile++) begin
        first_quad += tile == 0 ? quads_tile0 : int'(meta_number($sformatf("tile%0d.quads", tile)));
        after_walks = handshake_log[first_quad] - tile_done_log[tile] + PIXEL_LATENCY;
        $display("tile %0d: first quad taken %0d cycles after the walks of tile %0d ended", tile + 1, after_walks, tile);
        if (after_walks > REOPEN_LIMIT)
          fail($sformatf("quad_ready reopened %0d cycles after the walks of tile %0d ended", after_walks, tile));
      end
    end
    $display("FIGURE tile_cycles %0d", worst);
    $display("FIGURE append_cycles %0d", first_burst > second_burst ? first_burst : second_burst);
  endtask

  // Register reads in the background with exact answers
  bit background_stop = 1'b0;

  task automatic background_reads();
    while (!background_stop) begin
      ring_wait(20 + random_below(60));
      if (background_stop)
        break;
      case (random_below(4))
        0: expect_read(REG_ID, ID_VALUE, "ID");
        1: expect_read(REG_CTRL, ctrl_model, "CTRL");
        2: expect_read(REG_DROP_COUNT, 32'd0, "DROP_COUNT");
        default: expect_error(1'b0, 8'(5 + random_below(251)), 32'd0, "unmapped address");
      endcase
    end
  endtask

  task automatic test_random();
    int tiles = 3;
    quad_noise = 1'b1;
    background_stop = 1'b0;
    fork
      background_reads();
    join_none
    run_case("random");
    for (int tile = 0; tile < tiles; tile++) begin
      logic [31:0] ctrl = chance(30) ? {29'd0, 2'(random_below(4)), 1'b1} : CTRL_RESET;
      wait_quads_sent();
      if (ctrl != ctrl_model) begin
        wait_idle();
        write_ctrl(ctrl);
      end
      random_tile(150 + random_below(700), 30 + random_below(71), 30, 2, 1, random_below(2));
    end
    wait_idle();
    if (ctrl_model != CTRL_RESET)
      write_ctrl(CTRL_RESET);
    background_stop = 1'b1;
    ring_wait(2);
    ring_acquire();
    ring_release();
  endtask

  // Append drain model of one bank: an entry waits for the write of the same pixel one or two entries back
  function automatic void drain_intervals(input logic [7:0] stream [$], output int interval [$]);
    longint issue [$];
    interval.delete();
    foreach (stream[j]) begin
      longint start = j == 0 ? 0 : issue[j-1] + 1;
      if (j >= 1 && stream[j] == stream[j-1] && issue[j-1] + 3 > start)
        start = issue[j-1] + 3;
      if (j >= 2 && stream[j] == stream[j-2] && issue[j-2] + 3 > start)
        start = issue[j-2] + 3;
      issue.push_back(start);
      interval.push_back(j == 0 ? 0 : int'(start - issue[j-1]));
    end
  endfunction

  // Bubble costs at the ports: bank 0 limits the quad rate, and in steady state the handshake intervals
  // repeat its drain intervals some fixed number of quads later.
  task automatic hazard_rates();
    logic [7:0] stream [$];
    int interval [$];
    int shift = -1;
    int first_check = 3 * QUEUE_DEPTH;
    int total;
    int segment_end [4];
    string segment_name [4] = '{"one pixel", "two pixels", "heads word pairs", "one pixel, all lanes"};

    // One pixel 16 times, then two pixels of different heads words alternating (a, b, a: one bubble
    // where the write of the a two back is still in A2)
    for (int i = 0; i < 16; i++)
      repeat (SORT_WIDTH) stream.push_back(8'(16 + 2 * i));
    segment_end[0] = stream.size();
    for (int i = 0; i < 8; i++)
      repeat (SORT_WIDTH) begin
        stream.push_back(8'(48 + 4 * i));
        stream.push_back(8'(50 + 4 * i));
      end
    segment_end[1] = stream.size();

    // Two heads words, each pixel four appends apart: the other pixel of the word follows one back
    // (w, w+1, v, v+1) or two back (w, v, w+1, v+1), which must not wait
    for (int i = 0; i < 4; i++)
      repeat (SORT_WIDTH) begin
        logic [7:0] word = 8'(4 * i);
        logic [7:0] other = 8'(4 * i + 2);
        if (i < 2) begin
          stream.push_back(word);
          stream.push_back(word + 8'd1);
          stream.push_back(other);
          stream.push_back(other + 8'd1);
        end else begin
          stream.push_back(word);
          stream.push_back(other);
          stream.push_back(word + 8'd1);
          stream.push_back(other + 8'd1);
        end
      end
    segment_end[2] = stream.size();
    for (int i = 0; i < 16; i++)
      repeat (SORT_WIDTH) stream.push_back(8'(80 + 2 * i));
    segment_end[3] = stream.size();
    total = stream.size();

    handshake_log.delete();
    record_handshakes = 1'b1;
    foreach (stream[q]) begin
      logic [4*PIXEL_W-1:0] pixel;
      logic [4*DEPTH_W-1:0] depth;
      logic [4*RGBA_W-1:0] rgba;
      logic [3:0] lane_valid = q < segment_end[2] ? 4'b0001 : 4'b1111;
      for (int lane = 0; lane < BANKS; lane++) begin
        pixel[10*lane +: 10] = tile_index(lane, lane == 0 ? stream[q] : 8'(stream[q] + 40));
        depth[24*lane +: 24] = random_depth(20);
        rgba[32*lane +: 32] = random_colour(20);
      end
      push_quad(0, q == total - 1, lane_valid, pixel, depth, rgba, -1);
    end
    wait_quads_sent();
    record_handshakes = 1'b0;
    if (handshake_log.size() != total) begin
      fail($sformatf("%0d handshakes for %0d quads", handshake_log.size(), total));
      return;
    end

    drain_intervals(stream, interval);
    for (int candidate = 0; candidate < first_check && shift < 0; candidate++) begin
      bit same = 1'b1;
      for (int q = first_check; q < total && same; q++)
        same = handshake_log[q] - handshake_log[q-1] == interval[q - candidate];
      if (same)
        shift = candidate;
    end
    for (int segment = 0; segment < 4; segment++) begin
      int start = segment == 0 ? first_check : segment_end[segment - 1];
      int stop = segment_end[segment] - 1;
      $display("hazard stream, %s: %0d quads in %0d cycles", segment_name[segment], stop - start,
               handshake_log[stop] - handshake_log[start]);
    end
    if (shift < 0) begin
      for (int q = first_check; q < total; q++)
        if (handshake_log[q] - handshake_log[q-1] != interval[q]) begin
          fail($sformatf("quad %0d (lane 0 pixel %0d) accepted %0d cycles after the one before, the append costs give %0d",
                         q, stream[q], handshake_log[q] - handshake_log[q-1], interval[q]));
          break;
        end
      fail("the quad handshakes do not follow the append bubble costs");
    end else begin
      $display("handshake intervals follow the bank's append costs %0d quads later", shift);
    end
  endtask

  task automatic test_hazard();
    run_case("hazard");
    wait_idle();
    hazard_rates();
    wait_idle();
  endtask

  // A write of ones to STATUS while the flags are set every cycle must leave them set
  task automatic clear_under_fire(int tile_number, int after_quads, logic [4:0] bits);
    while (!(tiles_closed == tile_number && building.quads >= after_quads))
      @(core_drive_event);
    clear_status(bits);
    expect_read(REG_STATUS, {27'd0, bits} | {27'd0, status_model}, "STATUS cleared while flags are being set");
  endtask

  task automatic test_limits();
    fork
      clear_under_fire(2, 1300, 5'h0F);
    join_none
    run_case("limits");
    wait_idle();

    // Masked drops at the list limit in every bank: the lists stop at the limit and STATUS stays 0
    write_ctrl(32'h3);
    $display("masked drops: CTRL = 3 at %0t, %0d quads on local pixel 11 of every lane", $realtime, SORT_WIDTH + 2);
    for (int quad = 0; quad < SORT_WIDTH + 2; quad++) begin
      logic [4*PIXEL_W-1:0] pixel;
      for (int lane = 0; lane < BANKS; lane++)
        pixel[10*lane +: 10] = tile_index(lane, 8'h11);
      push_quad(0, quad == SORT_WIDTH + 1, 4'b1111, pixel, {3{random32()}}, {4{random32()}}, -1);
    end
    wait_idle();
    write_ctrl(CTRL_RESET);
  endtask

  task automatic test_lane_error();
    int base;
    run_case("lane_error");
    run_case("empty");

    // Wrong lanes on every lane for 700 quads, cleared in the middle
    base = int'(tiles_closed);
    fork
      clear_under_fire(base, 100, 5'h10);
    join_none
    random_tile(700, 100, 0, 100, 0, 0);

    // quad_last with no valid lane after data
    random_tile(40, 80, 20, 0, 1, 1);
    wait_idle();
  endtask

  task automatic test_short_after_long();
    run_case("short_after_long");
    run_case("saturate");
    run_case("tile_run");
    wait_idle();
  endtask

  // Ring node
  task automatic measure_latency(output int latency);
    logic [RING_W-1:0] request = request_frame(1'b0, REG_CTRL, 32'd0);
    ring_response_t response;
    bit found;
    ring_acquire();
    ring_send.push_back('{frame: request, edge_number: 0});
    ring_wait_response(request, 4 * RESPONSE_LIMIT, found, response);
    ring_release();
    latency = found ? int'(response.seen - response.captured) : RESPONSE_LIMIT;
    if (!found)
      fail("no response to a read of CTRL");
    $display("CTRL read answered %0d ring cycles after the request", latency);
  endtask

  function automatic logic [RING_W-1:0] random_forward_frame();
    logic [RING_W-1:0] frame = {noise32(), noise32()};
    if (chance(50)) begin
      frame[45] = 1'b0;
      if (frame[43:40] == 4'd0)
        frame[43:40] = 4'd1;
    end else begin
      frame[45] = 1'b1;
    end
    return frame;
  endfunction

  task automatic ring_drain();
    longint start = ring_cycle;
    while (ring_send.size() > 0 || forwards.size() > 0 || outstanding.size() > 0) begin
      @(ring_drive_event);
      if (ring_cycle - start > 2000) begin
        fail("the ring did not drain");
        break;
      end
    end
  endtask

  task automatic ring_registers();
    logic [7:0] unmapped [9] = '{8'h05, 8'h06, 8'h07, 8'h10, 8'h3F, 8'h40, 8'h80, 8'hC3, 8'hFF};
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CTRL, CTRL_RESET, "CTRL");
    expect_read(REG_STATUS, 32'd0, "STATUS");
    expect_read(REG_TILE_COUNT, {16'd0, tile_count_model}, "TILE_COUNT");
    expect_read(REG_DROP_COUNT, 32'd0, "DROP_COUNT");

    // Unlisted bits
    write_ctrl(32'hFFFF_FFF9);
    expect_read(REG_CTRL, 32'h1, "CTRL after a write of FFFFFFF9");
    write_ctrl(32'h7);
    expect_read(REG_CTRL, 32'h7, "CTRL");
    write_ctrl(CTRL_RESET);

    // Read-only registers accept writes and keep their values
    expect_write(REG_ID, 32'h1234_5678, "ID");
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    expect_write(REG_TILE_COUNT, 32'hFFFF_FFFF, "TILE_COUNT");
    expect_read(REG_TILE_COUNT, {16'd0, tile_count_model}, "TILE_COUNT after a write");
    expect_write(REG_DROP_COUNT, 32'h0000_0ABC, "DROP_COUNT");
    expect_read(REG_DROP_COUNT, 32'd0, "DROP_COUNT after a write");
    expect_write(REG_STATUS, 32'hFFFF_FFFF, "STATUS");
    expect_read(REG_STATUS, 32'd0, "STATUS after a write of ones");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 32'd0, "unmapped");
      expect_error(1'b1, unmapped[i], 32'h0000_0006, "unmapped");
    end
    expect_read(REG_CTRL, CTRL_RESET, "CTRL after writes to unmapped addresses");
  endtask

  task automatic ring_forwarding();
    logic [RING_W-1:0] request;
    ring_response_t response;
    bit found;
    longint edge_number;
    ring_acquire();

    // Bursts and single frames for other nodes
    edge_number = ring_cycle + 2;
    for (int i = 0; i < 120; i++) begin
      ring_send.push_back('{frame: random_forward_frame(), edge_number: edge_number});
      edge_number += chance(60) ? 1 : 1 + random_below(4);
    end
    ring_drain();

    // A request for this node with the reserved bit set, between frames for others
    request = request_frame(1'b0, REG_ID, 32'hDEAD_BEEF);
    request[47] = 1'b1;
    edge_number = ring_cycle + 2;
    ring_send.push_back('{frame: random_forward_frame(), edge_number: edge_number});
    ring_send.push_back('{frame: request, edge_number: edge_number + 1});
    ring_send.push_back('{frame: random_forward_frame(), edge_number: edge_number + 2});
    ring_wait_response(request, 4 * RESPONSE_LIMIT, found, response);
    if (!found || response.frame[46] || response.frame[31:0] != ID_VALUE)
      fail("read of ID with the reserved bit set went wrong");
    ring_drain();
    ring_release();
  endtask

  // A second request while one is pending gets the error response at once
  task automatic ring_second_request(int latency);
    for (int offset = 1; offset < latency; offset++) begin
      logic [RING_W-1:0] first = request_frame(1'b0, REG_CTRL, 32'd0);
      logic [RING_W-1:0] second = offset % 2 == 1 ? request_frame(1'b0, REG_TILE_COUNT, 32'd0)
                                                  : request_frame(1'b1, REG_STATUS, 32'h0000_001F);
      ring_response_t first_response;
      ring_response_t second_response;
      bit first_found;
      bit second_found;
      longint edge_number;
      ring_acquire();
      edge_number = ring_cycle + 2;
      ring_send.push_back('{frame: first, edge_number: edge_number});
      ring_send.push_back('{frame: second, edge_number: edge_number + offset});
      ring_wait_response(second, 4 * RESPONSE_LIMIT, second_found, second_response);
      ring_wait_response(first, 4 * RESPONSE_LIMIT, first_found, first_response);
      ring_release();
      if (!second_found || !second_response.frame[46])
        fail($sformatf("a request %0d cycles after a pending one did not get the error response", offset));
      else if (second_response.seen - second_response.captured > REFUSAL_LIMIT)
        fail($sformatf("the error response to a second request came %0d cycles after it",
                       second_response.seen - second_response.captured));
      if (!first_found || first_response.frame[46] || first_response.frame[31:0] != ctrl_model)
        fail($sformatf("the pending read of CTRL did not complete after a second request %0d cycles later", offset));
    end
  endtask

  // Forwarded frames take the output first and the response waits in its register
  task automatic ring_collisions(int latency);
    for (int burst = 0; burst <= latency + 2; burst++) begin
      logic [RING_W-1:0] request = request_frame(1'b0, REG_CTRL, 32'd0);
      ring_response_t response;
      bit found;
      longint edge_number;
      ring_acquire();
      edge_number = ring_cycle + 2;
      ring_send.push_back('{frame: request, edge_number: edge_number});
      for (int i = 1; i <= burst; i++)
        ring_send.push_back('{frame: random_forward_frame(), edge_number: edge_number + i});
      ring_wait_response(request, 4 * RESPONSE_LIMIT + burst, found, response);
      ring_drain();
      ring_release();
      if (!found || response.frame[46] || response.frame[31:0] != ctrl_model)
        fail($sformatf("read of CTRL behind %0d forwarded frames went wrong", burst));
    end
  endtask

  // A request for ID offset cycles after a read of CTRL, alone or with frames for other nodes in
  // each of the other cycles up to burst cycles after it
  task automatic ring_id_meets_pending(input bit write, input int offset, input int burst, input string when);
    logic [RING_W-1:0] first = request_frame(1'b0, REG_CTRL, 32'd0);
    logic [RING_W-1:0] second = request_frame(write, REG_ID, 32'h5A5A_0001);
    logic [RING_W-1:0] refused = {3'b011, write, 4'd0, REG_ID, 32'd0};
    string what = {"read of ID ", when};
    ring_response_t first_response;
    ring_response_t second_response;
    bit first_found;
    bit second_found;
    longint forwarded_before = frames_forwarded;
    longint edge_number;
    int sent = 0;
    if (write)
      what = {"write of ID ", when};
    ring_acquire();
    edge_number = ring_cycle + 2;
    ring_send.push_back('{frame: first, edge_number: edge_number});
    for (int i = 1; i <= offset + burst; i++)
      if (i == offset) begin
        ring_send.push_back('{frame: second, edge_number: edge_number + i});
      end else if (burst > 0) begin
        ring_send.push_back('{frame: random_forward_frame(), edge_number: edge_number + i});
        sent++;
      end
    ring_wait_response(second, 4 * RESPONSE_LIMIT + offset, second_found, second_response);
    ring_wait_response(first, 4 * RESPONSE_LIMIT + offset + burst, first_found, first_response);
    ring_drain();
    ring_release();

    if (!second_found)
      fail($sformatf("no response to the %s", what));
    else if (second_response.frame != refused)
      fail($sformatf("the %s got %012h, expected the error response %012h", what, second_response.frame, refused));
    else if (second_response.seen - second_response.captured > REFUSAL_LIMIT)
      fail($sformatf("the error response to the %s came %0d cycles after it", what,
                     second_response.seen - second_response.captured));
    if (!first_found || first_response.frame[46] || first_response.frame[31:0] != ctrl_model)
      fail($sformatf("the pending read of CTRL did not complete with %08h after the %s", ctrl_model, what));
    else if (burst > 0 && first_response.seen != edge_number + offset + burst + 2)
      fail($sformatf("the read of CTRL left %0d cycles after the last forwarded frame, not in the next free cycle",
                     first_response.seen - (edge_number + offset + burst + 1)));
    if (frames_forwarded - forwarded_before != sent)
      fail($sformatf("%0d of %0d frames for other nodes were forwarded around the %s",
                     frames_forwarded - forwarded_before, sent, what));
  endtask

  // A request for ID is refused while a read of CTRL is pending, also while its response waits
  // behind forwarded frames. Offsets from latency on leave the response waiting even if the
  // acknowledge comes a cycle late.
  task automatic ring_id_while_pending(int latency);
    for (int write = 0; write < 2; write++) begin
      for (int offset = 1; offset < latency; offset++)
        ring_id_meets_pending(write[0], offset, 0, $sformatf("in cycle %0d after a read of CTRL", offset));
      for (int offset = latency; offset <= latency + 2; offset++)
        ring_id_meets_pending(write[0], offset, 2,
                              $sformatf("in cycle %0d after a read of CTRL, its response waiting", offset));
    end
  endtask

  // CTRL.enable at 0 holds quad_ready at 0 from the next append phase on
  task automatic enable_off();

    // Disabled while a tile resolves
    random_tile(60, 70, 10, 0, 0, 0);
    wait_quads_sent();
    write_ctrl(32'h0);
    enable_off_check = 1'b1;
    random_tile(30, 70, 10, 0, 0, 0);
    while (expected_tiles.size() > 0 || pixel_tile_active)
      @(core_drive_event);
    core_wait(1500);
    if (building.quads != 0)
      fail("quads were taken with CTRL.enable at 0");
    enable_off_check = 1'b0;
    write_ctrl(CTRL_RESET);
    wait_quads_sent();

    // Disabled in the middle of an append phase: the open tile completes
    for (int quad = 0; quad < 80; quad++) begin
      logic [4*PIXEL_W-1:0] pixel;
      for (int lane = 0; lane < BANKS; lane++)
        pixel[10*lane +: 10] = tile_index(lane, 8'(random_below(BANK_PIXELS)));
      push_quad(20, quad == 79, 4'b1111, pixel, {3{random32()}}, {4{random32()}}, -1);
    end
    while (building.quads < 5)
      @(core_drive_event);
    write_ctrl(32'h0);
    wait_quads_sent();
    enable_off_check = 1'b1;
    random_tile(10, 70, 10, 0, 0, 0);
    while (expected_tiles.size() > 0 || pixel_tile_active)
      @(core_drive_event);
    core_wait(1000);
    if (building.quads != 0)
      fail("quads were taken with CTRL.enable at 0");
    enable_off_check = 1'b0;
    write_ctrl(CTRL_RESET);
    wait_idle();
  endtask

  // While the core is in reset ID is answered and core registers get the error response
  task automatic ring_core_held();
    longint fall = core_edge_time(core_cycle + 3) - 3;
    tile_checks_on = 1'b0;
    set_resets_at(fall, 0, -1);
    ring_wait(6);
    expect_read(REG_ID, ID_VALUE, "ID during a core reset");
    expect_error(1'b0, REG_CTRL, 32'd0, "CTRL during a core reset");
    expect_error(1'b1, REG_CTRL, 32'h7, "CTRL during a core reset");
    expect_error(1'b0, REG_STATUS, 32'd0, "STATUS during a core reset");
    ring_forwarding();
    set_resets_at(now_ps() + 2000, 1, -1);
    while (bridge_rise_edge < bridge_fall_edge)
      @(ring_drive_event);

    // Core registers again at the first ring edge after the reset ends
    ring_acquire();
    ring_wait_edge(bridge_rise_edge + 4);
    ring_send.push_back('{frame: request_frame(1'b0, REG_CTRL, 32'd0), edge_number: bridge_rise_edge + 4});
    ring_release();
    begin
      ring_response_t response;
      bit found;
      ring_wait_response(request_frame(1'b0, REG_CTRL, 32'd0), 4 * RESPONSE_LIMIT, found, response);
      if (!found || response.frame[46] || response.frame[31:0] != CTRL_RESET)
        fail("read of CTRL right after a core reset went wrong");
    end
    expect_read(REG_CTRL, ctrl_model, "CTRL after the core reset");
    wait_ready();
    tile_checks_on = 1'b1;
  endtask

  task automatic test_ring();
    int latency;
    ring_registers();
    ring_forwarding();
    measure_latency(latency);
    ring_second_request(latency);
    ring_collisions(latency);
    ring_id_while_pending(latency);

    // Ring traffic while a tile appends and resolves
    background_stop = 1'b0;
    fork
      background_reads();
    join_none
    random_tile(300, 80, 20, 1, 1, 0);
    wait_idle();
    background_stop = 1'b1;
    ring_wait(2);
    ring_acquire();
    ring_release();

    enable_off();
    ring_core_held();
    random_tile(100, 80, 20, 0, 1, 0);
    wait_idle();
  endtask

  // Core reset with its first edge at number: handshakes at that edge and the next complete
  task automatic core_reset_before(longint number, longint length_ps);
    longint fall = core_edge_time(number) - 3;
    set_resets_at(fall, 0, -1);
    set_resets_at(fall + length_ps, 1, -1);
  endtask

  // Status registers and a first access as soon as the bridge leaves reset
  task automatic registers_after_core_reset(string when);
    logic [RING_W-1:0] request = request_frame(1'b0, REG_CTRL, 32'd0);
    ring_response_t response;
    bit found;
    while (bridge_rise_edge < bridge_fall_edge)
      @(ring_drive_event);
    ring_acquire();
    ring_wait_edge(bridge_rise_edge + 4);
    ring_send.push_back('{frame: request, edge_number: bridge_rise_edge + 4});
    ring_wait_response(request, 4 * RESPONSE_LIMIT, found, response);
    ring_release();
    if (!found || response.frame[46] || response.frame[31:0] != CTRL_RESET)
      fail($sformatf("first read of CTRL after a core reset %s went wrong", when));
    expect_read(REG_STATUS, 32'd0, {"STATUS after a core reset ", when});
    expect_read(REG_TILE_COUNT, 32'd0, {"TILE_COUNT after a core reset ", when});
    expect_read(REG_DROP_COUNT, 32'd0, {"DROP_COUNT after a core reset ", when});
    expect_read(REG_ID, ID_VALUE, {"ID after a core reset ", when});
  endtask

  task automatic check_first_quad(string when);
    longint start = core_cycle;
    while (first_handshake_after_reset < 0 && core_cycle - start < 3000)
      @(core_drive_event);
    if (first_handshake_after_reset < 0 || first_handshake_after_reset != ready_rise_edge)
      fail($sformatf("after the core reset %s the offered quad was not taken when quad_ready rose", when));
  endtask

  task automatic core_reset_in_append();
    longint number;
    int edges_taken = 0;

    // A tile that sets flags, then CTRL away from its reset value
    random_tile(400, 90, 50, 5, 0, 0);
    wait_idle();
    if (status_model == 5'd0)
      fail("the first tile set no STATUS flag");
    expect_read(REG_STATUS, {27'd0, status_model}, "STATUS before the reset");
    expect_read(REG_TILE_COUNT, {16'd0, tile_count_model}, "TILE_COUNT before the reset");
    write_ctrl(32'h7);

    // Reset edge just before a handshake edge in a full-rate burst. The handshakes at the first two
    // edges complete, and their quads are discarded with the tile.
    burst_tile(600, 1'b1);
    while (building.quads < 300)
      @(core_drive_event);
    number = core_cycle + 3;
    handshake_log.delete();
    record_handshakes = 1'b1;
    core_reset_before(number, 4 * ring_period_ps);
    record_handshakes = 1'b0;
    foreach (handshake_log[i]) begin
      if (handshake_log[i] == number || handshake_log[i] == number + 1)
        edges_taken++;
      if (handshake_log[i] >= number + 2)
        fail("a quad was taken after the core reset reached the input stage");
    end
    if (edges_taken != 2)
      fail("the handshakes at the two edges before the core reset reached the logic did not complete");
    registers_after_core_reset("in an append phase");
    check_first_quad("in an append phase");
    wait_idle();
    expect_read(REG_TILE_COUNT, {16'd0, tile_count_model}, "TILE_COUNT after the next tile");
  endtask

  // The reset's 3rd edge is the first at which no pixel may leave: shift 1 puts a pixel on the edge
  // before it, shift 0 on it.
  task automatic core_reset_in_resolve(int shift);
    longint pixel_edge;
    longint seen;
    random_tile(200, 80, 20, 0, 0, 0);
    wait_quads_sent();
    while (!(pixel_tile_active && pixel_number == 300))
      @(core_drive_event);
    pixel_edge = pixel_next_edge + PIXEL_SPACING;
    seen = pixels_seen;
    core_reset_before(pixel_edge - 2 + shift, 4 * ring_period_ps);
    while (core_cycle < pixel_edge + 2 * PIXEL_SPACING)
      @(core_drive_event);
    if (pixels_seen - seen != 1 + shift)
      fail($sformatf("%0d pixels left around a core reset, expected %0d", pixels_seen - seen, 1 + shift));
    registers_after_core_reset("in a resolve");
    wait_ready();
    random_tile(100, 80, 20, 0, 1, 0);
    wait_idle();
  endtask

  // Ring reset across an access: no response after the reset reaches the node, a write may or may not land
  task automatic ring_reset_sweep(int latency);
    for (int offset = 0; offset <= latency + 1; offset++) begin
      logic [RING_W-1:0] request = request_frame(1'b1, REG_CTRL, 32'h5);
      logic [RING_W-1:0] after = request_frame(1'b0, REG_CTRL, 32'd0);
      ring_response_t response;
      bit found;
      longint edge_number;
      ring_acquire();
      edge_number = ring_cycle + 2;
      ring_send.push_back('{frame: request, edge_number: edge_number});
      for (int i = -3; i <= 3; i++)
        if (edge_number + offset + i > edge_number)
          ring_send.push_back('{frame: random_forward_frame(), edge_number: edge_number + offset + i});
      ring_wait_edge(edge_number + offset - 1);
      set_resets_at(ring_edge_time(edge_number + offset) - 3, -1, 0);
      set_resets_at(ring_edge_time(edge_number + offset) - 3 + 4 * ring_period_ps, -1, 1);
      while (ring_rise_edge < ring_fall_edge)
        @(ring_drive_event);

      // Frames before the node leaves reset are dropped, the first one after is answered
      ring_send.push_back('{frame: random_forward_frame(), edge_number: ring_rise_edge + 2});
      ring_send.push_back('{frame: request_frame(1'b0, REG_ID, 32'd0), edge_number: ring_rise_edge + 3});
      ring_send.push_back('{frame: after, edge_number: ring_rise_edge + 4});
      ring_wait_response(after, 4 * RESPONSE_LIMIT, found, response);
      responses.delete();
      ring_drain();
      ring_release();
      if (!found || response.frame[46])
        fail($sformatf("the first access after a ring reset (offset %0d) went wrong", offset));
      else if (response.frame[31:0] != 32'h5 && response.frame[31:0] != ctrl_model)
        fail($sformatf("CTRL reads %08h after a write cut by a ring reset", response.frame[31:0]));
      else
        ctrl_model = response.frame[31:0];
      write_ctrl(CTRL_RESET);
    end
  endtask

  // A ring reset alone with a write for the node offered at every ring edge from the 2nd after
  // ring_rst_n falls to the 4th after it rises. Each is dropped, so no response comes and no
  // core register changes.
  task automatic ring_reset_offering(logic [RING_W-1:0] frame);
    longint first;
    longint fall;
    ring_acquire();
    first = ring_cycle + 4;
    fall = ring_edge_time(first) - 3 - random_below(int'(ring_period_ps) - 10);
    for (longint number = first + 1; number <= first + 7; number++)
      ring_send.push_back('{frame: frame, edge_number: number});
    set_resets_at(fall, -1, 0);
    set_resets_at(fall + 4 * ring_period_ps, -1, 1);
    while (ring_rise_edge < ring_fall_edge || ring_cycle < ring_rise_edge + 5)
      @(ring_drive_event);
    if (ring_fall_edge != first || ring_rise_edge != first + 4)
      fail($sformatf("ring reset seen at edges %0d and %0d, planned for %0d and %0d", ring_fall_edge, ring_rise_edge,
                     first, first + 4));
    responses.delete();
    ring_release();
  endtask

  // A ring reset alone leaves the core registers as they are: a tile raises the lane error flag,
  // and writes of ones to STATUS (first round) or of a new CTRL (second) meet the ring reset
  task automatic ring_reset_keeps_registers();
    for (int round = 0; round < 2; round++) begin
      logic [RING_W-1:0] frame = round == 0 ? request_frame(1'b1, REG_STATUS, 32'h1F)
                                            : request_frame(1'b1, REG_CTRL, {29'd0, ~ctrl_model[2:0]});
      int errors_before = errors;
      clear_status(5'h1F);
      random_tile(30, 80, 0, 30, 0, 0);
      wait_idle();
      if (status_model == 5'd0)
        fail("the tile before a ring reset set no STATUS flag");
      ring_reset_offering(frame);
      expect_read(REG_STATUS, {27'd0, status_model}, $sformatf("STATUS after a ring reset with writes offered (round %0d)", round));
      expect_read(REG_CTRL, ctrl_model, $sformatf("CTRL after a ring reset with writes offered (round %0d)", round));
      expect_read(REG_TILE_COUNT, {16'd0, tile_count_model}, "TILE_COUNT after a ring reset alone");
      if (errors == errors_before)
        $display("ring reset with a write of %08h to register %0d offered at 7 edges: STATUS %02h and CTRL %0h kept",
                 frame[31:0], frame[39:32], status_model, ctrl_model);
    end
  endtask

  task automatic test_reset_alone();
    int latency;
    tile_checks_on = 1'b0;
    core_reset_in_append();
    core_reset_in_resolve(1);
    core_reset_in_resolve(0);

    // Ring resets while the core appends and resolves
    measure_latency(latency);
    random_tile(400, 70, 10, 0, 1, 0);
    ring_reset_sweep(latency);
    wait_idle();
    ring_reset_keeps_registers();
    tile_checks_on = 1'b1;
    random_tile(100, 80, 20, 2, 1, 0);
    wait_idle();
  endtask

  // Both resets together, 40 ns, at a random point of the traffic
  task automatic test_reset_both();
    tile_checks_on = 1'b0;
    for (int round = 0; round < 3; round++) begin
      longint fall;
      logic [RING_W-1:0] request = request_frame(1'b0, REG_CTRL, 32'd0);
      ring_response_t response;
      bit found;
      random_tile(200 + random_below(400), 80, 30, 0, 1, 0);
      core_wait(round == 0 ? 50 + random_below(150) : round == 1 ? 1500 + random_below(2000) : random_below(4000));

      // A tile waiting at the input and a ring access in flight when the resets fall
      random_tile(50, 80, 0, 0, 0, 0);
      ring_send.push_back('{frame: request_frame(1'b0, REG_STATUS, 32'd0), edge_number: 0});
      fall = now_ps() + 1000 + random_below(20000);
      set_resets_at(fall, 0, 0);
      set_resets_at(fall + 4 * ring_period_ps, 1, 1);
      while (ring_rise_edge < ring_fall_edge || ring_cycle < ring_rise_edge + 2)
        @(ring_drive_event);
      ring_acquire();
      responses.delete();
      ring_send.push_back('{frame: request, edge_number: ring_rise_edge + 4});
      ring_wait_response(request, 4 * RESPONSE_LIMIT, found, response);
      ring_release();
      if (!found || response.frame[46] || response.frame[31:0] != CTRL_RESET)
        fail("first read of CTRL after both resets went wrong");
      expect_read(REG_ID, ID_VALUE, "ID after both resets");
      expect_read(REG_STATUS, 32'd0, "STATUS after both resets");
      expect_read(REG_TILE_COUNT, 32'd0, "TILE_COUNT after both resets");
      check_first_quad("together with the ring reset");
      wait_idle();
    end
    tile_checks_on = 1'b1;
    random_tile(300, 80, 30, 2, 1, 0);
    wait_idle();
  endtask

  // Core reset at every core cycle across a ring read and a ring write of CTRL
  task automatic test_reset_bridge();
    int latency;
    int good = 0;
    int bad = 0;
    tile_checks_on = 1'b0;
    write_ctrl(32'h7);
    measure_latency(latency);
    for (int kind = 0; kind < 2; kind++)
      for (longint offset = -ring_period_ps; offset <= (latency + 1) * ring_period_ps; offset += core_period_ps) begin
        logic [RING_W-1:0] request = kind == 0 ? request_frame(1'b0, REG_CTRL, 32'd0)
                                               : request_frame(1'b1, REG_CTRL, 32'h3);
        logic [RING_W-1:0] again = request_frame(1'b1, REG_CTRL, 32'h7);
        ring_response_t response;
        bit found;
        longint edge_number;
        longint fall;
        longint previous_fall = bridge_fall_edge;
        ring_acquire();
        edge_number = ring_cycle + 3;
        fall = ring_edge_time(edge_number) + offset;
        ring_send.push_back('{frame: request, edge_number: edge_number});
        fork
          begin
            set_resets_at(fall, 0, -1);
            set_resets_at(fall + 4 * ring_period_ps, 1, -1);
          end
        join_none
        ring_wait_response(request, 4 * RESPONSE_LIMIT, found, response);
        if (!found) begin
          fail($sformatf("no response to a %s with the core reset %0d ps after it", kind == 0 ? "read" : "write", offset));
        end else if (response.frame[46]) begin
          bad++;
          if (bridge_fall_edge == previous_fall || response.seen < bridge_fall_edge + 2)
            fail("error response before the core reset could reach the bridge");
        end else begin
          good++;
          if (bridge_in_reset(edge_number))
            fail("a request taken while the core was in reset got a good response");
          if (kind == 0 && response.frame[31:0] != 32'h7)
            fail($sformatf("read of CTRL cut by a core reset returns %08h", response.frame[31:0]));
        end

        // A good access in the first ring cycle after the reset ends
        while (bridge_fall_edge == previous_fall || bridge_rise_edge < bridge_fall_edge)
          @(ring_drive_event);
        ring_wait_edge(bridge_rise_edge + 4);
        ring_send.push_back('{frame: again, edge_number: bridge_rise_edge + 4});
        ring_wait_response(again, 4 * RESPONSE_LIMIT, found, response);
        ring_release();
        if (!found || response.frame[46])
          fail($sformatf("the first write of CTRL after a core reset %0d ps into a transfer went wrong", offset));
        ctrl_model = 32'h7;
      end
    $display("transfers cut by a core reset: %0d answered, %0d with the error response", good, bad);
    expect_read(REG_CTRL, 32'h7, "CTRL");
    write_ctrl(CTRL_RESET);
    wait_ready();
    tile_checks_on = 1'b1;
    random_tile(150, 80, 20, 2, 1, 0);
    wait_idle();
  endtask

  // Watchdog
  longint watchdog_ns = 120000;

  task automatic watchdog();
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: the run is still going after %0d ns", watchdog_ns));
    $finish;
  endtask

  task automatic finish_run();
    wait_idle();
    if (building.quads != 0)
      fail($sformatf("a tile of %0d quads was left open", building.quads));
    $display("%0d quads, %0d tiles, %0d pixels, %0d ring accesses, %0d frames forwarded, %0d core resets",
             quads_accepted, tiles_done, pixels_seen, ring_accesses, frames_forwarded, core_resets_seen);
    if (reopen_latest > -1000000)
      $display("quad_ready reopened %0d to %0d cycles after a tile's last pixel", reopen_earliest, reopen_latest);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases_dir));

    // Core clock from +period_ns; the ring clock near 10 ns with a phase and drift from the seed
    core_period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    core_high_ps = core_period_ps / 2;
    core_low_ps = core_period_ps - core_high_ps;
    random_state ^= {32'd0, seed} * 64'h2545_F491_4F6C_DD1D;
    repeat (4) void'(random32());
    ring_period_ps = 10000 + 1 + (seed % 7);
    ring_high_ps = ring_period_ps / 2;
    ring_low_ps = ring_period_ps - ring_high_ps;
    ring_phase_ps = 137 + random_below(9000);
    $display("test %s, seed %0d, core clock %0d ps, ring clock %0d ps from %0d ps", test_name, seed,
             core_period_ps, ring_period_ps, ring_phase_ps);

    building = new;
    fork
      core_clock_loop();
      ring_clock_loop();
      tile_check_loop();
      watchdog();
    join_none
    initial_reset();

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "hazard": test_hazard();
      "limits": test_limits();
      "lane_error": test_lane_error();
      "ring": test_ring();
      "reset_alone": test_reset_alone();
      "reset_both": test_reset_both();
      "reset_bridge": test_reset_bridge();
      "short_after_long": test_short_after_long();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
