// Unsigned x > y and x == y by a balanced tree of greater and equal pairs.
module magnitude_compare #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  output logic             greater,
  output logic             equal
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  // Level k holds SPAN >> k groups; padding groups compare equal.
  logic [SPAN-1:0] above [LEVELS + 1];
  logic [SPAN-1:0] same [LEVELS + 1];

  assign above[0] = SPAN'(x) & ~SPAN'(y);
  assign same[0] = ~(SPAN'(x) ^ SPAN'(y));

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar group = 0; group < (SPAN >> (level + 1)); group++) begin : g_group
      assign above[level+1][group] = above[level][2*group+1] | (same[level][2*group+1] & above[level][2*group]);
      assign same[level+1][group] = same[level][2*group+1] & same[level][2*group];
    end
    assign above[level+1][SPAN-1:SPAN>>(level+1)] = '0;
    assign same[level+1][SPAN-1:SPAN>>(level+1)] = '1;
  end

  assign greater = above[LEVELS][0];
  assign equal = same[LEVELS][0];

endmodule
