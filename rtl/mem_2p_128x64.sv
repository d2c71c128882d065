// Two-port 128x64 bank with gated macro clocks and registered read data.
module mem_2p_128x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rd_en,
    input  logic [6:0]  rd_addr,
    output logic [63:0] rd_data,
    input  logic        wr_en,
    input  logic [6:0]  wr_addr,
    input  logic [63:0] wr_data,
    input  logic [63:0] wr_mask
);

    logic        rd_clk;
    logic        wr_clk;
    logic        rd_pending;
    logic        data_clk;
    logic [63:0] macro_rdata;

    // MACRO CLOCKS
    clk_gate #(.DRIVE(5)) u_rd_gate (
        .clk     (clk),
        .en      (rd_en),
        .test_en (scan_en),
        .gclk    (rd_clk)
    );

    clk_gate #(.DRIVE(5)) u_wr_gate (
        .clk     (clk),
        .en      (wr_en),
        .test_en (scan_en),
        .gclk    (wr_clk)
    );

    // MACRO
    fakeregfile_128x64 u_macro (
        .rclk      (rd_clk),
        .ren_in    (rd_en),
        .raddr_in  (rd_addr),
        .rdata_out (macro_rdata),
        .wclk      (wr_clk),
        .wen_in    (wr_en),
        .waddr_in  (wr_addr),
        .wdata_in  (wr_data),
        .wmask_in  (wr_mask)
    );

    // READ DATA REGISTER
    always_ff @(posedge clk) begin
        rd_pending <= rd_en;
    end

    clk_gate #(.DRIVE(5)) u_data_gate (
        .clk     (clk),
        .en      (rd_pending),
        .test_en (scan_en),
        .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
        rd_data <= macro_rdata;
    end

endmodule
