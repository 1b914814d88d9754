// ECO 2 logic of the top, as eco/eco2/top.tcl adds it to A's routed netlist. The ports are
// nets of that netlist: register outputs (QN where the flop has only QN), buffered ports and
// the bank strobes. read_data_next_old is A's D input of u_bridge_core.read_data[11:0].
module top_logic (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        ring_reset_core,

  // Input stage
  input  logic        quad_valid,
  input  logic        quad_last,
  input  logic        ready_n,

  // Bridge
  input  logic        request_seen_n,
  input  logic        acknowledge_toggle_n,
  input  logic [2:0]  request_address_n,
  input  logic [11:0] read_data_next_old,
  output logic [11:0] read_data_next,

  // Banks
  input  logic [3:0]  bank_drop
);

  logic tile_start;

  top_logic_input u_input (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .quad_valid (quad_valid),
    .quad_last  (quad_last),
    .ready_n    (ready_n),
    .tile_start (tile_start)
  );

  top_logic_regs u_regs (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .ring_reset_core      (ring_reset_core),
    .tile_start           (tile_start),
    .bank_drop            (bank_drop),
    .request_seen_n       (request_seen_n),
    .acknowledge_toggle_n (acknowledge_toggle_n),
    .request_address_n    (request_address_n),
    .read_data_next_old   (read_data_next_old),
    .read_data_next       (read_data_next)
  );

endmodule

// Tile start, beside u_input.ready
module top_logic_input (
  input  logic core_clk,
  input  logic core_reset,
  input  logic quad_valid,
  input  logic quad_last,
  input  logic ready_n,
  output logic tile_start
);

  logic handshake;
  logic tile_open;

  assign handshake = quad_valid & ~ready_n;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tile_open <= 1'b0;
      tile_start <= 1'b0;
    end else begin
      tile_start <= handshake & ~tile_open;
      if (handshake)
        tile_open <= ~quad_last;
    end
  end

endmodule

// DROP_COUNT, beside u_regs.tile_count, and its read
module top_logic_regs (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        ring_reset_core,
  input  logic        tile_start,
  input  logic [3:0]  bank_drop,
  input  logic        request_seen_n,
  input  logic        acknowledge_toggle_n,
  input  logic [2:0]  request_address_n,
  input  logic [11:0] read_data_next_old,
  output logic [11:0] read_data_next
);

  localparam logic [2:0] DROP_COUNT = 3'h4;

  logic        access;
  logic [2:0]  drops;
  logic [12:0] drop_sum;
  logic [11:0] drop_count;

  // Saturating count; the clear wins over a strobe in its cycle
  assign drops = 3'(bank_drop[0]) + 3'(bank_drop[1]) + 3'(bank_drop[2]) + 3'(bank_drop[3]);
  assign drop_sum = {1'b0, drop_count} + 13'(drops);

  always_ff @(posedge core_clk) begin
    if (core_reset || tile_start)
      drop_count <= '0;
    else if (drop_sum[12])
      drop_count <= '1;
    else
      drop_count <= drop_sum[11:0];
  end

  // Read. A's register mux gives 0 at DROP_COUNT, so during an access to it the old D input
  // of read_data is 0 and an OR brings in the count. Both sync inputs come inverted from QN.
  assign access = ~(core_reset | ring_reset_core) & (request_seen_n ^ acknowledge_toggle_n);
  assign read_data_next = read_data_next_old
                        | ({12{access && (~request_address_n == DROP_COUNT)}} & drop_count);

endmodule
