// Reset synchronizer whose assertion and release both take effect at a clock edge.
module reset_sync (
    input  logic clk,
    input  logic arst_n,
    output logic rst_n
);

    logic stage;

    // Plain flops: an asynchronous assertion would change handshake outputs
    // between edges, inside the setup window of the neighbour's inputs.
    always_ff @(posedge clk) begin
        stage <= arst_n;
        rst_n <= stage;
    end

endmodule
