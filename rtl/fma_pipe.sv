// Five-stage binary32 fused multiply-add pipeline.
module fma_pipe (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        neg_prod,
  input  logic        neg_add,
  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // OPERAND REGISTERS
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic        negate_product;
  logic        negate_addend;

  always_ff @(posedge clk) begin
    operand_a <= a;
    operand_b <= b;
    operand_c <= c;
    negate_product <= neg_prod;
    negate_addend <= neg_add;
  end

  // STAGE 1: CLASSIFY
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic [7:0] exponent_c;
  logic       zero_a;
  logic       zero_b;
  logic       zero_c;
  logic       infinite_a;
  logic       infinite_b;
  logic       infinite_c;
  logic       nan_a;
  logic       nan_b;
  logic       nan_c;
  logic       product_zero;
  logic       product_infinite;
  logic       product_sign;
  logic       addend_sign;

  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign exponent_c = operand_c[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign zero_c = exponent_c == 8'd0;
  assign infinite_a = (exponent_a == 8'd255) & (operand_a[22:0] == 23'd0);
  assign infinite_b = (exponent_b == 8'd255) & (operand_b[22:0] == 23'd0);
  assign infinite_c = (exponent_c == 8'd255) & (operand_c[22:0] == 23'd0);
  assign nan_a = (exponent_a == 8'd255) & (operand_a[22:0] != 23'd0);
  assign nan_b = (exponent_b == 8'd255) & (operand_b[22:0] != 23'd0);
  assign nan_c = (exponent_c == 8'd255) & (operand_c[22:0] != 23'd0);
  assign product_zero = zero_a | zero_b;
  assign product_infinite = infinite_a | infinite_b;
  assign product_sign = operand_a[31] ^ operand_b[31] ^ negate_product;
  assign addend_sign = operand_c[31] ^ negate_addend;

  // Special results
  logic special_nan;
  logic special_infinite;
  logic special_sign;
  logic zero_sign;

  assign special_nan = nan_a | nan_b | nan_c
      | (product_infinite & product_zero)
      | (product_infinite & infinite_c & (product_sign != addend_sign));
  assign special_infinite = product_infinite | infinite_c;
  assign special_sign = product_infinite ? product_sign : addend_sign;
  assign zero_sign = product_zero & zero_c & product_sign & addend_sign;

  // STAGE 1: EXPONENTS
  // Exponents are biased, signed 10 bits and give the weight of the top bit
  // of each 48-bit field, which is bit 47 of the product and the hidden bit
  // of the addend.
  logic signed [9:0] product_exponent;
  logic signed [9:0] difference;
  logic [9:0]        distance;
  logic              addend_larger;
  logic              big_product;
  logic              big_addend;
  logic              small_product;
  logic              small_addend;
  logic [5:0]        shift;

  assign product_exponent = 10'(exponent_a) + 10'(exponent_b) - 10'sd126;
  assign difference = product_exponent - 10'(exponent_c);
  assign addend_larger = difference[9];
  assign distance = addend_larger ? -difference : difference;
  assign shift = (distance > 10'd63) ? 6'd63 : distance[5:0];

  // A zero term is never the larger one, so it cannot push the other out.
  assign big_product = ~product_zero & (zero_c | ~addend_larger);
  assign big_addend = ~zero_c & (product_zero | addend_larger);
  assign small_product = ~product_zero & big_addend;
  assign small_addend = ~zero_c & big_product;

  // STAGE 1: MULTIPLY
  logic [47:0] product_sum;
  logic [47:0] product_carry;

  booth_multiplier u_multiplier (
    .multiplicand ({1'b1, operand_a[22:0]}),
    .multiplier   ({1'b1, operand_b[22:0]}),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  // STAGE 1 REGISTERS
  logic [47:0]       sum_1;
  logic [47:0]       carry_1;
  logic [22:0]       fraction_c_1;
  logic              big_product_1;
  logic              big_addend_1;
  logic              small_product_1;
  logic              small_addend_1;
  logic [5:0]        shift_1;
  logic              subtract_1;
  logic              big_sign_1;
  logic signed [9:0] big_exponent_1;
  logic              special_1;
  logic              special_nan_1;
  logic              special_sign_1;
  logic              zero_sign_1;

  always_ff @(posedge clk) begin
    sum_1 <= product_sum;
    carry_1 <= product_carry;
    fraction_c_1 <= operand_c[22:0];
    big_product_1 <= big_product;
    big_addend_1 <= big_addend;
    small_product_1 <= small_product;
    small_addend_1 <= small_addend;
    shift_1 <= shift;
    subtract_1 <= product_sign ^ addend_sign;
    big_sign_1 <= big_addend ? addend_sign : product_sign;
    big_exponent_1 <= big_addend ? 10'(exponent_c) : product_exponent;
    special_1 <= special_nan | special_infinite;
    special_nan_1 <= special_nan;
    special_sign_1 <= special_sign;
    zero_sign_1 <= zero_sign;
  end

  // STAGE 2: ALIGN
  // The larger term takes bits 49:2 of a 51-bit window. The smaller one is
  // shifted right from the same place, and whatever leaves bit 1 is ORed
  // into bit 0, which keeps the rounding exact in both directions. A
  // subtraction stores the smaller term inverted to unload the adder stage.
  logic [47:0] product;
  logic [47:0] addend_field;
  logic [47:0] big_term;
  logic [47:0] small_term;
  logic [48:0] shifted;
  logic [47:0] below_mask;
  logic        sticky;

  assign product = sum_1 + carry_1;
  assign addend_field = {1'b1, fraction_c_1, 24'd0};
  assign big_term = ({48{big_product_1}} & product) | ({48{big_addend_1}} & addend_field);
  assign small_term = ({48{small_product_1}} & product) | ({48{small_addend_1}} & addend_field);
  assign shifted = {small_term, 1'b0} >> shift_1;

  for (genvar bit_index = 0; bit_index < 48; bit_index++) begin : g_mask
    assign below_mask[bit_index] = shift_1 > 6'(bit_index + 1);
  end

  assign sticky = |(small_term & below_mask);

  // STAGE 2 REGISTERS
  logic [47:0]       big_2;
  logic [49:0]       aligned_2;
  logic              subtract_2;
  logic              big_sign_2;
  logic signed [9:0] big_exponent_2;
  logic              special_2;
  logic              special_nan_2;
  logic              special_sign_2;
  logic              zero_sign_2;

  always_ff @(posedge clk) begin
    big_2 <= big_term;
    aligned_2 <= {shifted, sticky} ^ {50{subtract_1}};
    subtract_2 <= subtract_1;
    big_sign_2 <= big_sign_1;
    big_exponent_2 <= big_exponent_1;
    special_2 <= special_1;
    special_nan_2 <= special_nan_1;
    special_sign_2 <= special_sign_1;
    zero_sign_2 <= zero_sign_1;
  end

  // STAGE 3: ADD
  // A subtraction adds the complement. With a carry out the larger term won
  // and the sum plus one is the difference, otherwise the inverted sum is.
  logic [50:0] raw_sum;
  logic [50:0] raw_sum_plus_one;
  logic        carry_out;
  logic [50:0] magnitude;
  logic        result_sign;
  logic [5:0]  leading_zeros;
  logic        magnitude_zero;

  compound_adder #(.WIDTH(51)) u_adder (
    .x            ({1'b0, big_2, 2'b00}),
    .y            ({subtract_2, aligned_2}),
    .sum          (raw_sum),
    .sum_plus_one (raw_sum_plus_one),
    .carry_out    (carry_out)
  );

  always_comb begin
    if (!subtract_2) begin
      magnitude = raw_sum;
    end else if (carry_out) begin
      magnitude = raw_sum_plus_one;
    end else begin
      magnitude = ~raw_sum;
    end
  end

  assign result_sign = big_sign_2 ^ (subtract_2 & ~carry_out);

  leading_zero_count #(.WIDTH(64)) u_count (
    .value ({magnitude, 13'd0}),
    .count (leading_zeros),
    .zero  (magnitude_zero)
  );

  // STAGE 3 REGISTERS
  logic [50:0]       magnitude_3;
  logic [5:0]        leading_zeros_3;
  logic              magnitude_zero_3;
  logic              result_sign_3;
  logic signed [9:0] big_exponent_3;
  logic              special_3;
  logic              special_nan_3;
  logic              special_sign_3;
  logic              zero_sign_3;

  always_ff @(posedge clk) begin
    magnitude_3 <= magnitude;
    leading_zeros_3 <= leading_zeros;
    magnitude_zero_3 <= magnitude_zero;
    result_sign_3 <= result_sign;
    big_exponent_3 <= big_exponent_2;
    special_3 <= special_2;
    special_nan_3 <= special_nan_2;
    special_sign_3 <= special_sign_2;
    zero_sign_3 <= zero_sign_2;
  end

  // STAGE 4: NORMALIZE AND ROUND
  logic [23:0]       normalized;
  logic [25:0]       sticky_mask;
  logic [22:0]       fraction;
  logic              round_bit;
  logic              sticky_bit;
  logic              round_up;
  logic [22:0]       rounded;
  logic              round_carry;
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_plus_one;
  logic              flush;
  logic              overflow;
  logic [7:0]        result_exponent;
  logic [31:0]       packed_result;

  // The shift puts the leading one at bit 50, and only the fraction and the
  // round bit below it are kept. A carry out of the fraction moves the result
  // to the next binade with a zero fraction.
  assign normalized = 24'((magnitude_3 << leading_zeros_3) >> 26);
  assign fraction = normalized[23:1];
  assign round_bit = normalized[0];

  // Sticky bits taken before the shift
  for (genvar bit_index = 0; bit_index < 26; bit_index++) begin : g_sticky
    assign sticky_mask[bit_index] = leading_zeros_3 < 6'(26 - bit_index);
  end

  assign sticky_bit = |(magnitude_3[25:0] & sticky_mask);
  assign round_up = round_bit & (sticky_bit | fraction[0]);
  assign {round_carry, rounded} = {1'b0, fraction} + 24'(round_up);

  // The leading one of the window sits at bit 50 after the shift, one place
  // above the top of the larger term.
  assign exponent = big_exponent_3 + 10'sd1 - 10'($unsigned(leading_zeros_3));
  assign exponent_plus_one = exponent + 10'sd1;
  assign flush = round_carry ? (exponent_plus_one < 10'sd1) : (exponent < 10'sd1);
  assign overflow = round_carry ? (exponent_plus_one > 10'sd254) : (exponent > 10'sd254);
  assign result_exponent = round_carry ? exponent_plus_one[7:0] : exponent[7:0];

  always_comb begin
    if (special_3) begin
      packed_result = special_nan_3 ? QUIET_NAN : {special_sign_3, 8'hFF, 23'd0};
    end else if (magnitude_zero_3) begin
      packed_result = {zero_sign_3, 31'd0};
    end else if (flush) begin
      packed_result = {result_sign_3, 31'd0};
    end else if (overflow) begin
      packed_result = {result_sign_3, 8'hFF, 23'd0};
    end else begin
      packed_result = {result_sign_3, result_exponent, rounded};
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
