// Hardened slice holding four trie levels for both lanes.
module lpm_slice #(
  parameter NODES_PER_LEVEL = 512
) (
  input          lookup_clk,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out,

  // HOP IN
  input  [1:0]   in_valid,
  input  [127:0] in_key0,
  input  [127:0] in_key1,
  input  [3:0]   in_net0,
  input  [3:0]   in_net1,
  input  [11:0]  in_tag0,
  input  [11:0]  in_tag1,
  input  [9:0]   in_node0,
  input  [9:0]   in_node1,
  input  [1:0]   in_live,
  input  [19:0]  in_best0,
  input  [19:0]  in_best1,
  input  [1:0]   in_hit,
  input  [1:0]   in_corrected,
  input  [1:0]   in_uncorrectable,
  input          in_swap,
  input  [1:0]   in_write_lane,
  input  [4:0]   in_write_level,
  input  [9:0]   in_write_node,
  input  [63:0]  in_write_word,
  input          in_rst_n,

  // HOP OUT
  output [1:0]   out_valid,
  output [127:0] out_key0,
  output [127:0] out_key1,
  output [3:0]   out_net0,
  output [3:0]   out_net1,
  output [11:0]  out_tag0,
  output [11:0]  out_tag1,
  output [9:0]   out_node0,
  output [9:0]   out_node1,
  output [1:0]   out_live,
  output [19:0]  out_best0,
  output [19:0]  out_best1,
  output [1:0]   out_hit,
  output [1:0]   out_corrected,
  output [1:0]   out_uncorrectable,
  output         out_swap,
  output [1:0]   out_write_lane,
  output [4:0]   out_write_level,
  output [9:0]   out_write_node,
  output [63:0]  out_write_word,
  output         out_rst_n
);

  genvar level;
  genvar lane;

  // FORWARDED RESET
  reg reset_n;

  always @(posedge lookup_clk)
    reset_n <= in_rst_n;

  assign out_rst_n = reset_n;

  // SCAN
  // The chains are stitched after placement, so the scan inputs have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0] scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 8'd0;

  // LEVEL CHAIN
  wire [1:0]   level_valid         [0:4];
  wire [255:0] level_key           [0:4];
  wire [7:0]   level_net           [0:4];
  wire [23:0]  level_tag           [0:4];
  wire [19:0]  level_node          [0:4];
  wire [1:0]   level_live          [0:4];
  wire [39:0]  level_best          [0:4];
  wire [1:0]   level_hit           [0:4];
  wire [1:0]   level_corrected     [0:4];
  wire [1:0]   level_uncorrectable [0:4];
  wire         level_swap          [0:4];
  wire [1:0]   level_write_lane    [0:4];
  wire [4:0]   level_write_level   [0:4];
  wire [9:0]   level_write_node    [0:4];
  wire [63:0]  level_write_word    [0:4];

  // Level 0's node address register is the capture register.
  assign level_valid[0] = in_valid;
  assign level_key[0] = {in_key1, in_key0};
  assign level_net[0] = {in_net1, in_net0};
  assign level_tag[0] = {in_tag1, in_tag0};
  assign level_node[0] = {in_node1, in_node0};
  assign level_live[0] = in_live;
  assign level_best[0] = {in_best1, in_best0};
  assign level_hit[0] = in_hit;
  assign level_corrected[0] = in_corrected;
  assign level_uncorrectable[0] = in_uncorrectable;
  assign level_swap[0] = in_swap;
  assign level_write_lane[0] = in_write_lane;
  assign level_write_level[0] = in_write_level;
  assign level_write_node[0] = in_write_node;
  assign level_write_word[0] = in_write_word;

  generate
    for (level = 0; level < 4; level = level + 1) begin : levels
      lpm_level #(
        .LEVEL           (level),
        .NODES_PER_LEVEL (NODES_PER_LEVEL)
      ) u_level (
        .clock             (lookup_clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .in_valid          (level_valid[level]),
        .in_key            (level_key[level]),
        .in_net            (level_net[level]),
        .in_tag            (level_tag[level]),
        .in_node           (level_node[level]),
        .in_live           (level_live[level]),
        .in_best           (level_best[level]),
        .in_hit            (level_hit[level]),
        .in_corrected      (level_corrected[level]),
        .in_uncorrectable  (level_uncorrectable[level]),
        .in_swap           (level_swap[level]),
        .in_write_lane     (level_write_lane[level]),
        .in_write_level    (level_write_level[level]),
        .in_write_node     (level_write_node[level]),
        .in_write_word     (level_write_word[level]),
        .out_valid         (level_valid[level + 1]),
        .out_key           (level_key[level + 1]),
        .out_net           (level_net[level + 1]),
        .out_tag           (level_tag[level + 1]),
        .out_node          (level_node[level + 1]),
        .out_live          (level_live[level + 1]),
        .out_best          (level_best[level + 1]),
        .out_hit           (level_hit[level + 1]),
        .out_corrected     (level_corrected[level + 1]),
        .out_uncorrectable (level_uncorrectable[level + 1]),
        .out_swap          (level_swap[level + 1]),
        .out_write_lane    (level_write_lane[level + 1]),
        .out_write_level   (level_write_level[level + 1]),
        .out_write_node    (level_write_node[level + 1]),
        .out_write_word    (level_write_word[level + 1])
      );
    end
  endgenerate

  // LAUNCH REGISTER
  reg [1:0] launch_valid;
  reg [1:0] launch_write_lane;
  reg       launch_swap;

  always @(posedge lookup_clk) begin
    if (!reset_n) begin
      launch_valid <= 2'b00;
      launch_write_lane <= 2'b00;
    end else begin
      launch_valid <= level_valid[4];
      launch_write_lane <= level_write_lane[4];
    end
  end

  always @(posedge lookup_clk)
    launch_swap <= level_swap[4];

  // Write fields
  reg [4:0]  launch_write_level;
  reg [9:0]  launch_write_node;
  reg [63:0] launch_write_word;
  wire       launch_write_clock;
  wire       launch_write_enable = (|level_write_lane[4]) | ~reset_n;

  lpm_clock_gate u_launch_write_gate (
    .clock       (lookup_clk),
    .enable      (launch_write_enable),
    .test_enable (scan_en),
    .gated_clock (launch_write_clock)
  );

  // The next slice sees the write level relative to its own first level.
  always @(posedge launch_write_clock) begin
    launch_write_level <= level_write_level[4] - 5'd4;
    launch_write_node <= level_write_node[4];
    launch_write_word <= level_write_word[4];
  end

  // Lane records
  wire [255:0] launch_key;
  wire [7:0]   launch_net;
  wire [23:0]  launch_tag;
  wire [19:0]  launch_node;
  wire [1:0]   launch_live;
  wire [39:0]  launch_best;
  wire [1:0]   launch_hit;
  wire [1:0]   launch_corrected;
  wire [1:0]   launch_uncorrectable;

  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
      reg [127:0] key;
      reg [3:0]   net;
      reg [11:0]  tag;
      reg [9:0]   node;
      reg         live;
      reg [19:0]  best;
      reg         hit;
      reg         corrected;
      reg         uncorrectable;
      wire        clock;
      wire        enable = level_valid[4][lane] | ~reset_n;
      wire [127:0] leaving_key = level_key[4][128 * lane +: 128];

      lpm_clock_gate u_launch_gate (
        .clock       (lookup_clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clock (clock)
      );

      // Rotate the key so that the next slice reads the same bit positions.
      always @(posedge clock) begin
        key <= {leaving_key[111:0], leaving_key[127:112]};
        net <= level_net[4][4 * lane +: 4];
        tag <= level_tag[4][12 * lane +: 12];
        node <= level_node[4][10 * lane +: 10];
        live <= level_live[4][lane];
        best <= level_best[4][20 * lane +: 20];
        hit <= level_hit[4][lane];
        corrected <= level_corrected[4][lane];
        uncorrectable <= level_uncorrectable[4][lane];
      end

      assign launch_key[128 * lane +: 128] = key;
      assign launch_net[4 * lane +: 4] = net;
      assign launch_tag[12 * lane +: 12] = tag;
      assign launch_node[10 * lane +: 10] = node;
      assign launch_live[lane] = live;
      assign launch_best[20 * lane +: 20] = best;
      assign launch_hit[lane] = hit;
      assign launch_corrected[lane] = corrected;
      assign launch_uncorrectable[lane] = uncorrectable;
    end
  endgenerate

  // HOP OUT
  assign out_valid = launch_valid;
  assign out_key0 = launch_key[127:0];
  assign out_key1 = launch_key[255:128];
  assign out_net0 = launch_net[3:0];
  assign out_net1 = launch_net[7:4];
  assign out_tag0 = launch_tag[11:0];
  assign out_tag1 = launch_tag[23:12];
  assign out_node0 = launch_node[9:0];
  assign out_node1 = launch_node[19:10];
  assign out_live = launch_live;
  assign out_best0 = launch_best[19:0];
  assign out_best1 = launch_best[39:20];
  assign out_hit = launch_hit;
  assign out_corrected = launch_corrected;
  assign out_uncorrectable = launch_uncorrectable;
  assign out_swap = launch_swap;
  assign out_write_lane = launch_write_lane;
  assign out_write_level = launch_write_level;
  assign out_write_node = launch_write_node;
  assign out_write_word = launch_write_word;

endmodule
