// One register stage of the fabric pass-through.
module fab_stage #(
    parameter int WIDTH = 256
) (
    input  logic             fab_clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    always_ff @(posedge fab_clk) begin
        q <= d;
    end

endmodule
