module hms_tile_fabric_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] ADDR_ID = 16'h0014;
  localparam int CORE_RESET_CYCLES = 12;  // minimum lengths: 12 clk and 8 ctl_clk cycles
  localparam int CTL_RESET_CYCLES = 8;
  localparam int RESET_EDGES = 3;         // two synchronizer stages and the clearing edge
  localparam int SETTLE_CYCLES = 24;      // clk cycles in which the control side may still see a core reset
  localparam int HOST_TIMEOUT = 400;      // ctl_clk cycles for one read

  // CLOCKS AND RESETS
  real  period = 1.111;
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  int   reset_checks = 0;                 // fabric cycles to check in each phase
  int   run_checks = 0;

  // DUT PORTS
  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  logic         cmd_last = 1'b0;
  logic [127:0] cmd_data = '0;
  wire          prs_valid;
  logic         prs_ready = 1'b1;
  wire          prs_first;
  wire          prs_last;
  wire  [127:0] prs_data;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  wire          axi_bvalid;
  logic         axi_bready = 1'b0;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [15:0]  axi_araddr = '0;
  wire          axi_rvalid;
  logic         axi_rready = 1'b0;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire  [255:0] fab_in;
  wire  [255:0] fab_out;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  // CHECK STATE
  int core_edges = 0;                     // clk edges since rst_n fell
  int ctl_edges = 0;                      // ctl_clk edges since ctl_rst_n fell
  int fabric_checked;
  int reset_checked = 0;                  // fabric cycles checked with both resets asserted
  int reset_samples = 0;
  bit ready_seen = 1'b0;
  int reads = 0;
  int failures = 0;

  hms_tile dut (
    .clk,
    .rst_n,
    .cmd_valid,
    .cmd_ready,
    .cmd_last,
    .cmd_data,
    .prs_valid,
    .prs_ready,
    .prs_first,
    .prs_last,
    .prs_data,
    .ctl_clk,
    .ctl_rst_n,
    .axi_awvalid,
    .axi_awready,
    .axi_awaddr,
    .axi_wvalid,
    .axi_wready,
    .axi_wdata,
    .axi_wstrb,
    .axi_bvalid,
    .axi_bready,
    .axi_bresp,
    .axi_arvalid,
    .axi_arready,
    .axi_araddr,
    .axi_rvalid,
    .axi_rready,
    .axi_rdata,
    .axi_rresp,
    .fab_clk,
    .fab_in,
    .fab_out,
    .scan_en,
    .scan_in,
    .scan_out
  );

  fabric_check fabric (
    .fab_clk,
    .enable(1'b1),
    .fab_in,
    .fab_out,
    .checked(fabric_checked)
  );

  // CLOCK GENERATION
  // As in the top-level bench, ctl_clk toggles with every clk rising edge in
  // the same process, and fab_clk runs at 1.000 ns with a phase of 0.237 ns.
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0);
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #0.237;
    forever begin
      #0.5 fab_clk = ~fab_clk;
    end
  end

  // RESET MONITOR
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge ctl_clk) begin
    if (ctl_rst_n === 1'b0) begin
      ctl_edges <= ctl_edges + 1;
    end
  end

  task automatic expect_low(input string name, input logic value);
    if (value !== 1'b0) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %s is %b in reset at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  // The resets must be seen at the ports, so that the first phase is known
  // to run with the core and control logic held.
  always @(negedge clk) begin
    if (rst_n === 1'b0 && ctl_rst_n === 1'b0 && core_edges >= RESET_EDGES && ctl_edges >= RESET_EDGES) begin
      expect_low("cmd_ready", cmd_ready);
      expect_low("prs_valid", prs_valid);
      expect_low("axi_awready", axi_awready);
      expect_low("axi_arready", axi_arready);
      expect_low("axi_bvalid", axi_bvalid);
      expect_low("axi_rvalid", axi_rvalid);
      reset_samples++;
    end
    if (rst_n === 1'b1 && cmd_ready === 1'b1) begin
      ready_seen = 1'b1;
    end
  end

  // HOST READS
  // Inputs change on the clk falling edge in the high phase of ctl_clk, and
  // handshakes are judged on the one in its low phase, just before the edge.
  task automatic drive_phase;
    do @(negedge clk); while (ctl_clk !== 1'b1);
  endtask

  task automatic sample_phase;
    do @(negedge clk); while (ctl_clk !== 1'b0);
  endtask

  task automatic read_id();
    int cycles;
    drive_phase();
    axi_arvalid = 1'b1;
    axi_araddr = ADDR_ID;
    axi_rready = 1'b1;
    cycles = 0;
    do begin
      sample_phase();
      cycles++;
    end while (axi_arready !== 1'b1 && cycles < HOST_TIMEOUT);
    drive_phase();
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && cycles < HOST_TIMEOUT) begin
      sample_phase();
      cycles++;
    end
    if (cycles >= HOST_TIMEOUT) begin
      failures++;
      $display("FAIL no ID read response within %0d ctl_clk cycles", HOST_TIMEOUT);
    end else if (axi_rresp !== 2'b00 || axi_rdata[31:8] !== 24'h484D53) begin
      failures++;
      $display("FAIL ID read gives %h with response %b", axi_rdata, axi_rresp);
    end
    drive_phase();
    axi_rready = 1'b0;
    reads++;
  endtask

  // SEQUENCE
  // Both resets fall at time 0 and stay asserted until the first count of
  // fabric cycles has been checked. Both are then released on a clk falling
  // edge in the low phase of ctl_clk, and the host reads the ID register
  // until the second count has been checked.
  initial begin
    if (!$value$plusargs("reset_checks=%d", reset_checks) || !$value$plusargs("run_checks=%d", run_checks)
        || reset_checks <= 0 || run_checks <= 0) begin
      $display("FAIL +reset_checks and +run_checks must both be given and positive");
      $finish;
    end

    // A checked cycle takes 1 ns, so twice the total and 1 us more catch a hang.
    fork
      begin
        #(2.0 * (reset_checks + run_checks) + 1000.0);
        $display("FAIL watchdog at %0.3f ns", $realtime);
        $finish;
      end
    join_none

    while (fabric_checked < reset_checks || core_edges < CORE_RESET_CYCLES || ctl_edges < CTL_RESET_CYCLES
           || ctl_clk !== 1'b0) begin
      @(negedge clk);
    end
    reset_checked = fabric_checked;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    $display("FABRIC resets released at %0.3f ns after %0d clk and %0d ctl_clk edges", $realtime, core_edges,
             ctl_edges);

    repeat (SETTLE_CYCLES) @(negedge clk);
    while (fabric_checked - reset_checked < run_checks) begin
      read_id();
    end

    if (reset_samples == 0) begin
      failures++;
      $display("FAIL the resets were never seen at the ports");
    end
    if (!ready_seen) begin
      failures++;
      $display("FAIL cmd_ready never rose after the core reset");
    end
    $display("FABRIC checked %0d cycles in reset and %0d out of reset, %0d ID reads, %0d failures", reset_checked,
             fabric_checked - reset_checked, reads, failures);
    $finish;
  end

endmodule
