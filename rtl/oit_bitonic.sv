// Bitonic sorting network over one list of SORT_WIDTH entries
//
// Entries are sorted ascending on the key {invalid, depth, position}, where the position is
// the entry's place in arrival order, and each entry carries its colour along. The full
// network has log2(W) * (log2(W) + 1) / 2 compare-exchange steps, two to a pipeline stage.
// Every stage register loads only behind a valid list. The last one keeps only the colours
// and moves them down by one group of four on each advance, so the blend always takes the
// next group from the bottom four.
module oit_bitonic
  import oit_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic                               in_valid,
  input  logic [SORT_WIDTH-1:0]              in_invalid,
  input  logic [SORT_WIDTH-1:0][FRAG_W-1:0]  in_fragment,

  output logic                               out_valid,
  input  logic                               out_advance,
  output logic [3:0][RGBA_W-1:0]             out_group
);

  localparam int POSITION_W = $clog2(SORT_WIDTH);
  localparam int KEY_W = 1 + DEPTH_W + POSITION_W;
  localparam int ENTRY_W = KEY_W + RGBA_W;
  localparam int STEPS = POSITION_W * (POSITION_W + 1) / 2;
  localparam int STAGES = STEPS / 2;

  typedef logic [ENTRY_W-1:0] entry_t;

  // Merge level of a step: level l has l steps, with spans 2**(l-1) down to 1
  function automatic int merge_level(int step);
    int level;
    int first;
    level = 1;
    first = 0;
    while (step >= first + level) begin
      first = first + level;
      level = level + 1;
    end
    return level;
  endfunction

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_load;
  logic [STAGES-2:0] stage_clk;
  logic last_load;
  logic lower_clk;
  logic top_clk;
  logic [SORT_WIDTH-1:0][RGBA_W-1:0] sorted;

  // Stage valids and clock gates
  always_ff @(posedge core_clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
  end

  assign stage_load = {stage_valid[STAGES-2:0], in_valid};

  for (genvar stage = 0; stage < STAGES - 1; stage++) begin : g_gate
    oit_clock_gate u_gate (
      .clk     (core_clk),
      .rst     (rst),
      .en      (stage_load[stage]),
      .test_en (scan_en),
      .gclk    (stage_clk[stage])
    );
  end

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    localparam int LEVEL = merge_level(step);
    localparam int SPAN = 1 << (LEVEL - 1 - (step - LEVEL * (LEVEL - 1) / 2));

    entry_t [SORT_WIDTH-1:0] entry_in;
    entry_t [SORT_WIDTH-1:0] entry_out;

    // Entries in arrival order, or from the step before
    if (step == 0) begin : g_arrival
      for (genvar i = 0; i < SORT_WIDTH; i++) begin : g_entry
        assign entry_in[i] = {in_invalid[i], in_fragment[i][FRAG_W-1:RGBA_W], POSITION_W'(i), in_fragment[i][RGBA_W-1:0]};
      end
    end else if (step % 2 == 1) begin : g_direct
      assign entry_in = g_step[step-1].entry_out;
    end else begin : g_registered
      assign entry_in = g_step[step-1].g_stage.g_entries.held;
    end

    // Blocks of 2**LEVEL alternate between ascending and descending, except in the last level
    for (genvar i = 0; i < SORT_WIDTH; i++) begin : g_pair
      if ((i & SPAN) == 0) begin : g_exchange
        oit_compare_exchange #(
          .KEY_W      (KEY_W),
          .DATA_W     (RGBA_W),
          .DESCENDING (((i >> LEVEL) & 1) == 1)
        ) u_exchange (
          .lower_in  (entry_in[i]),
          .upper_in  (entry_in[i+SPAN]),
          .lower_out (entry_out[i]),
          .upper_out (entry_out[i+SPAN])
        );
      end
    end

    // Stage register after every second step, the last one below
    if (step % 2 == 1) begin : g_stage
      if (step < STEPS - 1) begin : g_entries
        entry_t [SORT_WIDTH-1:0] held;

        always_ff @(posedge stage_clk[step/2]) begin
          held <= entry_out;
        end
      end else begin : g_colours
        for (genvar i = 0; i < SORT_WIDTH; i++) begin : g_colour
          assign sorted[i] = entry_out[i][RGBA_W-1:0];
        end
      end
    end
  end

  // Output register. Lists are at least W/4 cycles apart, so a load never meets an advance.
  assign last_load = stage_load[STAGES-1];

  oit_clock_gate u_lower_gate (
    .clk     (core_clk),
    .rst     (rst),
    .en      (last_load | out_advance),
    .test_en (scan_en),
    .gclk    (lower_clk)
  );

  oit_clock_gate u_top_gate (
    .clk     (core_clk),
    .rst     (rst),
    .en      (last_load),
    .test_en (scan_en),
    .gclk    (top_clk)
  );

  for (genvar i = 0; i < SORT_WIDTH; i++) begin : g_out
    logic [RGBA_W-1:0] held;

    if (i < SORT_WIDTH - 4) begin : g_lower
      always_ff @(posedge lower_clk) begin
        held <= last_load ? sorted[i] : g_out[i+4].held;
      end
    end else begin : g_top
      always_ff @(posedge top_clk) begin
        held <= sorted[i];
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_group
    assign out_group[j] = g_out[j].held;
  end

  assign out_valid = stage_valid[STAGES-1];

endmodule
