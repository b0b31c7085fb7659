// Two partial products as the lane uses them, against the plain signed product, for every pair of operands
// that fits the lane (a difference of two 10-bit positions)
module tb_partial_product;

  logic [10:0] multiplicand;
  logic [11:0] multiplier;
  logic [1:0][8:0] digits;
  logic [16:0] low_product;
  logic [16:0] high_product;
  logic [22:0] product;
  int          errors = 0;

  tsb_radix4_digits u_low_digits (
    .multiplier(multiplier[5:0]),
    .below     (1'b0),
    .digits    (digits[0])
  );

  tsb_radix4_digits u_high_digits (
    .multiplier(multiplier[11:6]),
    .below     (multiplier[5]),
    .digits    (digits[1])
  );

  tsb_partial_product u_low (
    .multiplicand(multiplicand),
    .digits      (digits[0]),
    .product     (low_product)
  );

  tsb_partial_product u_high (
    .multiplicand(multiplicand),
    .digits      (digits[1]),
    .product     (high_product)
  );

  assign product = 23'($signed(high_product) * 64) + 23'($signed(low_product));

  initial begin
    for (int a = -1023; a <= 1023; a++) begin
      for (int b = 0; b < 4096; b++) begin
        multiplicand = 11'(a);
        multiplier = 12'(b);
        #1;
        if (product != 23'($signed(multiplicand) * $signed(multiplier))) begin
          if (errors < 10) $display("ERROR %0d x %0d gave %0d", $signed(multiplicand), $signed(multiplier), $signed(product));
          errors++;
        end
      end
    end
    $display("partial products: %0d errors", errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
