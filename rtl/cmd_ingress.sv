// Command stream ingress into the two step buffers of the command banks.
module cmd_ingress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic         cmd_last,
    input  logic [127:0] cmd_data,

    output logic [3:0]   cmd_wr_en,
    output logic [6:0]   cmd_wr_addr,
    output logic [127:0] cmd_wr_data,

    output logic [1:0]   buf_full,
    input  logic         buf_release,
    output logic         frame_err
);

    logic         beat_valid;   // beat held in the pin register
    logic         beat_last;
    logic [127:0] beat_data;
    logic         beat_clk;
    logic         take;
    logic         dropping;
    logic [6:0]   count;
    logic         fill_sel;
    logic         release_sel;
    logic         complete;
    logic         misframed;
    logic         release_hit;
    logic [1:0]   full_next;
    logic         fill_sel_next;

    // PIN REGISTER
    // cmd_ready is a register, so a beat can arrive in the cycle after the
    // buffer being filled stops being free. The pin register then holds it,
    // with cmd_ready low, until that buffer is released.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else if (cmd_ready) begin
            beat_valid <= cmd_valid;
        end
    end

    clk_gate #(.DRIVE(5)) u_beat_gate (
        .clk     (clk),
        .en      (cmd_ready),
        .test_en (scan_en),
        .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_last <= cmd_last;
        beat_data <= cmd_data;
    end

    // FRAMING
    // A beat is taken in every cycle with cmd_ready high, because the buffer
    // being filled is then free.
    assign take = beat_valid && cmd_ready;
    assign complete = take && !dropping && beat_last && count == 7'd127;
    assign misframed = take && !dropping && (beat_last != (count == 7'd127));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dropping <= 1'b1;
            count <= 7'd0;
            frame_err <= 1'b0;
        end else begin
            frame_err <= misframed;
            if (take) begin
                if (dropping) begin
                    dropping <= !beat_last;
                end else if (misframed) begin
                    dropping <= !beat_last;
                    count <= 7'd0;
                end else begin
                    count <= count + 7'd1;
                end
            end
        end
    end

    // BANK WRITE
    // Buffer 0 is banks 0 and 2, buffer 1 banks 1 and 3.
    assign cmd_wr_en = {4{take && !dropping}} & (fill_sel ? 4'b1010 : 4'b0101);
    assign cmd_wr_addr = count;
    assign cmd_wr_data = beat_data;

    // BUFFER FLAGS
    assign release_hit = buf_release && buf_full[release_sel];
    assign fill_sel_next = fill_sel ^ complete;

    always_comb begin
        full_next = buf_full;
        if (complete) begin
            full_next[fill_sel] = 1'b1;
        end
        if (release_hit) begin
            full_next[release_sel] = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buf_full <= 2'b00;
            fill_sel <= 1'b0;
            release_sel <= 1'b0;
            cmd_ready <= 1'b0;
        end else begin
            buf_full <= full_next;
            fill_sel <= fill_sel_next;
            release_sel <= release_sel ^ release_hit;
            cmd_ready <= !full_next[fill_sel_next];
        end
    end

endmodule
