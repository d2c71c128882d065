// Sklansky prefix adder that gives both x + y and x + y + 1.
module compound_adder #(
  parameter int WIDTH = 51
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_bits [LEVELS + 1];
  logic [WIDTH-1:0] propagate_bits [LEVELS + 1];
  logic [WIDTH-1:0] carry_zero;
  logic [WIDTH-1:0] carry_one;

  assign half_sum = x ^ y;
  assign generate_bits[0] = x & y;
  assign propagate_bits[0] = half_sum;

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (((bit_index >> level) & 1) == 1) begin : g_node
        localparam int SOURCE = ((bit_index >> level) << level) - 1;
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index]
            | (propagate_bits[level][bit_index] & generate_bits[level][SOURCE]);
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index]
            & propagate_bits[level][SOURCE];
      end else begin : g_wire
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index];
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index];
      end
    end
  end

  // SUMS
  // Bit i takes the carry of the prefix [i-1:0], with a carry-in of 0 for the
  // plain sum and of 1 for the incremented one.
  assign carry_zero = {generate_bits[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_one = {generate_bits[LEVELS][WIDTH-2:0] | propagate_bits[LEVELS][WIDTH-2:0], 1'b1};
  assign sum = half_sum ^ carry_zero;
  assign sum_plus_one = half_sum ^ carry_one;
  assign carry_out = generate_bits[LEVELS][WIDTH-1];

endmodule
