// List walker of one bank.
// At each slot start it takes the head and count of the slot's pixel from the heads read data
// and then reads one node a cycle, the first at the head and every later one at the next
// pointer that the node macros return in that same cycle. A registered down-counter of the
// list length decides whether to read on, because every pointer value is a real node. Each
// node's colour is read a cycle later from a registered address, and the node's depth, colour
// and gather position (count - 1 - i) go to the gather buffer.
module oit_walker
  import oit_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // Head and count of the next slot's pixel
  input  logic                        load,
  input  logic                        load_half,
  input  logic [1:0][NODE_W+COUNT_W-1:0] heads_data,
  input  logic                        slot_parity,

  // Node macros
  output logic [3:0]                  node_read,
  output logic [7:0]                  node_addr,
  input  logic [3:0][DEPTH_W+NODE_W-1:0] node_data,

  // Colour macros
  output logic [3:0]                  color_read,
  output logic [7:0]                  color_addr,
  input  logic [3:0][RGBA_W-1:0]      color_data,

  // Gather buffer
  output logic                        list_start,
  output logic [COUNT_W-1:0]          list_count,
  output logic                        write_valid,
  output logic                        write_half,
  output logic [$clog2(SORT_WIDTH)-1:0] write_position,
  output logic [DEPTH_W-1:0]          write_depth,
  output logic [RGBA_W-1:0]           write_rgba
);

  localparam int POSITION_W = $clog2(SORT_WIDTH);
  localparam int NODE_DATA_W = DEPTH_W + NODE_W;

  logic [NODE_W+COUNT_W-1:0] head_entry;
  logic [NODE_W-1:0]      head;
  logic [COUNT_W-1:0]     remaining;
  logic                   more;
  logic                   first;
  logic [NODE_DATA_W-1:0] node;
  logic [NODE_W-1:0]      address;
  logic [POSITION_W-1:0]  node_position;
  logic                   node_half;
  logic [3:0]             color_bank;

  // Head and count
  assign head_entry = heads_data[load_half];

  always_ff @(posedge clk) begin
    if (load)
      head <= head_entry[NODE_W-1:0];
  end

  // List length count-down
  always_ff @(posedge clk) begin
    if (rst) begin
      more <= 1'b0;
      first <= 1'b0;
    end else begin
      first <= load;
      if (load)
        more <= head_entry[NODE_W+COUNT_W-1:NODE_W] != '0;
      else if (more)
        more <= remaining != COUNT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      remaining <= head_entry[NODE_W+COUNT_W-1:NODE_W];
    else if (more)
      remaining <= remaining - 1'b1;
  end

  // Node returned this cycle by the macro read in the last one
  always_comb begin
    node = '0;
    for (int j = 0; j < 4; j++)
      node = node | (node_data[j] & {NODE_DATA_W{color_read[j]}});
  end

  // Node read loop
  assign address = first ? head : node[NODE_W-1:0];
  assign node_addr = address[7:0];

  always_comb begin
    for (int j = 0; j < 4; j++)
      node_read[j] = more && address[NODE_W-1:8] == 2'(j);
  end

  // Colour read one cycle behind
  always_ff @(posedge clk) begin
    if (rst) begin
      color_read <= '0;
      color_bank <= '0;
    end else begin
      color_read <= node_read;
      color_bank <= color_read;
    end
  end

  always_ff @(posedge clk) begin
    color_addr <= address[7:0];
    node_position <= POSITION_W'(remaining - 1'b1);
    node_half <= slot_parity;
    write_position <= node_position;
    write_half <= node_half;
    write_depth <= node[NODE_DATA_W-1:NODE_W];
  end

  // Gather write
  assign write_valid = |color_bank;

  always_comb begin
    write_rgba = '0;
    for (int j = 0; j < 4; j++)
      write_rgba = write_rgba | (color_data[j] & {RGBA_W{color_bank[j]}});
  end

  assign list_start = first;
  assign list_count = remaining;

endmodule
