// Key port, write-slot decision, default routes and launch into the first slice.
module lpm_ingress (
  input              lookup_clk,
  input              scan_en,
  input              lookup_reset_n,
  input              port_hold,
  input              lookup_freeze,

  // KEY PORT
  input              key0_valid,
  input      [127:0] key0_addr,
  input      [3:0]   key0_net,
  input      [11:0]  key0_tag,
  input              key1_valid,
  input      [127:0] key1_addr,
  input      [3:0]   key1_net,
  input      [11:0]  key1_tag,

  // FIFO HEAD
  input              head_valid,
  input              head_default,
  input      [78:0]  head_entry,
  output             retire,

  // LAUNCH TO FIRST SLICE
  output reg [1:0]   launch_valid,
  output reg [127:0] launch_key0,
  output reg [127:0] launch_key1,
  output reg [3:0]   launch_net0,
  output reg [3:0]   launch_net1,
  output reg [11:0]  launch_tag0,
  output reg [11:0]  launch_tag1,
  output reg [9:0]   launch_node0,
  output reg [9:0]   launch_node1,
  output reg [1:0]   launch_live,
  output reg [19:0]  launch_best0,
  output reg [19:0]  launch_best1,
  output reg [1:0]   launch_hit,
  output reg [1:0]   launch_corrected,
  output reg [1:0]   launch_uncorrectable,
  output reg         launch_swap,
  output reg [1:0]   launch_write_lane,
  output reg [4:0]   launch_write_level,
  output reg [9:0]   launch_write_node,
  output reg [63:0]  launch_write_word,
  output reg         launch_rst_n
);

  // KEY PORT REGISTERS
  reg [1:0]   port_valid;
  reg [127:0] port_addr0;
  reg [127:0] port_addr1;
  reg [3:0]   port_net0;
  reg [3:0]   port_net1;
  reg [11:0]  port_tag0;
  reg [11:0]  port_tag1;
  wire        port0_clk;
  wire        port1_clk;

  always @(posedge lookup_clk) begin
    port_valid[0] <= key0_valid & ~port_hold;
    port_valid[1] <= key1_valid & ~port_hold;
  end

  lpm_clock_gate u_port0_gate (
    .clock       (lookup_clk),
    .enable      (key0_valid | port_hold),
    .test_enable (scan_en),
    .gated_clock (port0_clk)
  );

  lpm_clock_gate u_port1_gate (
    .clock       (lookup_clk),
    .enable      (key1_valid | port_hold),
    .test_enable (scan_en),
    .gated_clock (port1_clk)
  );

  always @(posedge port0_clk) begin
    port_addr0 <= key0_addr;
    port_net0 <= key0_net;
    port_tag0 <= key0_tag;
  end

  always @(posedge port1_clk) begin
    port_addr1 <= key1_addr;
    port_net1 <= key1_net;
    port_tag1 <= key1_tag;
  end

  // WRITE SLOTS
  reg [1:0] taken;

  wire node_write = head_valid & ~head_default;
  wire route_write = head_valid & head_default;

  // Direct takes, and the swap that moves the busy lane's key into the
  // empty lane when only the empty lane has taken the head.
  wire take0 = node_write & ~port_valid[0] & ~taken[0];
  wire take1 = node_write & ~port_valid[1] & ~taken[1];
  wire move_to0 = node_write & ~port_valid[0] & port_valid[1] & taken[0] & ~taken[1];
  wire move_to1 = node_write & port_valid[0] & ~port_valid[1] & ~taken[0] & taken[1];
  wire swap = move_to0 | move_to1;
  wire write0 = take0 | move_to1;
  wire write1 = take1 | move_to0;
  wire [1:0] taken_next = taken | {write1, write0};
  wire node_retire = node_write & (&taken_next);

  assign retire = node_retire | route_write;

  always @(posedge lookup_clk) begin
    if (lookup_freeze | retire)
      taken <= 2'b00;
    else
      taken <= taken_next;
  end

  // DEFAULT ROUTES
  reg [19:0] route_table [0:15];
  wire [3:0]  route_net = head_entry[23:20];
  wire [19:0] route_hop = head_entry[19:0];
  integer entry;

  always @(posedge lookup_clk)
    for (entry = 0; entry < 16; entry = entry + 1)
      if (~lookup_reset_n)
        route_table[entry] <= 20'd0;
      else if (route_write && route_net == entry[3:0])
        route_table[entry] <= route_hop;

  wire [19:0] port_route0 = route_table[port_net0];
  wire [19:0] port_route1 = route_table[port_net1];

  // LAUNCH REGISTERS
  wire       launch0_clk;
  wire       launch1_clk;
  wire       launch_write_clk;
  wire [1:0] launch_valid_next = swap ? {port_valid[0], port_valid[1]} : port_valid;
  wire [1:0] write_lane_next = {write1, write0};

  always @(posedge lookup_clk) begin
    launch_rst_n <= lookup_reset_n;
    launch_valid <= launch_valid_next & {2{lookup_reset_n}};
    launch_swap <= swap & lookup_reset_n;
    launch_write_lane <= write_lane_next & {2{lookup_reset_n}};
  end

  lpm_clock_gate u_launch0_gate (
    .clock       (lookup_clk),
    .enable      (launch_valid_next[0] | ~lookup_reset_n),
    .test_enable (scan_en),
    .gated_clock (launch0_clk)
  );

  lpm_clock_gate u_launch1_gate (
    .clock       (lookup_clk),
    .enable      (launch_valid_next[1] | ~lookup_reset_n),
    .test_enable (scan_en),
    .gated_clock (launch1_clk)
  );

  lpm_clock_gate u_launch_write_gate (
    .clock       (lookup_clk),
    .enable      ((|write_lane_next) | ~lookup_reset_n),
    .test_enable (scan_en),
    .gated_clock (launch_write_clk)
  );

  // A new record starts at the root block, still descending, with no flags. These fields
  // have launch registers of their own so that every hop input of the first slice is
  // driven by one register, as at every other hop.
  always @(posedge launch0_clk) begin
    launch_key0 <= swap ? port_addr1 : port_addr0;
    launch_net0 <= swap ? port_net1 : port_net0;
    launch_tag0 <= swap ? port_tag1 : port_tag0;
    launch_best0 <= swap ? port_route1 : port_route0;
    launch_node0 <= {6'd0, swap ? port_addr1[127:124] : port_addr0[127:124]};
    launch_live[0] <= 1'b1;
    launch_hit[0] <= 1'b0;
    launch_corrected[0] <= 1'b0;
    launch_uncorrectable[0] <= 1'b0;
  end

  always @(posedge launch1_clk) begin
    launch_key1 <= swap ? port_addr0 : port_addr1;
    launch_net1 <= swap ? port_net0 : port_net1;
    launch_tag1 <= swap ? port_tag0 : port_tag1;
    launch_best1 <= swap ? port_route0 : port_route1;
    launch_node1 <= {6'd0, swap ? port_addr0[127:124] : port_addr1[127:124]};
    launch_live[1] <= 1'b1;
    launch_hit[1] <= 1'b0;
    launch_corrected[1] <= 1'b0;
    launch_uncorrectable[1] <= 1'b0;
  end

  always @(posedge launch_write_clk) begin
    launch_write_level <= head_entry[78:74];
    launch_write_node <= head_entry[73:64];
    launch_write_word <= head_entry[63:0];
  end

endmodule
