// Signed product of an 11-bit value and three radix-4 digits of a constant
module tsb_partial_product (
  input  logic [10:0] multiplicand,
  input  logic [5:0]  multiplier,
  input  logic        below,
  output logic [16:0] product
);

  // Each pair of multiplier bits, with the bit below it, picks 0, 1 or 2 times the multiplicand, inverted for a
  // negative digit. The +1 that completes a negation goes into a word of its own, so no row needs a carry in.
  // The digits stand for signed(multiplier) + below, so the low six bits of a constant with below = 0 and the
  // high six with below = its bit 5 give the two halves of its product.
  logic [2:0][12:0] row;
  logic [16:0]      negation;

  always_comb begin
    negation = '0;
    for (int i = 0; i < 3; i++) begin
      logic lower_bit;
      logic one;
      logic two;
      logic negative;
      lower_bit = (i == 0) ? below : multiplier[2 * i - 1];
      one = multiplier[2 * i] ^ lower_bit;
      two = (multiplier[2 * i + 1] && !multiplier[2 * i] && !lower_bit) || (!multiplier[2 * i + 1] && multiplier[2 * i] && lower_bit);
      negative = multiplier[2 * i + 1] && !(multiplier[2 * i] && lower_bit);
      row[i] = ({13{one}} & {{2{multiplicand[10]}}, multiplicand}) | ({13{two}} & {multiplicand[10], multiplicand, 1'b0});
      row[i] = row[i] ^ {13{negative}};
      negation[2 * i] = negative;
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
