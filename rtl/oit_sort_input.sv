// Return beats to sort lists
//
// Every return bus is registered at the pin, and the one bus with a valid beat is taken.
// Beats 0 to W/4-2 of a list are held in the list register, and the last beat is used
// straight from its pin register, so the whole list is ready in the cycle after the last
// beat was at the pins.
module oit_sort_input
  import oit_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic [3:0]                         ret_valid,
  input  logic [3:0][RET_W-1:0]              ret_data,

  output logic                               list_valid,
  output logic [SORT_WIDTH-1:0]              list_invalid,
  output logic [SORT_WIDTH-1:0][FRAG_W-1:0]  list_fragment
);

  localparam int BEAT_BODY_W = RET_W - BEAT_W;

  logic [3:0] bus_valid;
  logic [3:0][RET_W-1:0] bus_beat;
  logic [RET_W-1:0] beat;
  logic beat_valid;
  logic [BEAT_W-1:0] beat_number;
  logic [BEATS-2:0][BEAT_BODY_W-1:0] held_beat;

  // Pin registers
  always_ff @(posedge core_clk) begin
    if (rst)
      bus_valid <= '0;
    else
      bus_valid <= ret_valid;
  end

  for (genvar b = 0; b < 4; b++) begin : g_bus
    logic bus_clk;
    logic [RET_W-1:0] held;

    oit_clock_gate u_gate (
      .clk     (core_clk),
      .rst     (rst),
      .en      (ret_valid[b]),
      .test_en (scan_en),
      .gclk    (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      held <= ret_data[b];
    end

    assign bus_beat[b] = held;
  end

  // Beat of the cycle; at most one bus is valid
  always_comb begin
    beat = '0;
    for (int b = 0; b < 4; b++)
      beat = beat | ({RET_W{bus_valid[b]}} & bus_beat[b]);
  end

  assign beat_valid = |bus_valid;
  assign beat_number = beat[RET_W-1 -: BEAT_W];

  // Earlier beats of the list
  for (genvar m = 0; m < BEATS - 1; m++) begin : g_held
    logic load;
    logic held_clk;
    logic [BEAT_BODY_W-1:0] held;

    assign load = beat_valid & (beat_number == BEAT_W'(m));

    oit_clock_gate u_gate (
      .clk     (core_clk),
      .rst     (rst),
      .en      (load),
      .test_en (scan_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held <= beat[BEAT_BODY_W-1:0];
    end

    assign held_beat[m] = held;
  end

  // List in arrival order, beat m carrying positions 4m to 4m+3
  for (genvar m = 0; m < BEATS; m++) begin : g_list
    logic [BEAT_BODY_W-1:0] body;

    if (m < BEATS - 1) begin : g_held_body
      assign body = held_beat[m];
    end else begin : g_last_body
      assign body = beat[BEAT_BODY_W-1:0];
    end

    for (genvar j = 0; j < 4; j++) begin : g_position
      assign list_invalid[4*m+j] = ~body[4*FRAG_W+j];
      assign list_fragment[4*m+j] = body[FRAG_W*j +: FRAG_W];
    end
  end

  assign list_valid = beat_valid & (beat_number == BEAT_W'(BEATS - 1));

endmodule
