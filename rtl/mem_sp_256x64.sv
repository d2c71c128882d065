// Single-port 256x64 bank with a gated macro clock and registered read data.
module mem_sp_256x64 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         en,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [63:0]  wdata,
    output logic [63:0]  rdata
);

    logic         macro_clk;
    logic         rd_pending;
    logic         data_clk;
    logic [63:0]  macro_rdata;

    // MACRO CLOCK
    clk_gate #(.DRIVE(5)) u_gate (
        .clk     (clk),
        .en      (en),
        .test_en (scan_en),
        .gclk    (macro_clk)
    );

    // MACRO
    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (en),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (macro_rdata)
    );

    // READ DATA REGISTER
    always_ff @(posedge clk) begin
        rd_pending <= en && !we;
    end

    clk_gate #(.DRIVE(5)) u_data_gate (
        .clk     (clk),
        .en      (rd_pending),
        .test_en (scan_en),
        .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
        rdata <= macro_rdata;
    end

endmodule
