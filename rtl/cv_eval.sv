// Check-valve evaluator: next pattern of a pass and its convergence.
module cv_eval (
  input  logic [3:0] pattern,
  input  logic [3:0] dp_pos,
  input  logic [3:0] q_pos,
  output logic [3:0] next,
  output logic       converged
);

  // An open valve stays open on forward flow, a closed one opens on forward dp.
  for (genvar k = 0; k < 4; k++) begin : g_valve
    assign next[k] = pattern[k] ? q_pos[k] : dp_pos[k];
  end

  assign converged = next == pattern;

endmodule
