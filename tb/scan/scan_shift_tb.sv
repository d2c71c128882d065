// Shift-mode flush of every scan chain in the stitched netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 8192;
    localparam real PERIOD = 10.0;       // shift clock, every clock in phase
    localparam int WINDOW = 256;         // bits compared after a chain fills

    // PORTS
    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         cmd_valid = 1'b0;
    logic         cmd_ready;
    logic         cmd_last = 1'b0;
    logic [127:0] cmd_data = '0;
    logic         prs_valid;
    logic         prs_ready = 1'b0;
    logic         prs_first;
    logic         prs_last;
    logic [127:0] prs_data;
    logic         ctl_clk = 1'b0;
    logic         ctl_rst_n = 1'b1;
    logic         axi_awvalid = 1'b0;
    logic         axi_awready;
    logic [15:0]  axi_awaddr = '0;
    logic         axi_wvalid = 1'b0;
    logic         axi_wready;
    logic [31:0]  axi_wdata = '0;
    logic [3:0]   axi_wstrb = '0;
    logic         axi_bvalid;
    logic         axi_bready = 1'b0;
    logic [1:0]   axi_bresp;
    logic         axi_arvalid = 1'b0;
    logic         axi_arready;
    logic [15:0]  axi_araddr = '0;
    logic         axi_rvalid;
    logic         axi_rready = 1'b0;
    logic [31:0]  axi_rdata;
    logic [1:0]   axi_rresp;
    logic         fab_clk = 1'b0;
    logic [255:0] fab_in = '0;
    logic [255:0] fab_out;
    logic         scan_en = 1'b1;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    hms_tile dut (.*);

    // CLOCKS
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) ctl_clk = ~ctl_clk;
    always #(PERIOD / 2) fab_clk = ~fab_clk;

    // PATTERN
    logic        applied  [CHAINS][MAX_CYCLES + 1];
    logic        observed [CHAINS][MAX_CYCLES + 1];
    logic [31:0] lfsr     [CHAINS];

    int flops;
    int cycles;
    int lengths [CHAINS];

    function automatic logic [31:0] lfsr_next(logic [31:0] state);
        return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    endfunction

    // Bit e is driven before rising edge e and scan_out is read after it,
    // both while the clocks are low. The first rising edge is at 5 ns.
    task automatic shift_all();
        for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr[chain] = lfsr_next(lfsr[chain]);
                applied[chain][edge_index] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
            end
            @(posedge clk);
            #(PERIOD / 2);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][edge_index] = scan_out[chain];
            end
            if (edge_index % 500 == 0) begin
                $display("cycle %0d of %0d", edge_index, cycles);
            end
        end
    endtask

    // CHECK
    // A chain of n inverting flops shows bit e - n + 1 after edge e, inverted
    // when n is odd. Its length is the first edge at which scan_out is known,
    // and every later bit must then match.
    // Icarus misreads $isunknown of an array word inside a function, so each
    // bit is copied out first.
    function automatic int check_chain(int chain);
        int length;
        int wrong;
        int unknown;
        logic expected;
        logic value;
        length = 0;
        for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
            value = observed[chain][edge_index];
            if (length == 0 && !$isunknown(value)) begin
                length = edge_index;
            end
        end
        if (length == 0) begin
            $display("FAIL chain %0d: scan_out unknown for all %0d cycles", chain, cycles);
            return 0;
        end
        if (cycles - length < WINDOW) begin
            $display("FAIL chain %0d: known only from cycle %0d, too late to compare %0d bits", chain, length, WINDOW);
            return 0;
        end
        wrong = 0;
        unknown = 0;
        for (int edge_index = length; edge_index <= cycles; edge_index++) begin
            expected = applied[chain][edge_index - length + 1] ^ length[0];
            value = observed[chain][edge_index];
            if ($isunknown(value)) begin
                unknown++;
            end else if (value !== expected) begin
                wrong++;
            end
        end
        if (wrong || unknown) begin
            $display("FAIL chain %0d: %0d flops, %0d wrong and %0d unknown bits of %0d", chain, length, wrong, unknown,
                     cycles - length + 1);
            return 0;
        end
        $display("PASS chain %0d: %0d flops, %0d bits compared", chain, length, cycles - length + 1);
        return length;
    endfunction

    initial begin
        int total;
        int shortest;
        int longest;
        int failures;

        if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
            $display("FAIL no +flops count");
            $finish;
        end
        cycles = (flops + CHAINS - 1) / CHAINS + 1 + WINDOW;
        if (cycles > MAX_CYCLES) begin
            $display("FAIL %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
        end

        shift_all();

        failures = 0;
        total = 0;
        shortest = MAX_CYCLES;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lengths[chain] = check_chain(chain);
            if (lengths[chain] == 0) begin
                failures++;
            end
            total += lengths[chain];
            shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
            longest = lengths[chain] > longest ? lengths[chain] : longest;
        end
        if (total != flops) begin
            $display("FAIL chains hold %0d flops, the netlist has %0d", total, flops);
            failures++;
        end
        if (longest - shortest > 1) begin
            $display("FAIL chain lengths %0d to %0d differ by more than one", shortest, longest);
            failures++;
        end
        if (failures) begin
            $display("SCAN SHIFT FAIL: %0d failures", failures);
        end else begin
            $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d cycles", CHAINS, total, cycles);
        end
        $finish;
    end

endmodule
