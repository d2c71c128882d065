// Binary32 reciprocal by non-restoring division, two quotient bits per cycle.
module recip_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] x,
  output logic [31:0] result
);

  // The start cycle loads the operand, steps 0 to 12 divide and step 14
  // writes the result, which is read 16 cycles after the start.
  localparam logic [3:0] LAST_DIVIDE = 4'd12;
  localparam logic [3:0] WRITE = 4'd14;

  // CONTROL
  logic       active;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 4'd0;
    end else if (start) begin
      active <= 1'b1;
      step <= 4'd0;
    end else if (active) begin
      active <= step != WRITE;
      step <= step + 4'd1;
    end
  end

  // OPERAND CLASSES
  logic       sign_in;
  logic [7:0] exponent_in;
  logic       fraction_zero;
  logic [8:0] normal_exponent;
  logic       underflow;
  logic [8:0] head;
  logic       use_quotient;
  logic       nan;

  assign sign_in = x[31];
  assign exponent_in = x[30:23];
  assign fraction_zero = x[22:0] == 23'd0;

  // 1/x has the biased exponent 254 - e for a power of two and 253 - e
  // otherwise, since rounding never carries into the next binade.
  assign normal_exponent = (fraction_zero ? 9'd254 : 9'd253) - 9'(exponent_in);
  assign underflow = normal_exponent[8] | (normal_exponent == 9'd0);

  always_comb begin
    nan = 1'b0;
    use_quotient = 1'b0;
    if (exponent_in == 8'd255) begin
      nan = !fraction_zero;
      head = fraction_zero ? {sign_in, 8'h00} : 9'h0FF;
    end else if (exponent_in == 8'd0) begin
      head = {sign_in, 8'hFF};
    end else if (underflow) begin
      head = {sign_in, 8'h00};
    end else begin
      head = {sign_in, 8'(normal_exponent)};
      use_quotient = 1'b1;
    end
  end

  // DIVISION
  // The remainder is kept halved, so each step doubles it and adds or
  // subtracts the significand by its sign. The first step sees 1.0. The
  // second step of a cycle is formed for both outcomes of the first, whose
  // sign alone then selects it. A negation takes its carry-in in a free low
  // bit.
  logic [22:0] divisor_fraction;
  logic [24:0] remainder;
  logic [23:0] quotient;
  logic [8:0]  result_head;
  logic        result_use_quotient;
  logic        result_nan;
  logic [24:0] divisor;
  logic        subtract;
  logic [24:0] operand;
  logic        first_negative;
  logic [24:0] second_after_positive;
  logic [24:0] second_after_negative;
  logic [24:0] second;

  assign divisor = {1'b0, 1'b1, divisor_fraction};
  assign subtract = ~remainder[24];
  assign operand = divisor ^ {25{subtract}};
  assign first_negative = 1'(({remainder[23:0], subtract} + operand) >> 24);
  assign second_after_positive = {remainder[22:0], subtract, 1'b0} + {operand[23:0], 1'b1} + ~divisor;
  assign second_after_negative = {remainder[22:0], subtract, 1'b0} + {operand[23:0], 1'b0} + divisor;
  assign second = first_negative ? second_after_negative : second_after_positive;

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_fraction <= x[22:0];
      remainder <= 25'h040_0000;
      result_head <= head;
      result_use_quotient <= use_quotient;
      result_nan <= nan;
    end else if (active && step <= LAST_DIVIDE) begin
      remainder <= second;
      quotient <= {quotient[21:0], ~first_negative, ~second[24]};
    end
  end

  // ROUNDING
  // The quotient holds the 23 fraction bits and the round bit. Only a power
  // of two divides exactly, and its quotient is all zero, so every other
  // case is inexact and rounds up on the round bit alone.
  logic [22:0] fraction;

  assign fraction = result_use_quotient ? quotient[23:1] + 23'(quotient[0]) : {result_nan, 22'd0};

  always_ff @(posedge clk) begin
    if (active && step == WRITE) begin
      result <= {result_head, fraction};
    end
  end

endmodule
