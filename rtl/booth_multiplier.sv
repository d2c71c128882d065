// Radix-4 Booth multiplier of two unsigned 24-bit values into a carry-save pair.
module booth_multiplier (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [47:0] sum,
  output logic [47:0] carry
);

  // The zero-extended multiplier gives 13 digits, so the top digit is never
  // negative and the product needs no correction row.
  localparam int ROWS = 13;
  localparam int LEVELS = 5;

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_base(int level);
    int base;
    base = 0;
    for (int step = 0; step < level; step++) begin
      base += rows_at(step);
    end
    return base;
  endfunction

  logic [26:0] recoded;
  logic [ROWS-1:0] negative;
  logic [47:0] tree [level_base(LEVELS + 1)];

  assign recoded = {2'b00, multiplier, 1'b0};

  // PARTIAL PRODUCTS
  // Rows are taken modulo 2^48. A negative row is the inverted magnitude with
  // its negate bit in the free slot of the next row. The sign extension of
  // rows 0 to 11 is folded into one constant, which sits on row 0 with the
  // row's own sign s as s, s, ~s at bits 25 to 27 and as ones at the even
  // bits 28 to 46.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [2:0] digit;
    logic one;
    logic two;
    logic [24:0] magnitude;
    logic [24:0] partial;
    logic [47:0] extended;

    assign digit = recoded[2*row +: 3];
    assign one = digit[1] ^ digit[0];
    assign two = (digit == 3'b100) | (digit == 3'b011);
    assign negative[row] = digit[2];
    assign magnitude = ({25{one}} & {1'b0, multiplicand}) | ({25{two}} & {multiplicand, 1'b0});
    assign partial = magnitude ^ {25{negative[row]}};

    if (row == 0) begin : g_first
      assign extended = {20'h55555, ~negative[0], negative[0], negative[0], partial};
    end else begin : g_other
      assign extended = 48'({~negative[row], partial, 1'b0, negative[row-1]}) << (2 * row - 2);
    end

    assign tree[row] = extended;
  end

  // WALLACE TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int BASE = level_base(level);
    localparam int NEXT = level_base(level + 1);
    localparam int GROUPS = rows_at(level) / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [47:0] x;
      logic [47:0] y;
      logic [47:0] z;

      assign x = tree[BASE + 3*group];
      assign y = tree[BASE + 3*group + 1];
      assign z = tree[BASE + 3*group + 2];
      assign tree[NEXT + 2*group] = x ^ y ^ z;
      assign tree[NEXT + 2*group + 1] = {(x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]), 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < rows_at(level); row++) begin : g_pass
      assign tree[NEXT + row - GROUPS] = tree[BASE + row];
    end
  end

  assign sum = tree[level_base(LEVELS)];
  assign carry = tree[level_base(LEVELS) + 1];

endmodule
