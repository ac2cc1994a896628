// Number of network map bits set below the lookup's network.
module lpm_rank (
  input  [14:0] map,      // bit 15 never lies below a network
  input  [3:0]  network,
  output [3:0]  count
);

  genvar position;

  // MASK
  wire [15:0] below;

  generate
    for (position = 0; position < 15; position = position + 1) begin : mask
      localparam [3:0] POSITION = position;
      assign below[position] = map[position] & (network > POSITION);
    end
  endgenerate

  assign below[15] = 1'b0;

  // ADDER TREE
  wire [1:0] pair [0:7];
  wire [2:0] quad [0:3];
  wire [3:0] half [0:1];

  generate
    for (position = 0; position < 8; position = position + 1) begin : pairs
      assign pair[position] = {1'b0, below[2 * position]} + {1'b0, below[2 * position + 1]};
    end

    for (position = 0; position < 4; position = position + 1) begin : quads
      assign quad[position] = {1'b0, pair[2 * position]} + {1'b0, pair[2 * position + 1]};
    end

    for (position = 0; position < 2; position = position + 1) begin : halves
      assign half[position] = {1'b0, quad[2 * position]} + {1'b0, quad[2 * position + 1]};
    end
  endgenerate

  // At most 15 bits are counted, so the sum fits four bits.
  assign count = half[0] + half[1];

endmodule
