// Amadora-HMS brake hydraulic-modulator solver tile.
module hms_tile #(
    parameter int NUM_LANES = 3
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic         cmd_last,
    input  logic [127:0] cmd_data,

    output logic         prs_valid,
    input  logic         prs_ready,
    output logic         prs_first,
    output logic         prs_last,
    output logic [127:0] prs_data,

    input  logic         ctl_clk,
    input  logic         ctl_rst_n,
    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [15:0]  axi_awaddr,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [1:0]   axi_bresp,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [15:0]  axi_araddr,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp,

    input  logic         fab_clk,
    input  logic [255:0] fab_in,
    output logic [255:0] fab_out,

    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // RESETS
    logic core_rst_n;
    logic ctl_rst_n_sync;
    logic core_rst_n_ctl;
    logic ctl_rst_n_core;

    reset_sync u_core_reset_sync (
        .clk    (clk),
        .arst_n (rst_n),
        .rst_n  (core_rst_n)
    );

    reset_sync u_ctl_reset_sync (
        .clk    (ctl_clk),
        .arst_n (ctl_rst_n),
        .rst_n  (ctl_rst_n_sync)
    );

    reset_sync u_core_reset_in_ctl (
        .clk    (ctl_clk),
        .arst_n (rst_n),
        .rst_n  (core_rst_n_ctl)
    );

    reset_sync u_ctl_reset_in_core (
        .clk    (clk),
        .arst_n (ctl_rst_n),
        .rst_n  (ctl_rst_n_core)
    );

    // Scan chains are stitched by the flow
    assign scan_out = 8'd0;

    // FABRIC PASS-THROUGH
    logic [255:0] fab_mid;

    fab_stage #(.WIDTH(256)) u_fab_stage1 (
        .fab_clk (fab_clk),
        .d       (fab_in),
        .q       (fab_mid)
    );

    fab_stage #(.WIDTH(256)) u_fab_stage2 (
        .fab_clk (fab_clk),
        .d       (fab_mid),
        .q       (fab_out)
    );

    // HOST CROSSING
    logic        req_toggle;
    logic        req_we;
    logic [15:0] req_addr;
    logic [31:0] req_wdata;
    logic        ack_toggle;
    logic        rsp_err;
    logic [31:0] rsp_rdata;

    axil_slave u_axil_slave (
        .clk         (ctl_clk),
        .rst_n       (ctl_rst_n_sync),
        .core_rst_n  (core_rst_n_ctl),
        .scan_en     (scan_en),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .req_toggle  (req_toggle),
        .req_we      (req_we),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .ack_toggle  (ack_toggle),
        .rsp_err     (rsp_err),
        .rsp_rdata   (rsp_rdata)
    );


    // CORE CONTROL AND STATUS
    logic        run;
    logic        fixed_pass;
    logic        busy;
    logic [31:0] step_count;
    logic [7:0]  nonconv_count;
    logic [7:0]  error_count;
    logic [1:0]  buf_full;
    logic        buf_release;
    logic        frame_err;
    logic        step_start;
    logic        step_parity;

    // SOLVER BANK REQUESTS
    logic         st_rd_en;
    logic [6:0]   st_rd_addr;
    logic [7:0]   st_wr_en;
    logic [6:0]   st_wr_addr;
    logic [127:0] st_wr_data;
    logic         st_wr_flag_only;
    logic         prm_en;
    logic [7:0]   prm_addr;
    logic [3:0]   cmp_en;
    logic [31:0]  cmp_addr;

    // BANK PORTS
    logic [7:0]   state_rd_en;
    logic [6:0]   state_rd_addr;
    logic [511:0] state_rd_data;
    logic [7:0]   state_wr_en;
    logic [6:0]   state_wr_addr;
    logic [127:0] state_wr_data;    // one bank word for each side
    logic [127:0] state_wr_mask;
    logic [3:0]   prm_bank_en;
    logic [3:0]   prm_bank_we;
    logic [7:0]   prm_bank_addr;
    logic [127:0] prm_bank_wdata;
    logic [511:0] prm_rdata;
    logic [3:0]   cmp_bank_en;
    logic [3:0]   cmp_bank_we;
    logic [31:0]  cmp_bank_addr;
    logic [63:0]  cmp_bank_wdata;
    logic [255:0] cmp_rdata;
    logic [3:0]   cmd_wr_en;
    logic [6:0]   cmd_wr_addr;
    logic [127:0] cmd_wr_data;
    logic [3:0]   cmd_rd_en;
    logic [6:0]   cmd_rd_addr;
    logic [255:0] cmd_rd_data;

    // LANE SELECTS
    // Each is {valid, word} for the next cycle, 0 from a unit that does not
    // read the lane then. The units' turns never meet, so they are ORed.
    logic [4:0]   cond_state_select_a;
    logic [4:0]   cond_state_select_b;
    logic [4:0]   cond_prm_select_a;
    logic [4:0]   cond_prm_select_b;
    logic [4:0]   compl_state_select_a;
    logic [4:0]   compl_state_select_b;
    logic [3:0]   compl_cmp_half;
    logic [4:0]   load_state_select;
    logic [4:0]   load_prm_select;
    logic [4:0]   host_state_select;
    logic [4:0]   host_prm_select;
    logic [3:0]   host_cmp_half;
    logic [4:0]   state_select_a;
    logic [4:0]   state_select_b;
    logic [4:0]   prm_select_a;
    logic [4:0]   prm_select_b;
    logic [3:0]   cmp_half;
    logic [3:0]   state_a_turns;    // for the checks below
    logic [2:0]   prm_b_turns;

    // LANES
    logic [63:0]  state_lane_a;     // west in bits 31:0, east in 63:32
    logic [63:0]  state_lane_b;
    logic [63:0]  prm_lane_a;
    logic [63:0]  prm_lane_b;
    logic [31:0]  state_word_a;
    logic [31:0]  state_word_b;
    logic [31:0]  prm_word_a;
    logic [31:0]  prm_word_b;
    logic [127:0] cmp_lane;         // the chosen half of each compliance bank
    logic [127:0] cmd_beat;

    assign state_a_turns = {cond_state_select_a[4], compl_state_select_a[4], load_state_select[4], host_state_select[4]};
    assign prm_b_turns = {cond_prm_select_b[4], load_prm_select[4], host_prm_select[4]};

    assign state_select_a = cond_state_select_a | compl_state_select_a | load_state_select | host_state_select;
    assign state_select_b = cond_state_select_b | compl_state_select_b;
    assign prm_select_a = cond_prm_select_a;
    assign prm_select_b = cond_prm_select_b | load_prm_select | host_prm_select;
    assign cmp_half = compl_cmp_half | host_cmp_half;

    assign state_word_a = state_lane_a[31:0] | state_lane_a[63:32];
    assign state_word_b = state_lane_b[31:0] | state_lane_b[63:32];
    assign prm_word_a = prm_lane_a[31:0] | prm_lane_a[63:32];
    assign prm_word_b = prm_lane_b[31:0] | prm_lane_b[63:32];

    host_port #(.NUM_LANES(NUM_LANES)) u_host_port (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .ctl_rst_n       (ctl_rst_n_core),
        .scan_en         (scan_en),
        .req_toggle      (req_toggle),
        .req_we          (req_we),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .ack_toggle      (ack_toggle),
        .rsp_err         (rsp_err),
        .rsp_rdata       (rsp_rdata),
        .run             (run),
        .fixed_pass      (fixed_pass),
        .busy            (busy),
        .buf_full        (buf_full),
        .step_count      (step_count),
        .nonconv_count   (nonconv_count),
        .error_count     (error_count),
        .frame_err       (frame_err),
        .st_rd_en        (st_rd_en),
        .st_rd_addr      (st_rd_addr),
        .st_wr_en        (st_wr_en),
        .st_wr_addr      (st_wr_addr),
        .st_wr_data      (st_wr_data),
        .st_wr_flag_only (st_wr_flag_only),
        .prm_en          (prm_en),
        .prm_addr        (prm_addr),
        .cmp_en          (cmp_en),
        .cmp_addr        (cmp_addr),
        .state_rd_en     (state_rd_en),
        .state_rd_addr   (state_rd_addr),
        .state_wr_en     (state_wr_en),
        .state_wr_addr   (state_wr_addr),
        .state_wr_data   (state_wr_data),
        .state_wr_mask   (state_wr_mask),
        .state_select    (host_state_select),
        .state_word      (state_word_a),
        .prm_bank_en     (prm_bank_en),
        .prm_bank_we     (prm_bank_we),
        .prm_bank_addr   (prm_bank_addr),
        .prm_bank_wdata  (prm_bank_wdata),
        .prm_select      (host_prm_select),
        .prm_word        (prm_word_b),
        .cmp_bank_en     (cmp_bank_en),
        .cmp_bank_we     (cmp_bank_we),
        .cmp_bank_addr   (cmp_bank_addr),
        .cmp_bank_wdata  (cmp_bank_wdata),
        .cmp_half        (host_cmp_half),
        .cmp_lane        (cmp_lane)
    );

    // STATE BANKS
    // Banks 0 to 3 stand west of the front end and 4 to 7 east, and each
    // side has its own write bus.
    for (genvar k = 0; k < 8; k++) begin : gen_state_bank
        mem_2p_128x64 u_state_bank (
            .clk     (clk),
            .scan_en (scan_en),
            .rd_en   (state_rd_en[k]),
            .rd_addr (state_rd_addr),
            .rd_data (state_rd_data[64*k +: 64]),
            .wr_en   (state_wr_en[k]),
            .wr_addr (state_wr_addr),
            .wr_data (state_wr_data[64*(k/4) +: 64]),
            .wr_mask (state_wr_mask[64*(k/4) +: 64])
        );
    end

    // COMMAND BANKS
    // Banks 0 and 2 hold even steps, 1 and 3 odd ones; the west bank of a
    // pair takes bits 63:0 of the beat and the east one bits 127:64.
    for (genvar k = 0; k < 4; k++) begin : gen_cmd_bank
        mem_2p_128x64 u_cmd_bank (
            .clk     (clk),
            .scan_en (scan_en),
            .rd_en   (cmd_rd_en[k]),
            .rd_addr (cmd_rd_addr),
            .rd_data (cmd_rd_data[64*k +: 64]),
            .wr_en   (cmd_wr_en[k]),
            .wr_addr (cmd_wr_addr),
            .wr_data (cmd_wr_data[64*(k/2) +: 64]),
            .wr_mask ({64{1'b1}})
        );
    end

    // PARAMETER BANKS
    for (genvar k = 0; k < 4; k++) begin : gen_prm_bank
        mem_sp_256x128 u_prm_bank (
            .clk     (clk),
            .scan_en (scan_en),
            .en      (prm_bank_en[k]),
            .we      (prm_bank_we[k]),
            .addr    (prm_bank_addr),
            .wdata   (prm_bank_wdata),
            .rdata   (prm_rdata[128*k +: 128])
        );
    end

    // COMPLIANCE BANKS
    for (genvar k = 0; k < 4; k++) begin : gen_cmp_bank
        mem_sp_256x64 u_cmp_bank (
            .clk     (clk),
            .scan_en (scan_en),
            .en      (cmp_bank_en[k]),
            .we      (cmp_bank_we[k]),
            .addr    (cmp_bank_addr[8*k +: 8]),
            .wdata   (cmp_bank_wdata),
            .rdata   (cmp_rdata[64*k +: 64])
        );
    end

    // READ LANES
    // Each side of the bank field sends the front end one word of a group
    // per lane, so that the banks' read data stay beside them.
    for (genvar s = 0; s < 2; s++) begin : gen_side
        bank_lane #(.WORDS(8), .FIRST(8 * s)) u_state_lane_a (
            .clk          (clk),
            .select_valid (state_select_a[4]),
            .select_word  (state_select_a[3:0]),
            .words        (state_rd_data[256*s +: 256]),
            .lane         (state_lane_a[32*s +: 32])
        );

        bank_lane #(.WORDS(8), .FIRST(8 * s)) u_state_lane_b (
            .clk          (clk),
            .select_valid (state_select_b[4]),
            .select_word  (state_select_b[3:0]),
            .words        (state_rd_data[256*s +: 256]),
            .lane         (state_lane_b[32*s +: 32])
        );

        bank_lane #(.WORDS(8), .FIRST(8 * s)) u_prm_lane_a (
            .clk          (clk),
            .select_valid (prm_select_a[4]),
            .select_word  (prm_select_a[3:0]),
            .words        (prm_rdata[256*s +: 256]),
            .lane         (prm_lane_a[32*s +: 32])
        );

        bank_lane #(.WORDS(8), .FIRST(8 * s)) u_prm_lane_b (
            .clk          (clk),
            .select_valid (prm_select_b[4]),
            .select_word  (prm_select_b[3:0]),
            .words        (prm_rdata[256*s +: 256]),
            .lane         (prm_lane_b[32*s +: 32])
        );

        for (genvar h = 0; h < 2; h++) begin : gen_cmp
            bank_lane #(.WORDS(2), .INDEX(1)) u_cmp_lane (
                .clk          (clk),
                .select_valid (1'b1),
                .select_word  (cmp_half[2*s + h]),
                .words        (cmp_rdata[64*(2*s + h) +: 64]),
                .lane         (cmp_lane[32*(2*s + h) +: 32])
            );
        end

        for (genvar h = 0; h < 2; h++) begin : gen_cmd
            bank_lane #(.WORDS(2), .INDEX(1)) u_cmd_lane (
                .clk          (clk),
                .select_valid (1'b1),
                .select_word  (step_parity),
                .words        ({cmd_rd_data[128*s + 64 + 32*h +: 32], cmd_rd_data[128*s + 32*h +: 32]}),
                .lane         (cmd_beat[64*s + 32*h +: 32])
            );
        end
    end

    one_state_a : assert property (@(posedge clk) disable iff (!core_rst_n)
        (state_a_turns & (state_a_turns - 4'd1)) == '0);
    one_state_b : assert property (@(posedge clk) disable iff (!core_rst_n)
        !(cond_state_select_b[4] && compl_state_select_b[4]));
    one_prm_b : assert property (@(posedge clk) disable iff (!core_rst_n)
        (prm_b_turns & (prm_b_turns - 3'd1)) == '0);
    one_cmp : assert property (@(posedge clk) disable iff (!core_rst_n)
        (compl_cmp_half & host_cmp_half) == '0);

    // STREAMS
    logic         rec_valid;
    logic         rec_ready;
    logic [127:0] rec_data;
    logic         rec_first;
    logic         rec_last;

    cmd_ingress u_cmd_ingress (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .cmd_valid   (cmd_valid),
        .cmd_ready   (cmd_ready),
        .cmd_last    (cmd_last),
        .cmd_data    (cmd_data),
        .cmd_wr_en   (cmd_wr_en),
        .cmd_wr_addr (cmd_wr_addr),
        .cmd_wr_data (cmd_wr_data),
        .buf_full    (buf_full),
        .buf_release (buf_release),
        .frame_err   (frame_err)
    );

    prs_egress u_prs_egress (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .rec_valid (rec_valid),
        .rec_ready (rec_ready),
        .rec_data  (rec_data),
        .rec_first (rec_first),
        .rec_last  (rec_last),
        .prs_valid (prs_valid),
        .prs_ready (prs_ready),
        .prs_first (prs_first),
        .prs_last  (prs_last),
        .prs_data  (prs_data)
    );

    // FRONT END
    logic         nb_valid;
    logic [6:0]   nb_channel;
    logic [95:0]  nb_pos;
    logic [31:0]  nb_misc;
    logic [4:0]   nb_rd_pair;
    logic [63:0]  nb_rd_data;
    logic         nb_take;
    logic         chan_start;
    logic [31:0]  codes;
    logic         prm_half;
    logic         cond_done;
    logic [3:0]   cap_read;
    logic [4:0]   buf_rd_pair;
    logic         buf_wr_en;
    logic [5:0]   buf_wr_word;
    logic [31:0]  buf_wr_data;

    chan_load u_chan_load (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .step_start  (step_start),
        .step_parity (step_parity),
        .st_rd_en    (st_rd_en),
        .st_rd_addr  (st_rd_addr),
        .st_select   (load_state_select),
        .st_word     (state_word_a),
        .prm_en      (prm_en),
        .prm_addr    (prm_addr),
        .prm_select  (load_prm_select),
        .prm_word    (prm_word_b),
        .cmd_rd_en   (cmd_rd_en),
        .cmd_rd_addr (cmd_rd_addr),
        .cmd_beat    (cmd_beat),
        .nb_valid    (nb_valid),
        .nb_channel  (nb_channel),
        .nb_pos      (nb_pos),
        .nb_misc     (nb_misc),
        .nb_rd_pair  (nb_rd_pair),
        .nb_rd_data  (nb_rd_data),
        .nb_take     (nb_take),
        .chan_start  (chan_start),
        .codes       (codes),
        .prm_half    (prm_half),
        .cond_done   (cond_done),
        .buf_rd_pair (buf_rd_pair),
        .buf_wr_en   (buf_wr_en),
        .buf_wr_word (buf_wr_word),
        .buf_wr_data (buf_wr_data)
    );

    compl_unit u_compl_unit (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .start       (chan_start),
        .st_select_a (compl_state_select_a),
        .st_select_b (compl_state_select_b),
        .st_word_a   (state_word_a),
        .st_word_b   (state_word_b),
        .prm_word    (prm_word_b),
        .cap_read    (cap_read),
        .cmp_en      (cmp_en),
        .cmp_addr    (cmp_addr),
        .cmp_half    (compl_cmp_half),
        .cmp_lane    (cmp_lane)
    );

    cond_unit u_cond_unit (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .start        (chan_start),
        .st_select_a  (cond_state_select_a),
        .st_select_b  (cond_state_select_b),
        .st_word_a    (state_word_a),
        .st_word_b    (state_word_b),
        .prm_select_a (cond_prm_select_a),
        .prm_select_b (cond_prm_select_b),
        .prm_word_a   (prm_word_a),
        .prm_word_b   (prm_word_b),
        .cmp_lane     (cmp_lane),
        .positions    (nb_pos),
        .codes        (codes),
        .prm_half     (prm_half),
        .cap_read     (cap_read),
        .buf_rd_pair  (buf_rd_pair),
        .buf_rd_data  (nb_rd_data),
        .buf_wr_en    (buf_wr_en),
        .buf_wr_word  (buf_wr_word),
        .buf_wr_data  (buf_wr_data),
        .done         (cond_done)
    );

    // SEQUENCER AND LANES
    logic [NUM_LANES-1:0]    ld_valid;
    logic [4:0]              ld_pair;
    logic [63:0]             ld_data;
    logic [NUM_LANES-1:0]    lane_start;
    logic [4*NUM_LANES-1:0]  lane_pattern;
    logic [NUM_LANES-1:0]    lane_done;
    logic [4*NUM_LANES-1:0]  lane_dp_pos;
    logic [4*NUM_LANES-1:0]  lane_q_pos;
    logic [NUM_LANES-1:0]    lane_err;
    logic [6:0]              lane_rd_addr;
    logic [32*NUM_LANES-1:0] lane_rd_data;

    logic        end_valid;
    logic        end_ready;
    logic [2:0]  end_lane;
    logic [6:0]  end_channel;
    logic [2:0]  end_passes;
    logic        end_converged;
    logic        end_error;
    logic        end_sticky;
    logic        end_last;
    logic [2:0]  store_lane;
    logic        store_hold;
    logic [95:0] store_pos;
    logic [31:0] store_state;
    logic        store_step_end;

    chan_seq #(.NUM_LANES(NUM_LANES)) u_chan_seq (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .run            (run),
        .fixed_pass     (fixed_pass),
        .busy           (busy),
        .step_count     (step_count),
        .nonconv_count  (nonconv_count),
        .error_count    (error_count),
        .buf_full       (buf_full),
        .buf_release    (buf_release),
        .step_start     (step_start),
        .step_parity    (step_parity),
        .nb_valid       (nb_valid),
        .nb_channel     (nb_channel),
        .nb_pos         (nb_pos),
        .nb_misc        (nb_misc),
        .nb_rd_pair     (nb_rd_pair),
        .nb_rd_data     (nb_rd_data),
        .nb_take        (nb_take),
        .ld_valid       (ld_valid),
        .ld_pair        (ld_pair),
        .ld_data        (ld_data),
        .lane_start     (lane_start),
        .lane_pattern   (lane_pattern),
        .lane_done      (lane_done),
        .lane_dp_pos    (lane_dp_pos),
        .lane_q_pos     (lane_q_pos),
        .lane_err       (lane_err),
        .end_valid      (end_valid),
        .end_ready      (end_ready),
        .end_lane       (end_lane),
        .end_channel    (end_channel),
        .end_passes     (end_passes),
        .end_converged  (end_converged),
        .end_error      (end_error),
        .end_sticky     (end_sticky),
        .end_last       (end_last),
        .store_lane     (store_lane),
        .store_hold     (store_hold),
        .store_pos      (store_pos),
        .store_state    (store_state),
        .store_step_end (store_step_end)
    );

    for (genvar i = 0; i < NUM_LANES; i++) begin : gen_lane
        solver_lane u_lane (
            .clk      (clk),
            .rst_n    (core_rst_n),
            .scan_en  (scan_en),
            .ld_valid (ld_valid[i]),
            .ld_pair  (ld_pair),
            .ld_data  (ld_data),
            .start    (lane_start[i]),
            .pattern  (lane_pattern[4*i +: 4]),
            .done     (lane_done[i]),
            .dp_pos   (lane_dp_pos[4*i +: 4]),
            .q_pos    (lane_q_pos[4*i +: 4]),
            .err      (lane_err[i]),
            .rd_addr  (lane_rd_addr),
            .rd_data  (lane_rd_data[32*i +: 32])
        );
    end

    chan_store #(.NUM_LANES(NUM_LANES)) u_chan_store (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .end_valid       (end_valid),
        .end_ready       (end_ready),
        .end_lane        (end_lane),
        .end_channel     (end_channel),
        .end_passes      (end_passes),
        .end_converged   (end_converged),
        .end_error       (end_error),
        .end_sticky      (end_sticky),
        .end_last        (end_last),
        .store_lane      (store_lane),
        .store_hold      (store_hold),
        .store_pos       (store_pos),
        .store_state     (store_state),
        .store_step_end  (store_step_end),
        .step_number     (step_count[15:0]),
        .lane_rd_addr    (lane_rd_addr),
        .lane_rd_data    (lane_rd_data),
        .st_wr_en        (st_wr_en),
        .st_wr_addr      (st_wr_addr),
        .st_wr_data      (st_wr_data),
        .st_wr_flag_only (st_wr_flag_only),
        .rec_valid       (rec_valid),
        .rec_ready       (rec_ready),
        .rec_data        (rec_data),
        .rec_first       (rec_first),
        .rec_last        (rec_last)
    );
endmodule
