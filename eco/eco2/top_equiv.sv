// Wrappers for the equivalence of the top's ECO 2 (eco/eco2/top_equiv.tcl). Both join the
// input stage, the core registers and the core half of the bridge as oit_resolver does.
// equiv_gold takes revision B's RTL. equiv_gate takes revision A's RTL with the ECO's gate
// netlist between the register mux and the bridge.

module equiv_gold
  import oit_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 quad_reset,
  input  logic                 ring_reset,
  input  logic                 scan_en,
  input  logic                 quad_valid,
  output logic                 quad_ready,
  input  logic                 quad_last,
  input  logic [3:0]           quad_lane_valid,
  input  logic [4*PIXEL_W-1:0] quad_pixel,
  input  logic [4*DEPTH_W-1:0] quad_depth,
  input  logic [4*RGBA_W-1:0]  quad_rgba,
  input  logic                 append_open,
  output logic                 last_taken,
  output logic [3:0]           lane_valid,
  output logic [3:0]           lane_last,
  output logic [4*LOCAL_W-1:0] lane_pixel,
  output logic [4*DEPTH_W-1:0] lane_depth,
  output logic [4*RGBA_W-1:0]  lane_rgba,
  input  logic [3:0]           credit_return,
  input  logic                 request_toggle,
  input  logic                 request_write,
  input  logic [2:0]           request_address,
  input  logic [4:0]           request_data,
  output logic                 acknowledge_toggle,
  output logic [31:0]          read_data,
  input  logic                 tile_done,
  input  logic [3:0]           bank_overflow,
  output logic [3:0]           overflow_clear,
  input  logic [3:0]           bank_drop,
  output logic                 ctrl_enable,
  output logic                 ctrl_overflow_mask,
  input  logic                 ready_probe,
  input  logic                 request_seen_probe
);

  logic        tile_start;
  logic        lane_error;
  logic        access;
  logic [31:0] register_data;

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
    .tile_start      (tile_start),
    .lane_error      (lane_error),
    .lane_valid      (lane_valid),
    .lane_last       (lane_last),
    .lane_pixel      (lane_pixel),
    .lane_depth      (lane_depth),
    .lane_rgba       (lane_rgba),
    .credit_return   (credit_return)
  );

  oit_regs u_regs (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .access             (access),
    .write              (request_write),
    .address            (request_address),
    .write_data         (request_data),
    .read_data          (register_data),
    .lane_error_event   (lane_error),
    .tile_done          (tile_done),
    .bank_overflow      (bank_overflow),
    .overflow_clear     (overflow_clear),
    .tile_start         (tile_start),
    .bank_drop          (bank_drop),
    .ctrl_enable        (ctrl_enable),
    .ctrl_overflow_mask (ctrl_overflow_mask)
  );

  oit_bridge_core u_bridge_core (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .ring_reset         (ring_reset),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data),
    .access             (access),
    .register_data      (register_data)
  );

endmodule

