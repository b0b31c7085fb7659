// Radix-4 digits of six multiplier bits, as one, two and negative selects for the partial product
module tsb_radix4_digits (
  input  logic [5:0] multiplier,
  input  logic       below,
  output logic [8:0] digits
);

  // Each pair of multiplier bits, with the bit below it, picks 0, 1 or 2 times the multiplicand, inverted for a
  // negative digit. The digits stand for signed(multiplier) + below, so the low six bits of a constant with
  // below = 0 and the high six with below = its bit 5 give the two halves of its product.
  logic [2:0] one;
  logic [2:0] two;
  logic [2:0] negative;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic lower_bit;
      lower_bit = (i == 0) ? below : multiplier[2 * i - 1];
      one[i] = multiplier[2 * i] ^ lower_bit;
      two[i] = (multiplier[2 * i + 1] && !multiplier[2 * i] && !lower_bit) || (!multiplier[2 * i + 1] && multiplier[2 * i] && lower_bit);
      negative[i] = multiplier[2 * i + 1] && !(multiplier[2 * i] && lower_bit);
    end
  end

  assign digits = {negative, two, one};

endmodule
