// Read lane of one side of a bank group: one 32-bit word of its banks' read data.
module bank_lane #(
    parameter int WORDS = 8,
    parameter int FIRST = 0,            // group word number of words[31:0]
    parameter int INDEX = 4
) (
    input  logic                clk,
    input  logic                select_valid,   // for the next cycle
    input  logic [INDEX-1:0]    select_word,
    input  logic [32*WORDS-1:0] words,
    output logic [31:0]         lane
);

    logic [WORDS-1:0] selected;

    // The select is decoded before its register, so that only an AND-OR lies
    // between the banks' read registers and the lane. A word of the other
    // side leaves the lane at 0, and the front end ORs the two sides.
    always_ff @(posedge clk) begin
        for (int i = 0; i < WORDS; i++) begin
            selected[i] <= select_valid && select_word == INDEX'(FIRST + i);
        end
    end

    always_comb begin
        lane = '0;
        for (int i = 0; i < WORDS; i++) begin
            lane |= {32{selected[i]}} & words[32*i +: 32];
        end
    end

endmodule