// The probes stand for u_input.ready and u_bridge_core.request_seen. They are ports only so
// that they stay free signals here, and are joined to the two registers once the design is
// flat. equiv_gold has them too and leaves them unused, so that the ports match.
module equiv_gate
  import oit_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 quad_reset,
  input  logic                 ring_reset,
  input  logic                 scan_en,
  input  logic                 quad_valid,
  output logic                 quad_ready,
  input  logic                 quad_last,
  input  logic [3:0]           quad_lane_valid,
  input  logic [4*PIXEL_W-1:0] quad_pixel,
  input  logic [4*DEPTH_W-1:0] quad_depth,
  input  logic [4*RGBA_W-1:0]  quad_rgba,
  input  logic                 append_open,
  output logic                 last_taken,
  output logic [3:0]           lane_valid,
  output logic [3:0]           lane_last,
  output logic [4*LOCAL_W-1:0] lane_pixel,
  output logic [4*DEPTH_W-1:0] lane_depth,
  output logic [4*RGBA_W-1:0]  lane_rgba,
  input  logic [3:0]           credit_return,
  input  logic                 request_toggle,
  input  logic                 request_write,
  input  logic [2:0]           request_address,
  input  logic [4:0]           request_data,
  output logic                 acknowledge_toggle,
  output logic [31:0]          read_data,
  input  logic                 tile_done,
  input  logic [3:0]           bank_overflow,
  output logic [3:0]           overflow_clear,
  input  logic [3:0]           bank_drop,
  output logic                 ctrl_enable,
  output logic                 ctrl_overflow_mask,
  input  logic                 ready_probe,
  input  logic                 request_seen_probe
);

  logic        lane_error;
  logic        access;
  logic [31:0] register_data;
  logic [11:0] read_data_next;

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

  oit_regs u_regs (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .access             (access),
    .write              (request_write),
    .address            (request_address),
    .write_data         (request_data),
    .read_data          (register_data),
    .lane_error_event   (lane_error),
    .tile_done          (tile_done),
    .bank_overflow      (bank_overflow),
    .overflow_clear     (overflow_clear),
    .ctrl_enable        (ctrl_enable),
    .ctrl_overflow_mask (ctrl_overflow_mask)
  );

  // The netlist's OR sits on the bridge's register_data here and on read_data's D input in the
  // top. With D = access ? register_data : read_data both give
  // access ? register_data | count : read_data, since the OR term carries access.
  top_logic u_eco (
    .core_clk                 (core_clk),
    .core_reset               (core_reset),
    .ring_reset_core          (ring_reset),
    .quad_valid               (quad_valid),
    .quad_last                (quad_last),
    .ready_n                  (~ready_probe),
    .request_seen_n           (~request_seen_probe),
    .acknowledge_toggle_n     (~acknowledge_toggle),
    .\request_address_n[0]    (~request_address[0]),
    .\request_address_n[1]    (~request_address[1]),
    .\request_address_n[2]    (~request_address[2]),
    .\read_data_next_old[0]   (register_data[0]),
    .\read_data_next_old[1]   (register_data[1]),
    .\read_data_next_old[2]   (register_data[2]),
    .\read_data_next_old[3]   (register_data[3]),
    .\read_data_next_old[4]   (register_data[4]),
    .\read_data_next_old[5]   (register_data[5]),
    .\read_data_next_old[6]   (register_data[6]),
    .\read_data_next_old[7]   (register_data[7]),
    .\read_data_next_old[8]   (register_data[8]),
    .\read_data_next_old[9]   (register_data[9]),
    .\read_data_next_old[10]  (register_data[10]),
    .\read_data_next_old[11]  (register_data[11]),
    .\read_data_next[0]       (read_data_next[0]),
    .\read_data_next[1]       (read_data_next[1]),
    .\read_data_next[2]       (read_data_next[2]),
    .\read_data_next[3]       (read_data_next[3]),
    .\read_data_next[4]       (read_data_next[4]),
    .\read_data_next[5]       (read_data_next[5]),
    .\read_data_next[6]       (read_data_next[6]),
    .\read_data_next[7]       (read_data_next[7]),
    .\read_data_next[8]       (read_data_next[8]),
    .\read_data_next[9]       (read_data_next[9]),
    .\read_data_next[10]      (read_data_next[10]),
    .\read_data_next[11]      (read_data_next[11]),
    .\bank_drop[0]            (bank_drop[0]),
    .\bank_drop[1]            (bank_drop[1]),
    .\bank_drop[2]            (bank_drop[2]),
    .\bank_drop[3]            (bank_drop[3])
  );

  oit_bridge_core u_bridge_core (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .ring_reset         (ring_reset),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data),
    .access             (access),
    .register_data      ({register_data[31:12], read_data_next})
  );

endmodule

// Both sides keep their clock gates, so an open gate stands for them in the proof
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
