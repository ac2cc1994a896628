// Hsiao SEC-DED syndrome of a 64-bit node word.
module lpm_secded_syndrome (
  input  [63:0] word,
  output [7:0]  syndrome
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

  // Data bits under one check bit
  function [55:0] coverage;
    input [2:0] check;
    integer index;
    reg [7:0] bits;
    begin
      for (index = 0; index < 56; index = index + 1) begin
        bits = column(index);
        coverage[index] = bits[check];
      end
    end
  endfunction

  // CHECK TREES
  genvar check;

  generate
    for (check = 0; check < 8; check = check + 1) begin : checks
      localparam [55:0] COVERAGE = coverage(check);
      assign syndrome[check] = word[56 + check] ^ (^(word[55:0] & COVERAGE));
    end
  endgenerate

endmodule
