// Signed product of an 11-bit value and three radix-4 digits of a constant
module tsb_partial_product (
  input  logic [10:0] multiplicand,
  input  logic [8:0]  digits,
  output logic [16:0] product
);

  // The digits come as one, two and negative selects. The +1 that completes a negation goes into a word of
  // its own, so no row needs a carry in.
  logic [2:0]       one;
  logic [2:0]       two;
  logic [2:0]       negative;
  logic [2:0][12:0] row;
  logic [16:0]      negation;

  assign {negative, two, one} = digits;

  always_comb begin
    negation = '0;
    for (int i = 0; i < 3; i++) begin
      row[i] = ({13{one[i]}} & {{2{multiplicand[10]}}, multiplicand}) | ({13{two[i]}} & {multiplicand[10], multiplicand, 1'b0});
      row[i] = row[i] ^ {13{negative[i]}};
      negation[2 * i] = negative[i];
    end
  end

  // rows in place, sign extended
  always_comb begin
    product = negation;
    for (int i = 0; i < 3; i++) begin
      product = product + (17'($signed(row[i])) << (2 * i));
    end
  end

endmodule
