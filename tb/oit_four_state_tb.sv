// Four-state reset bench: every register starts at X, and the outputs are watched for X and Z
`timescale 1ns/1ps
module oit_four_state_tb;
  import oit_pkg::*;

  // Both pins are held low for 40 ns, the shortest reset allowed (four ring periods). The
  // ring clock is offset by a quarter core period so that no edges of the two clocks coincide.
  localparam real RESET_FALL_NS = 3.1;
  localparam real RESET_NS = 40.0;
  localparam real RING_OFFSET_NS = 0.25;
  localparam int WATCH_CYCLES = 2000;
  localparam int FIRST_RESET_EDGE = 4;

  // Ports, every input at its idle value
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

  always #0.5 core_clk = ~core_clk;

  initial begin
    #(RING_OFFSET_NS);
    forever #5 ring_clk = ~ring_clk;
  end

  oit_resolver dut (.*);

  // Reset pins
  logic reset_fell = 1'b0;
  logic reset_released = 1'b0;

  initial begin
    #(RESET_FALL_NS);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_fell = 1'b1;
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    reset_released = 1'b1;
  end

  // Edges of each clock since the pins fell
  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge core_clk)
    if (reset_fell)
      core_edges <= core_edges + 1;

  always @(posedge ring_clk)
    if (reset_fell)
      ring_edges <= ring_edges + 1;

  // Control outputs must be known from the edge at which the reset has reached their
  // domain's logic. The others are only reported, since data registers load only with
  // valid data and may stay X.
  localparam int OUTPUTS = 7;

  string names [OUTPUTS] = '{"quad_ready", "pix_valid", "ring_out_valid", "pix_index", "pix_rgba", "ring_out_data", "scan_out"};
  bit control [OUTPUTS] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
  int unknown_samples [OUTPUTS];
  int last_unknown [OUTPUTS];
  int quad_ready_rise = -1;
  int errors = 0;

  function automatic bit is_unknown(int output_index);
    case (output_index)
      0: return $isunknown(quad_ready);
      1: return $isunknown(pix_valid);
      2: return $isunknown(ring_out_valid);
      3: return $isunknown(pix_index);
      4: return $isunknown(pix_rgba);
      5: return $isunknown(ring_out_data);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  function automatic bit watched(int output_index);
    if (output_index == 2)
      return ring_edges >= FIRST_RESET_EDGE;
    return core_edges >= FIRST_RESET_EDGE;
  endfunction

  // One sample between core edges; cycle counts from the release, and is -1 during reset
  task automatic sample(int cycle);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (watched(index) && is_unknown(index)) begin
        unknown_samples[index]++;
        last_unknown[index] = cycle;
        if (control[index] && errors < 10) begin
          if (cycle < 0)
            $display("BENCH FAIL %s is X or Z during reset, %0d core edges after the pins fell", names[index], core_edges);
          else
            $display("BENCH FAIL %s is X or Z in cycle %0d after the release", names[index], cycle);
          errors++;
        end
      end
    end
    if (cycle >= 0 && quad_ready === 1'b1 && quad_ready_rise < 0)
      quad_ready_rise = cycle;
  endtask

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_samples[index] = 0;
      last_unknown[index] = -1;
    end
    wait (reset_fell);
    while (!reset_released) begin
      @(negedge core_clk);
      sample(-1);
    end
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge core_clk);
      sample(cycle);
    end

    // Report
    $display("Pins held low for %0.1f ns, then %0d core cycles watched", RESET_NS, WATCH_CYCLES);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] == 0)
        $display("  %-15s %-8s never X or Z", names[index], control[index] ? "control" : "reported");
      else if (last_unknown[index] == WATCH_CYCLES - 1)
        $display("  %-15s %-8s X or Z in %0d samples, still at the end", names[index],
                 control[index] ? "control" : "reported", unknown_samples[index]);
      else
        $display("  %-15s %-8s X or Z in %0d samples, known from cycle %0d", names[index],
                 control[index] ? "control" : "reported", unknown_samples[index], last_unknown[index] + 1);
    end

    // quad_ready must rise once the banks have cleared their heads, or the run shows little
    if (quad_ready_rise < 0) begin
      $display("BENCH FAIL quad_ready did not rise within %0d cycles of the release", WATCH_CYCLES);
      errors++;
    end else begin
      $display("quad_ready rose %0d cycles after the release", quad_ready_rise);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
