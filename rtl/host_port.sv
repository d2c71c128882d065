// Core side of the host interface: registers, staging and bank arbitration.
module host_port #(
    parameter int NUM_LANES = 3
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ctl_rst_n,
    input  logic         scan_en,

    // HOST HANDSHAKE
    input  logic         req_toggle,
    input  logic         req_we,
    input  logic [15:0]  req_addr,
    input  logic [31:0]  req_wdata,
    output logic         ack_toggle,
    output logic         rsp_err,
    output logic [31:0]  rsp_rdata,

    // CONTROL AND STATUS
    output logic         run,
    output logic         fixed_pass,
    input  logic         busy,
    input  logic [1:0]   buf_full,
    input  logic [31:0]  step_count,
    input  logic [7:0]   nonconv_count,
    input  logic [7:0]   error_count,
    input  logic         frame_err,

    // SOLVER REQUESTS
    input  logic         st_rd_en,
    input  logic [6:0]   st_rd_addr,
    input  logic [7:0]   st_wr_en,
    input  logic [6:0]   st_wr_addr,
    input  logic [127:0] st_wr_data,
    input  logic         st_wr_flag_only,
    input  logic         prm_en,
    input  logic [7:0]   prm_addr,
    input  logic [3:0]   cmp_en,
    input  logic [31:0]  cmp_addr,

    // STATE BANKS
    output logic [7:0]   state_rd_en,
    output logic [6:0]   state_rd_addr,
    output logic [7:0]   state_wr_en,
    output logic [6:0]   state_wr_addr,
    output logic [127:0] state_wr_data,   // west in bits 63:0, east in 127:64
    output logic [127:0] state_wr_mask,
    output logic [4:0]   state_select,    // lane A
    input  logic [31:0]  state_word,

    // PARAMETER BANKS
    output logic [3:0]   prm_bank_en,
    output logic [3:0]   prm_bank_we,
    output logic [7:0]   prm_bank_addr,
    output logic [127:0] prm_bank_wdata,
    output logic [4:0]   prm_select,      // lane B
    input  logic [31:0]  prm_word,

    // COMPLIANCE BANKS
    output logic [3:0]   cmp_bank_en,
    output logic [3:0]   cmp_bank_we,
    output logic [31:0]  cmp_bank_addr,
    output logic [63:0]  cmp_bank_wdata,
    output logic [3:0]   cmp_half,
    input  logic [127:0] cmp_lane
);

    localparam logic [31:0] ID = 32'h484D_5300 + 32'(NUM_LANES);

    logic        req_sync;
    logic        clear;
    logic        active;
    logic        new_request;
    logic        idle;

    logic        reg_hit;
    logic        state_hit;
    logic        prm_hit;
    logic        cmp_hit;
    logic        bank_hit;
    logic        top_part;
    logic        writable;
    logic        refused;
    logic        bank_access;

    logic        do_single;     // register, staging or error, one cycle
    logic        do_bank;       // bank access waiting for a free cycle
    logic        read_wait1;
    logic        read_wait2;
    logic        op_error;
    logic        op_write;
    logic        op_reg;
    logic        op_stage;
    logic        op_state;
    logic        op_prm;
    logic        op_cmp;
    logic [3:0]  op_word;       // 32-bit part of the bank's read data

    logic [2:0]  state_bank;
    logic [1:0]  prm_bank;
    logic [1:0]  cmp_bank;
    logic [6:0]  state_row;
    logic [7:0]  prm_row;
    logic [7:0]  cmp_row;
    logic [1:0]  stage_part;
    logic        conflict;
    logic        bank_go;
    logic        respond;
    logic        rsp_clk;
    logic [31:0] reg_rdata;
    logic [31:0] bank_rdata;
    logic [31:0] rsp_next;
    logic        register_write;
    logic        frame_err_seen;

    logic [95:0]  staging;
    logic [63:0]  host_word64;
    logic [127:0] host_word128;

    // HANDSHAKE
    bit_sync u_req_sync (
        .clk (clk),
        .d   (req_toggle),
        .q   (req_sync)
    );

    // Either reset clears the handshake, so neither side keeps a toggle
    // difference that would replay an old request after its own reset.
    assign clear = !rst_n || !ctl_rst_n;
    assign active = do_single || do_bank || read_wait1 || read_wait2;
    assign new_request = req_sync != ack_toggle && !active;
    assign idle = !run && !busy;

    // DECODE
    assign reg_hit = req_addr[15:5] == 11'd0 && req_addr[4:2] <= 3'd5;
    assign state_hit = req_addr[15:13] == 3'b001;
    assign prm_hit = req_addr[15:14] == 2'b01;
    assign cmp_hit = req_addr[15:13] == 3'b100;
    assign bank_hit = state_hit || prm_hit || cmp_hit;

    assign state_bank = req_addr[5:3];
    assign state_row = req_addr[12:6];
    assign prm_bank = req_addr[6:5];
    assign prm_row = {req_addr[13:7], req_addr[4]};
    assign cmp_bank = req_addr[12:11];
    assign cmp_row = req_addr[10:3];
    assign stage_part = prm_hit ? req_addr[3:2] : 2'd0;

    always_comb begin
        if (prm_hit) begin
            top_part = req_addr[3:2] == 2'd3;
        end else begin
            top_part = req_addr[2];
        end
    end

    // CTRL and FRAME_ERR take writes, and state writes need STATUS.idle
    always_comb begin
        if (reg_hit) begin
            writable = req_addr[4:2] == 3'd0 || req_addr[4:2] == 3'd4;
        end else if (state_hit) begin
            writable = idle;
        end else begin
            writable = prm_hit || cmp_hit;
        end
    end

    assign refused = !(reg_hit || bank_hit) || req_addr[1:0] != 2'd0 || (req_we && !writable);
    assign bank_access = bank_hit && !refused && (!req_we || top_part);

    always_ff @(posedge clk) begin
        if (new_request) begin
            op_error <= refused;
            op_write <= req_we;
            op_reg <= reg_hit;
            op_stage <= req_we && bank_hit && !top_part;
            op_state <= state_hit;
            op_prm <= prm_hit;
            op_cmp <= cmp_hit;
            op_word <= state_hit ? req_addr[5:2]
                     : prm_hit ? {req_addr[6:5], req_addr[3:2]}
                     : {1'b0, req_addr[12:11], req_addr[2]};
        end
    end

    // SEQUENCE
    // The state banks share one write address, so any store write holds a
    // host write off. The front end reads the parameter banks in every cycle
    // of a channel's computation, so prm_en also holds compliance accesses
    // off while it lasts: the compliance unit reads a found segment word
    // again for the capacitance, and the channel must see one version of it.
    always_comb begin
        if (op_state && op_write) begin
            conflict = st_wr_en != '0;
        end else if (op_state) begin
            conflict = st_rd_en;
        end else if (op_prm) begin
            conflict = prm_en;
        end else begin
            conflict = cmp_en[cmp_bank] || prm_en;
        end
    end

    assign bank_go = do_bank && !conflict;
    assign respond = do_single || (bank_go && op_write) || read_wait2;

    always_ff @(posedge clk) begin
        if (clear) begin
            do_single <= 1'b0;
            do_bank <= 1'b0;
            read_wait1 <= 1'b0;
            read_wait2 <= 1'b0;
            ack_toggle <= 1'b0;
        end else begin
            if (new_request) begin
                do_single <= !bank_access;
                do_bank <= bank_access;
            end else begin
                do_single <= 1'b0;
                if (bank_go) begin
                    do_bank <= 1'b0;
                end
            end
            read_wait1 <= bank_go && !op_write;
            read_wait2 <= read_wait1;
            if (respond) begin
                ack_toggle <= !ack_toggle;
            end
        end
    end

    // CONTROL AND STATUS
    assign register_write = do_single && op_reg && op_write && !op_error;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run <= 1'b0;
            fixed_pass <= 1'b0;
            frame_err_seen <= 1'b0;
        end else begin
            if (register_write && req_addr[4:2] == 3'd0) begin
                run <= req_wdata[0];
                fixed_pass <= req_wdata[1];
            end
            if (frame_err) begin
                frame_err_seen <= 1'b1;
            end else if (register_write && req_addr[4:2] == 3'd4 && req_wdata[0]) begin
                frame_err_seen <= 1'b0;
            end
        end
    end

    always_comb begin
        case (req_addr[4:2])
            3'd0: reg_rdata = {30'd0, fixed_pass, run};
            3'd1: reg_rdata = {28'd0, buf_full, idle, busy};
            3'd2: reg_rdata = step_count;
            3'd3: reg_rdata = {16'd0, error_count, nonconv_count};
            3'd4: reg_rdata = {31'd0, frame_err_seen};
            default: reg_rdata = ID;
        endcase
    end

    // STAGING
    for (genvar p = 0; p < 3; p++) begin : g_stage
        logic        stage_clk;
        logic [31:0] part;

        clk_gate #(.DRIVE(1)) u_gate (
            .clk     (clk),
            .en      (do_single && op_stage && !op_error && stage_part == 2'(p)),
            .test_en (scan_en),
            .gclk    (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            part <= req_wdata;
        end

        assign staging[32*p +: 32] = part;
    end

    assign host_word64 = {req_wdata, staging[31:0]};
    assign host_word128 = {req_wdata, staging};

    // STATE BANKS
    // The solver always wins, so a host request only adds its enable.
    for (genvar k = 0; k < 8; k++) begin : g_state
        logic host_read;
        logic host_write;

        assign host_read = do_bank && op_state && !op_write && state_bank == 3'(k);
        assign host_write = do_bank && op_state && op_write && state_bank == 3'(k);
        assign state_rd_en[k] = st_rd_en || host_read;
        assign state_wr_en[k] = st_wr_en[k] || host_write;
    end

    assign state_rd_addr = st_rd_en ? st_rd_addr : state_row;
    assign state_wr_addr = st_wr_en != '0 ? st_wr_addr : state_row;

    for (genvar s = 0; s < 2; s++) begin : g_state_side
        assign state_wr_data[64*s +: 64] = st_wr_en[4*s +: 4] != '0 ? st_wr_data[64*s +: 64] : host_word64;
    end

    // Only word 15 is written by a flag-only store
    assign state_wr_mask[63:0] = '1;
    assign state_wr_mask[95:64] = {32{!(st_wr_en[7] && st_wr_flag_only)}};
    assign state_wr_mask[127:96] = '1;

    // PARAMETER BANKS
    for (genvar b = 0; b < 4; b++) begin : g_prm
        logic host_access;

        assign host_access = do_bank && op_prm && prm_bank == 2'(b);
        assign prm_bank_en[b] = prm_en || host_access;
        assign prm_bank_we[b] = host_access && op_write && !prm_en;
    end

    assign prm_bank_addr = prm_en ? prm_addr : prm_row;
    assign prm_bank_wdata = host_word128;

    // COMPLIANCE BANKS
    for (genvar w = 0; w < 4; w++) begin : g_cmp
        logic host_access;

        assign host_access = do_bank && op_cmp && cmp_bank == 2'(w) && !prm_en;
        assign cmp_bank_en[w] = cmp_en[w] || host_access;
        assign cmp_bank_we[w] = host_access && op_write && !cmp_en[w];
        assign cmp_bank_addr[8*w +: 8] = cmp_en[w] ? cmp_addr[8*w +: 8] : cmp_row;
        assign cmp_half[w] = read_wait1 && op_cmp && op_word[2:1] == 2'(w) && op_word[0];
    end

    assign cmp_bank_wdata = host_word64;

    // RESPONSE
    // A read's word is selected onto a lane in the cycle after the bank read,
    // to be taken from the lane a cycle later. No solver unit uses the lanes
    // then, because the solver reads nothing in the cycle of a host read.
    assign state_select = {read_wait1 && op_state, {4{read_wait1 && op_state}} & op_word};
    assign prm_select = {read_wait1 && op_prm, {4{read_wait1 && op_prm}} & op_word};

    always_comb begin
        if (op_state) begin
            bank_rdata = state_word;
        end else if (op_prm) begin
            bank_rdata = prm_word;
        end else begin
            bank_rdata = cmp_lane[32 * op_word[2:1] +: 32];
        end
    end

    always_comb begin
        if (read_wait2) begin
            rsp_next = bank_rdata;
        end else if (op_error || op_write) begin
            rsp_next = 32'd0;
        end else begin
            rsp_next = reg_rdata;
        end
    end

    clk_gate #(.DRIVE(1)) u_rsp_gate (
        .clk     (clk),
        .en      (respond),
        .test_en (scan_en),
        .gclk    (rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
        rsp_err <= op_error;
        rsp_rdata <= rsp_next;
    end

endmodule
