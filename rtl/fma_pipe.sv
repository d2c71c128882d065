// Six-stage binary32 fused multiply-add pipeline.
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
  // The sum is formed in a 76-bit window. The product sits at bits 48:1 and
  // the addend is shifted right from bits 74:51. Bit 0 collects every addend
  // bit shifted below the window, which keeps rounding exact because the
  // product's own low bits lie below the round position whenever it is hit.
  // An addend far above the product stays at the top, and the nonzero
  // product then only sets bit 0.
  logic signed [10:0] shift_raw;
  logic               addend_top;
  logic               product_sticky;
  logic [6:0]         shift;
  logic signed [10:0] base_exponent;

  assign shift_raw = 11'(exponent_a) + 11'(exponent_b) - 11'(exponent_c) - 11'sd100;
  assign addend_top = product_zero | (~zero_c & shift_raw[10]);
  assign product_sticky = ~product_zero & ~zero_c & shift_raw[10];
  assign shift = addend_top ? 7'd0 : (shift_raw > 11'sd127) ? 7'd127 : shift_raw[6:0];
  assign base_exponent = addend_top ? 11'(exponent_c) + 11'sd1 : 11'(exponent_a) + 11'(exponent_b) - 11'sd99;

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
  logic [47:0]        sum_1;
  logic [47:0]        carry_1;
  logic [23:0]        mantissa_c_1;
  logic               keep_product_1;
  logic               product_sticky_1;
  logic [6:0]         shift_1;
  logic               subtract_1;
  logic               product_sign_1;
  logic               addend_sign_1;
  logic signed [10:0] base_exponent_1;
  logic               special_1;
  logic               special_nan_1;
  logic               special_sign_1;
  logic               zero_sign_1;

  always_ff @(posedge clk) begin
    sum_1 <= product_sum;
    carry_1 <= product_carry;
    mantissa_c_1 <= zero_c ? 24'd0 : {1'b1, operand_c[22:0]};
    keep_product_1 <= ~product_zero & ~product_sticky;
    product_sticky_1 <= product_sticky;
    shift_1 <= shift;
    subtract_1 <= product_sign ^ addend_sign;
    product_sign_1 <= product_sign;
    addend_sign_1 <= addend_sign;
    base_exponent_1 <= base_exponent;
    special_1 <= special_nan | special_infinite;
    special_nan_1 <= special_nan;
    special_sign_1 <= special_sign;
    zero_sign_1 <= zero_sign;
  end

  // STAGE 2: PRODUCT AND ALIGN
  // A subtraction stores the addend inverted, and the adder's incremented sum
  // completes the two's complement.
  logic [47:0] product;
  logic [75:0] addend_field;
  logic [75:0] shifted;
  logic [23:0] below_mask;
  logic        addend_sticky;

  assign product = sum_1 + carry_1;
  assign addend_field = {1'b0, mantissa_c_1, 51'd0};
  assign shifted = addend_field >> shift_1;

  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_mask
    assign below_mask[bit_index] = shift_1 > 7'(bit_index + 51);
  end

  assign addend_sticky = |(mantissa_c_1 & below_mask);

  // STAGE 2 REGISTERS
  logic [47:0]        product_2;
  logic               product_sticky_2;
  logic [75:0]        addend_2;
  logic               subtract_2;
  logic               product_sign_2;
  logic               addend_sign_2;
  logic signed [10:0] base_exponent_2;
  logic               special_2;
  logic               special_nan_2;
  logic               special_sign_2;
  logic               zero_sign_2;

  always_ff @(posedge clk) begin
    product_2 <= product & {48{keep_product_1}};
    product_sticky_2 <= product_sticky_1;
    addend_2 <= {shifted[75:1], shifted[0] | addend_sticky} ^ {76{subtract_1}};
    subtract_2 <= subtract_1;
    product_sign_2 <= product_sign_1;
    addend_sign_2 <= addend_sign_1;
    base_exponent_2 <= base_exponent_1;
    special_2 <= special_1;
    special_nan_2 <= special_nan_1;
    special_sign_2 <= special_sign_1;
    zero_sign_2 <= zero_sign_1;
  end

  // STAGE 3: ADD
  logic [75:0] raw_sum;
  logic [75:0] raw_sum_plus_one;
  logic        carry_out;

  compound_adder #(.WIDTH(76)) u_adder (
    .x            ({27'd0, product_2, product_sticky_2}),
    .y            (addend_2),
    .sum          (raw_sum),
    .sum_plus_one (raw_sum_plus_one),
    .carry_out    (carry_out)
  );

  // STAGE 3 REGISTERS
  logic [75:0]        sum_3;
  logic [75:0]        sum_plus_one_3;
  logic               carry_3;
  logic               subtract_3;
  logic               product_sign_3;
  logic               addend_sign_3;
  logic signed [10:0] base_exponent_3;
  logic               special_3;
  logic               special_nan_3;
  logic               special_sign_3;
  logic               zero_sign_3;

  always_ff @(posedge clk) begin
    sum_3 <= raw_sum;
    sum_plus_one_3 <= raw_sum_plus_one;
    carry_3 <= carry_out;
    subtract_3 <= subtract_2;
    product_sign_3 <= product_sign_2;
    addend_sign_3 <= addend_sign_2;
    base_exponent_3 <= base_exponent_2;
    special_3 <= special_2;
    special_nan_3 <= special_nan_2;
    special_sign_3 <= special_sign_2;
    zero_sign_3 <= zero_sign_2;
  end

  // STAGE 4: MAGNITUDE AND COUNT
  // In a subtraction a carry out means the product was larger and the
  // incremented sum is the difference, otherwise the inverted sum is.
  logic [75:0] magnitude;
  logic        result_sign;
  logic [6:0]  leading_zeros;
  logic        magnitude_zero;

  always_comb begin
    if (!subtract_3) begin
      magnitude = sum_3;
    end else if (carry_3) begin
      magnitude = sum_plus_one_3;
    end else begin
      magnitude = ~sum_3;
    end
  end

  assign result_sign = (subtract_3 & ~carry_3) ? addend_sign_3 : product_sign_3;

  leading_zero_count #(.WIDTH(128)) u_count (
    .value ({magnitude, 52'd0}),
    .count (leading_zeros),
    .zero  (magnitude_zero)
  );

  // STAGE 4 REGISTERS
  logic [75:0]        magnitude_4;
  logic [6:0]         leading_zeros_4;
  logic               magnitude_zero_4;
  logic               result_sign_4;
  logic signed [10:0] base_exponent_4;
  logic               special_4;
  logic               special_nan_4;
  logic               special_sign_4;
  logic               zero_sign_4;

  always_ff @(posedge clk) begin
    magnitude_4 <= magnitude;
    leading_zeros_4 <= leading_zeros;
    magnitude_zero_4 <= magnitude_zero;
    result_sign_4 <= result_sign;
    base_exponent_4 <= base_exponent_3;
    special_4 <= special_3;
    special_nan_4 <= special_nan_3;
    special_sign_4 <= special_sign_3;
    zero_sign_4 <= zero_sign_3;
  end

  // STAGE 5: NORMALIZE AND ROUND
  logic [75:0]        normalized;
  logic [50:0]        sticky_mask;
  logic [22:0]        fraction;
  logic               round_bit;
  logic               sticky_bit;
  logic               round_up;
  logic [22:0]        fraction_plus_one;
  logic [22:0]        rounded;
  logic               round_carry;
  logic signed [10:0] exponent;
  logic signed [10:0] exponent_plus_one;
  logic               flush;
  logic               overflow;
  logic [7:0]         result_exponent;
  logic [31:0]        packed_result;

  // The shift puts the leading one at bit 75. A carry out of the fraction
  // moves the result to the next binade with a zero fraction.
  assign normalized = magnitude_4 << leading_zeros_4;
  assign fraction = normalized[74:52];
  assign round_bit = normalized[51];

  // Sticky bits taken before the shift
  for (genvar bit_index = 0; bit_index < 51; bit_index++) begin : g_sticky
    assign sticky_mask[bit_index] = leading_zeros_4 < 7'(51 - bit_index);
  end

  assign sticky_bit = |(magnitude_4[50:0] & sticky_mask);
  // The increment is formed beside the sticky bit, which then only selects.
  assign fraction_plus_one = fraction + 23'd1;
  assign round_up = round_bit & (sticky_bit | fraction[0]);
  assign round_carry = round_up & (&fraction);
  assign rounded = round_up ? fraction_plus_one : fraction;

  assign exponent = base_exponent_4 - 11'($unsigned(leading_zeros_4));
  assign exponent_plus_one = exponent + 11'sd1;
  assign flush = round_carry ? (exponent_plus_one < 11'sd1) : (exponent < 11'sd1);
  assign overflow = round_carry ? (exponent_plus_one > 11'sd254) : (exponent > 11'sd254);
  assign result_exponent = round_carry ? exponent_plus_one[7:0] : exponent[7:0];

  always_comb begin
    if (special_4) begin
      packed_result = special_nan_4 ? QUIET_NAN : {special_sign_4, 8'hFF, 23'd0};
    end else if (magnitude_zero_4) begin
      packed_result = {zero_sign_4, 31'd0};
    end else if (flush) begin
      packed_result = {result_sign_4, 31'd0};
    end else if (overflow) begin
      packed_result = {result_sign_4, 8'hFF, 23'd0};
    end else begin
      packed_result = {result_sign_4, result_exponent, rounded};
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
