// AXI4-Lite slave that hands each access to the core by a toggle handshake.
module axil_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_rst_n,
    input  logic        scan_en,

    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [15:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [15:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    output logic        req_toggle,
    output logic        req_we,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        ack_toggle,
    input  logic        rsp_err,
    input  logic [31:0] rsp_rdata
);

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    logic ack_sync;
    logic write_ready;
    logic pending;          // accepted, not yet handed to the core
    logic waiting;          // request outstanding at the core
    logic idle;
    logic read_taken;
    logic write_taken;
    logic read_bad;
    logic write_bad;
    logic answered;
    logic core_lost;        // the core reset took the access
    logic req_clk;
    logic rdata_load;
    logic rdata_clk;

    bit_sync u_ack_sync (
        .clk (clk),
        .d   (ack_toggle),
        .q   (ack_sync)
    );

    assign axi_awready = write_ready;
    assign axi_wready = write_ready;

    // ADDRESS PHASE
    assign idle = !axi_arready && !write_ready && !pending && !waiting && !axi_rvalid && !axi_bvalid;
    assign read_taken = axi_arready && axi_arvalid;
    assign write_taken = write_ready && axi_awvalid && axi_wvalid;
    assign read_bad = axi_araddr[1:0] != 2'b00;
    assign write_bad = axi_awaddr[1:0] != 2'b00 || axi_wstrb != 4'hF;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            axi_arready <= 1'b0;
            write_ready <= 1'b0;
        end else begin
            axi_arready <= idle ? axi_arvalid : axi_arready && !axi_arvalid;
            write_ready <= idle ? !axi_arvalid && axi_awvalid && axi_wvalid
                                : write_ready && !(axi_awvalid && axi_wvalid);
        end
    end

    clk_gate #(.DRIVE(1)) u_req_gate (
        .clk     (clk),
        .en      (read_taken || write_taken),
        .test_en (scan_en),
        .gclk    (req_clk)
    );

    always_ff @(posedge req_clk) begin
        req_we <= !read_taken;
        req_addr <= read_taken ? axi_araddr : axi_awaddr;
        req_wdata <= axi_wdata;
    end

    // CORE HANDSHAKE
    // The core reset is looked at one cycle after the address phase, so an
    // access that starts as that reset ends is not refused on the late
    // synchronized copy.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else begin
            pending <= (read_taken && !read_bad) || (write_taken && !write_bad);
        end
    end

    assign core_lost = (pending || waiting) && !core_rst_n;
    assign answered = waiting && ack_sync == req_toggle;

    // Both ends hold the toggles at 0 while either reset is in effect, so a
    // reset of one side alone leaves no difference that would replay a request.
    always_ff @(posedge clk) begin
        if (!rst_n || !core_rst_n) begin
            req_toggle <= 1'b0;
            waiting <= 1'b0;
        end else if (pending) begin
            req_toggle <= !req_toggle;
            waiting <= 1'b1;
        end else if (answered) begin
            waiting <= 1'b0;
        end
    end

    // RESPONSES
    // A core reset answers the outstanding access with SLVERR.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            axi_rvalid <= 1'b0;
            axi_rresp <= OKAY;
            axi_bvalid <= 1'b0;
            axi_bresp <= OKAY;
        end else begin
            if (read_taken && read_bad) begin
                axi_rvalid <= 1'b1;
                axi_rresp <= SLVERR;
            end else if (core_lost && !req_we) begin
                axi_rvalid <= 1'b1;
                axi_rresp <= SLVERR;
            end else if (answered && !req_we) begin
                axi_rvalid <= 1'b1;
                axi_rresp <= rsp_err ? SLVERR : OKAY;
            end else if (axi_rready) begin
                axi_rvalid <= 1'b0;
            end

            if (write_taken && write_bad) begin
                axi_bvalid <= 1'b1;
                axi_bresp <= SLVERR;
            end else if (core_lost && req_we) begin
                axi_bvalid <= 1'b1;
                axi_bresp <= SLVERR;
            end else if (answered && req_we) begin
                axi_bvalid <= 1'b1;
                axi_bresp <= rsp_err ? SLVERR : OKAY;
            end else if (axi_bready) begin
                axi_bvalid <= 1'b0;
            end
        end
    end

    assign rdata_load = (read_taken && read_bad) || core_lost || waiting;

    clk_gate #(.DRIVE(1)) u_rdata_gate (
        .clk     (clk),
        .en      (rdata_load),
        .test_en (scan_en),
        .gclk    (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        axi_rdata <= answered && core_rst_n && !rsp_err ? rsp_rdata : 32'd0;
    end

endmodule
