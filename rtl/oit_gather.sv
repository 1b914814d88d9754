// Gather buffer and return beats of one bank.
// The walker writes each node of a slot's list at its arrival position into one half of the
// buffer while the list of the slot before leaves from the other half. The half leaves in
// SORT_WIDTH/4 beats of four positions, at the output register from the third cycle after the
// slot end, and every position at or beyond the list's count is sent invalid with depth all
// ones and colour zero.
module oit_gather
  import oit_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Slot schedule
  input  logic                          slot_last,
  input  logic                          slot_parity,

  // Lists from the walker
  input  logic                          list_start,
  input  logic [COUNT_W-1:0]            list_count,
  input  logic                          write_valid,
  input  logic                          write_half,
  input  logic [$clog2(SORT_WIDTH)-1:0] write_position,
  input  logic [DEPTH_W-1:0]            write_depth,
  input  logic [RGBA_W-1:0]             write_rgba,

  // Return beats
  output logic                          ret_valid,
  output logic [RET_W-1:0]              ret_data
);

  localparam int POSITION_W = $clog2(SORT_WIDTH);
  localparam int BEAT_COUNT_W = $clog2(BEATS);

  logic [FRAG_W-1:0]       stored [2][SORT_WIDTH];
  logic [COUNT_W-1:0]      count [2];
  logic [1:0]              ending;
  logic [1:0]              ending_half;
  logic                    sending;
  logic [2*BEATS-1:0]      beat_select;
  logic [COUNT_W-1:0]      send_count;
  logic [BEAT_COUNT_W-1:0] beat;
  logic [3:0]              beat_valid;
  logic [3:0][FRAG_W-1:0]  selected;
  logic [4*FRAG_W-1:0]     beat_fragments;
  logic                    ret_clk;

  // Buffer halves
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar p = 0; p < SORT_WIDTH; p++) begin : g_position
      logic              position_clk;
      logic [FRAG_W-1:0] fragment;

      oit_clock_gate u_gate (
        .clk     (clk),
        .rst     (rst),
        .en      (write_valid && write_half == 1'(h) && write_position == POSITION_W'(p)),
        .test_en (scan_en),
        .gclk    (position_clk)
      );

      always_ff @(posedge position_clk) begin
        fragment <= {write_depth, write_rgba};
      end

      assign stored[h][p] = fragment;
    end

    always_ff @(posedge clk) begin
      if (list_start && slot_parity == 1'(h))
        count[h] <= list_count;
    end
  end

  // Beats from the third cycle after the slot end
  always_ff @(posedge clk) begin
    if (rst) begin
      ending <= '0;
      sending <= 1'b0;
      beat <= '0;
    end else begin
      ending <= {ending[0], slot_last};
      if (ending[1]) begin
        sending <= 1'b1;
        beat <= '0;
      end else if (sending) begin
        sending <= beat != BEAT_COUNT_W'(BEATS - 1);
        beat <= beat + 1'b1;
      end
    end
  end

  // The half and beat select is one-hot, because each bit fans out to a whole beat of the buffer
  always_ff @(posedge clk) begin
    ending_half <= {ending_half[0], slot_parity};
    if (ending[1]) begin
      send_count <= count[ending_half[1]];
      beat_select <= (2 * BEATS)'(1) << (ending_half[1] ? BEATS : 0);
    end else if (sending) begin
      beat_select <= beat_select << 1;
    end
  end

  // Beat of positions 4m to 4m+3
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      selected[j] = '0;
      for (int h = 0; h < 2; h++) begin
        for (int m = 0; m < BEATS; m++)
          selected[j] = selected[j] | (stored[h][4*m+j] & {FRAG_W{beat_select[h*BEATS+m]}});
      end
      beat_valid[j] = COUNT_W'(4 * beat + j) < send_count;
      if (beat_valid[j])
        beat_fragments[j*FRAG_W +: FRAG_W] = selected[j];
      else
        beat_fragments[j*FRAG_W +: FRAG_W] = {{DEPTH_W{1'b1}}, {RGBA_W{1'b0}}};
    end
  end

  // Output register
  oit_clock_gate u_ret_gate (
    .clk     (clk),
    .rst     (rst),
    .en      (sending),
    .test_en (scan_en),
    .gclk    (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_data <= {BEAT_W'(beat), beat_valid, beat_fragments};
  end

  always_ff @(posedge clk) begin
    if (rst)
      ret_valid <= 1'b0;
    else
      ret_valid <= sending;
  end

endmodule
