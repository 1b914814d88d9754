// Configuration ring node and the ring half of the register bridge. Frames not for this
// node leave one cycle after they arrive (requests with the hop count less one); ID accesses,
// bad addresses and requests that meet a busy bridge or a core in reset are answered in
// that same slot. A core register access holds its request and toggles it to the core,
// and its response waits in a register until a cycle with no frame to forward.
module oit_ring_node
  import oit_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_reset,
  input  logic              core_reset,
  input  logic              scan_en,

  // Ring
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,

  // Core half of the bridge
  output logic              request_toggle,
  output logic              request_write,
  output logic [2:0]        request_address,
  output logic [4:0]        request_data,
  input  logic              acknowledge_toggle,
  input  logic [31:0]       read_data
);

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CORE_FIRST = 8'h01;
  localparam logic [7:0] CORE_LAST = 8'h04;
  localparam logic [31:0] ID_VALUE = 32'h4F49_5401;

  // Incoming frame
  logic        in_response;
  logic        in_write;
  logic [3:0]  in_hops;
  logic [7:0]  in_address;
  logic [31:0] in_data;
  logic        for_node;
  logic        id_access;
  logic        core_access;

  assign in_response = ring_in_data[45];
  assign in_write = ring_in_data[44];
  assign in_hops = ring_in_data[43:40];
  assign in_address = ring_in_data[39:32];
  assign in_data = ring_in_data[31:0];

  assign for_node = ring_in_valid && !in_response && (in_hops == '0);
  assign id_access = in_address == ID_ADDRESS;
  assign core_access = (in_address >= CORE_FIRST) && (in_address <= CORE_LAST);

  // Bridge state
  logic clear;
  logic acknowledge_seen;
  logic pending;
  logic response_waiting;
  logic response_error;
  logic start;
  logic acknowledged;
  logic aborted;
  logic request_clk;
  logic [31:0] held_data;

  assign clear = ring_reset | core_reset;
  assign start = for_node && core_access && !pending && !response_waiting && !core_reset;
  assign acknowledged = pending && !core_reset && (acknowledge_seen == request_toggle);
  assign aborted = pending && core_reset;

  oit_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .clr (clear),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  // A core reset ends a pending access with the error response and realigns the toggles
  always_ff @(posedge ring_clk) begin
    if (clear)
      request_toggle <= 1'b0;
    else if (start)
      request_toggle <= ~request_toggle;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      pending <= 1'b0;
      response_waiting <= 1'b0;
      response_error <= 1'b0;
    end else begin
      pending <= start | (pending & ~acknowledged & ~aborted);
      response_waiting <= acknowledged | aborted | (response_waiting & ring_in_valid);
      if (acknowledged | aborted)
        response_error <= aborted;
    end
  end

  // Held request
  oit_clock_gate u_request_gate (
    .clk     (ring_clk),
    .rst     (ring_reset),
    .en      (start),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= in_write;
    request_address <= in_address[2:0];
    held_data <= in_data;
  end

  // The core registers use only the low write data bits
  assign request_data = held_data[4:0];

  // Outgoing frame
  logic              answer_error;
  logic [31:0]       answer_data;
  logic [RING_W-1:0] answer_frame;
  logic [RING_W-1:0] forward_frame;
  logic [31:0]       bridge_data;
  logic [RING_W-1:0] bridge_frame;
  logic              out_load;
  logic              out_clk;
  logic              out_valid;

  // Any request for this node while an access is pending or its response waits is refused
  assign answer_error = !id_access || pending || response_waiting;
  assign answer_data = answer_error ? '0 : (in_write ? in_data : ID_VALUE);
  assign answer_frame = {1'b0, answer_error, 1'b1, in_write, 4'h0, in_address, answer_data};

  assign forward_frame = in_response ? ring_in_data : {ring_in_data[47:44], in_hops - 1'b1, ring_in_data[39:0]};

  assign bridge_data = response_error ? '0 : (request_write ? held_data : read_data);
  assign bridge_frame = {1'b0, response_error, 1'b1, request_write, 4'h0, 5'h0, request_address, bridge_data};

  assign out_load = ring_in_valid | response_waiting;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      out_valid <= 1'b0;
    else
      out_valid <= (ring_in_valid & ~start) | (~ring_in_valid & response_waiting);
  end

  oit_clock_gate u_out_gate (
    .clk     (ring_clk),
    .rst     (ring_reset),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (ring_in_valid)
      ring_out_data <= for_node ? answer_frame : forward_frame;
    else
      ring_out_data <= bridge_frame;
  end

  assign ring_out_valid = out_valid & ~ring_reset;

endmodule
