// Hsiao SEC-DED decode and single-bit correction of node data bits.
module lpm_secded_correct #(
  parameter DATA_BITS = 56
) (
  input  [7:0]           syndrome,
  input  [DATA_BITS-1:0] data_in,
  output [DATA_BITS-1:0] data_out,
  output                 corrected,
  output                 uncorrectable
);

  // Column of data bit d(index), the index-th three-of-eight set in lexicographic order
  function [7:0] column;
    input integer index;
    integer first;
    integer second;
    integer third;
    integer position;
    begin
      column = 8'd0;
      position = 0;
      for (first = 0; first < 6; first = first + 1)
        for (second = first + 1; second < 7; second = second + 1)
          for (third = second + 1; third < 8; third = third + 1) begin
            if (position == index)
              column = (8'd1 << first) | (8'd1 << second) | (8'd1 << third);
            position = position + 1;
          end
    end
  endfunction

  // SYNDROME WEIGHT
  reg [3:0] weight;
  integer index;

  always @* begin
    weight = 4'd0;
    for (index = 0; index < 8; index = index + 1)
      weight = weight + {3'd0, syndrome[index]};
  end

  // Weight 1 is a check bit error and weight 3 a data bit error.
  assign corrected = (weight == 4'd1) | (weight == 4'd3);
  assign uncorrectable = (weight != 4'd0) & ~corrected;

  // DATA BIT FLIPS
  genvar position;

  generate
    for (position = 0; position < DATA_BITS; position = position + 1) begin : flips
      localparam [7:0] COLUMN = column(position);
      assign data_out[position] = data_in[position] ^ (syndrome == COLUMN);
    end
  endgenerate

endmodule
