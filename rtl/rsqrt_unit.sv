// Inverse square root by seed table and one fixed-point Newton step.
module rsqrt_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,     // at most once in six cycles
  input  logic [30:0] in_value,     // magnitude, the sign is ignored
  output logic [31:0] out_value     // in the ninth cycle after in_valid only
);

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_NAN = 2'd1;
  localparam logic [1:0] KIND_INFINITY = 2'd2;
  localparam logic [1:0] KIND_ZERO = 2'd3;

  logic [4:0]  stage;
  logic [30:0] value;

  logic [7:0]  field;
  logic [22:0] fraction;
  logic        odd;
  logic [15:0] seed;
  logic [7:0]  exponent;
  logic [1:0]  kind;

  logic        hold_clk;
  logic [22:0] hold_fraction;
  logic        hold_odd;
  logic [14:0] hold_seed;      // seeds lie in [2^15, 2^16)
  logic [7:0]  hold_exponent;
  logic [1:0]  hold_kind;

  logic [23:0] multiplicand;
  logic [15:0] multiplier;
  // Products stay below 2^40, so the top of the carry-save pair and the low
  // half of the sum are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;
  logic [39:0] product;
  logic [39:0] product_plus_one;
  logic        product_carry;
  logic [17:0] correction_minus_one;
  logic        correction_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [39:5] partial_sum;
  logic [39:5] partial_carry;
  logic [15:0] square;
  logic [16:0] estimate;
  logic [17:0] correction;

  logic [14:0] refined;
  logic [7:0]  late_exponent;
  logic [1:0]  late_kind;
  logic [7:0]  out_exponent;
  logic [1:0]  out_kind;

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    value <= in_value;
  end

  // DECODE AND SEED
  assign field = value[30:23];
  assign fraction = value[22:0];
  assign odd = !field[0];
  // 126 - floor((field - 127) / 2)
  assign exponent = (field[0] ? 8'd189 : 8'd190) - 8'(field[7:1]);

  always_comb begin
    if (field == 8'hFF) begin
      kind = (fraction != '0) ? KIND_NAN : KIND_ZERO;
    end else if (field == 8'h00) begin
      kind = KIND_INFINITY;
    end else begin
      kind = KIND_NORMAL;
    end
  end

  rsqrt_seed_rom u_seed_rom (
    .index ({odd, fraction[22:17]}),
    .seed  (seed)
  );

  clk_gate u_hold_gate (
    .clk     (clk),
    .en      (stage[0]),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_fraction <= fraction;
    hold_odd <= odd;
    hold_seed <= seed[14:0];
    hold_exponent <= exponent;
    hold_kind <= kind;
  end

  // MULTIPLIER PASSES
  // One multiplier takes three dependent products: the seed squared, the
  // significand times that square, and the seed times the correction.
  always_ff @(posedge clk) begin
    if (stage[0]) begin
      multiplicand <= 24'(seed);
      multiplier <= seed;
    end else if (stage[2]) begin
      multiplicand <= {1'b1, hold_fraction};
      multiplier <= square;
    end else begin
      multiplicand <= 24'(correction);
      multiplier <= {1'b1, hold_seed};
    end
  end

  booth_multiplier u_multiplier (
    .multiplicand (multiplicand),
    .multiplier   (24'(multiplier)),
    .sum          (tree_sum),
    .carry        (tree_carry)
  );

  // The carry word is zero in bits 4:0, so the sum's low five bits never
  // carry into bit 5 and are not registered.
  always_ff @(posedge clk) begin
    partial_sum <= tree_sum[39:5];
    partial_carry <= tree_carry[39:5];
  end

  compound_adder #(.WIDTH(40)) u_product_adder (
    .x            ({partial_sum, 5'd0}),
    .y            ({partial_carry, 5'd0}),
    .sum          (product),
    .sum_plus_one (product_plus_one),
    .carry_out    (product_carry)
  );

  assign square = product[31:16];

  always_ff @(posedge clk) begin
    estimate <= hold_odd ? product[38:22] : product[39:23];
  end

  // 3 * 2^16 - estimate, as 3 * 2^16 + ~estimate + 1
  compound_adder #(.WIDTH(18)) u_correction_adder (
    .x            (18'd196608),
    .y            (~18'(estimate)),
    .sum          (correction_minus_one),
    .sum_plus_one (correction),
    .carry_out    (correction_carry)
  );

  // RESULT
  // The refined estimate lies in [2^15, 2^16), so its leading one is bit 15.
  always_ff @(posedge clk) begin
    refined <= product[31:17];
    late_exponent <= hold_exponent;
    late_kind <= hold_kind;
    out_exponent <= late_exponent;
    out_kind <= late_kind;
  end

  always_comb begin
    case (out_kind)
      KIND_NAN:      out_value = 32'h7FC0_0000;
      KIND_INFINITY: out_value = 32'h7F80_0000;
      KIND_ZERO:     out_value = 32'h0000_0000;
      default:       out_value = {1'b0, out_exponent, refined, 8'h00};
    endcase
  end

  spacing : assert property (@(posedge clk) disable iff (!rst_n) !in_valid || stage[4:0] == '0);

endmodule
