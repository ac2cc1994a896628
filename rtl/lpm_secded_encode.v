// Hsiao SEC-DED check-bit encoder for a 56-bit node.
module lpm_secded_encode (
  input  [55:0] data,
  output [63:0] word
);

  // Data bit d covers the check bits of the d-th set of three out of eight,
  // counted in lexicographic order from {0,1,2}.
  function [55:0] check_mask;
    input integer check;
    integer first;
    integer second;
    integer third;
    integer column;
    begin
      check_mask = 56'd0;
      column = 0;
      for (first = 0; first < 6; first = first + 1)
        for (second = first + 1; second < 7; second = second + 1)
          for (third = second + 1; third < 8; third = third + 1) begin
            if (first == check || second == check || third == check)
              check_mask[column] = 1'b1;
            column = column + 1;
          end
    end
  endfunction

  genvar check;

  generate
    for (check = 0; check < 8; check = check + 1) begin : checks
      localparam [55:0] MASK = check_mask(check);
      assign word[56 + check] = ^(data & MASK);
    end
  endgenerate

  assign word[55:0] = data;

endmodule
