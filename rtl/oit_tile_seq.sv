// Tile sequencer. It opens the append phase when every bank is idle and the block is
// enabled, closes it at the quad_last handshake, and starts the resolve once every bank has
// drained its append pipeline. From T0 a cycle counter staggers ctl_resolve by a quarter
// slot per bank and runs to the end of bank 3's last slot, after which the banks' busy
// flags decide when the next append phase opens.
module oit_tile_seq
  import oit_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_reset,
  input  logic       ctrl_enable,
  input  logic       last_taken,
  input  logic [3:0] bank_busy,
  input  logic [3:0] bank_append_done,
  output logic       append_open,
  output logic [3:0] ctl_resolve
);

  localparam int STAGGER = SORT_WIDTH / 4;
  localparam int BANK_START = 2;
  localparam int WALK_END = 3 * STAGGER + BANK_START + (1 << LOCAL_W) * SORT_WIDTH;
  localparam int TIMER_W = $clog2(WALK_END + 1);

  typedef enum logic [1:0] {
    IDLE,
    APPEND,
    DRAIN,
    RESOLVE
  } state_t;

  state_t             state;
  logic               resolving;
  logic               start;
  logic [TIMER_W-1:0] count;

  assign append_open = state == APPEND;
  assign resolving = state == RESOLVE;
  assign start = (state == DRAIN) && (&bank_append_done);

  // Phase
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (ctrl_enable && !(|bank_busy))
            state <= APPEND;
        end
        APPEND: begin
          if (last_taken)
            state <= DRAIN;
        end
        DRAIN: begin
          if (start)
            state <= RESOLVE;
        end
        RESOLVE: begin
          if (count == TIMER_W'(WALK_END))
            state <= IDLE;
        end
      endcase
    end
  end

  // Resolve schedule, count 0 in the cycle after T0
  always_ff @(posedge core_clk) begin
    count <= resolving ? count + 1'b1 : '0;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ctl_resolve <= '0;
    end else begin
      ctl_resolve[0] <= start;
      ctl_resolve[1] <= resolving && (count == TIMER_W'(STAGGER - 1));
      ctl_resolve[2] <= resolving && (count == TIMER_W'(2 * STAGGER - 1));
      ctl_resolve[3] <= resolving && (count == TIMER_W'(3 * STAGGER - 1));
    end
  end

endmodule
