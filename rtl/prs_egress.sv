// Pressure record FIFO and output register of the pressure stream.
module prs_egress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         rec_valid,
    output logic         rec_ready,
    input  logic [127:0] rec_data,
    input  logic         rec_first,
    input  logic         rec_last,

    output logic         prs_valid,
    input  logic         prs_ready,
    output logic         prs_first,
    output logic         prs_last,
    output logic [127:0] prs_data
);

    localparam int DEPTH = 6;

    logic [129:0]     entry [DEPTH];   // {first, last, data}
    logic [DEPTH-1:0] wr_sel;          // one-hot pointers
    logic [DEPTH-1:0] rd_sel;
    logic [2:0]       count;
    logic             push;
    logic             pop;
    logic             out_load;
    logic             out_clk;
    logic [129:0]     head;

    // FIFO
    assign rec_ready = rst_n && count != 3'(DEPTH);
    assign push = rec_valid && rec_ready;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic         entry_clk;
        logic [129:0] word;

        clk_gate #(.DRIVE(5)) u_gate (
            .clk     (clk),
            .en      (push && wr_sel[i]),
            .test_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= {rec_first, rec_last, rec_data};
        end

        assign entry[i] = word;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_sel <= DEPTH'(1);
            rd_sel <= DEPTH'(1);
            count <= 3'd0;
        end else begin
            if (push) begin
                wr_sel <= {wr_sel[DEPTH-2:0], wr_sel[DEPTH-1]};
            end
            if (pop) begin
                rd_sel <= {rd_sel[DEPTH-2:0], rd_sel[DEPTH-1]};
            end
            count <= count + 3'(push) - 3'(pop);
        end
    end

    // OUTPUT REGISTER
    // prs_ready reaches only the gate enable and a few control flops, to
    // keep the input path of the stream short.
    assign out_load = !prs_valid || prs_ready;
    assign pop = out_load && count != 3'd0;
    always_comb begin
        head = '0;
        for (int i = 0; i < DEPTH; i++) begin
            head |= entry[i] & {130{rd_sel[i]}};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prs_valid <= 1'b0;
            prs_first <= 1'b0;
            prs_last <= 1'b0;
        end else if (out_load) begin
            prs_valid <= count != 3'd0;
            prs_first <= count != 3'd0 && head[129];
            prs_last <= count != 3'd0 && head[128];
        end
    end

    clk_gate #(.DRIVE(5)) u_out_gate (
        .clk     (clk),
        .en      (out_load),
        .test_en (scan_en),
        .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
        prs_data <= head[127:0];
    end

endmodule
