// Leading zero count of a power-of-two wide word by a binary tree of halves.
module leading_zero_count #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         value,
  output logic [$clog2(WIDTH)-1:0] count,
  output logic                     zero
);

  if (WIDTH == 2) begin : g_leaf
    assign count = ~value[1];
    assign zero = ~(value[1] | value[0]);
  end else begin : g_node
    localparam int HALF = WIDTH / 2;

    logic [$clog2(HALF)-1:0] count_high;
    logic [$clog2(HALF)-1:0] count_low;
    logic zero_high;
    logic zero_low;

    leading_zero_count #(.WIDTH(HALF)) u_high (
      .value (value[WIDTH-1:HALF]),
      .count (count_high),
      .zero  (zero_high)
    );

    leading_zero_count #(.WIDTH(HALF)) u_low (
      .value (value[HALF-1:0]),
      .count (count_low),
      .zero  (zero_low)
    );

    assign count = zero_high ? {1'b1, count_low} : {1'b0, count_high};
    assign zero = zero_high & zero_low;
  end

endmodule
