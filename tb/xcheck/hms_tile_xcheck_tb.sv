module hms_tile_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] ADDR_FRAME_ERR = 16'h0010;
  localparam logic [15:0] ADDR_ID = 16'h0014;
  localparam int RESET_EDGES = 3;         // two synchronizer stages and the clearing edge
  localparam int HOST_TIMEOUT = 400;      // ctl_clk cycles for one handshake
  localparam int SETTLE_CYCLES = 400;     // clk cycles checked after both resets end

  // CLOCKS AND RESETS
  real  period = 1.111;
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  int   core_reset_cycles = 12;           // the specification's minimum lengths
  int   ctl_reset_cycles = 8;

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
  logic [255:0] fab_in = '0;
  wire  [255:0] fab_out;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  // CHECK STATE
  int core_edges = 0;                     // clk edges since rst_n fell
  int ctl_edges = 0;                      // ctl_clk edges since ctl_rst_n fell
  int fab_edges = 0;
  bit core_checked = 1'b0;
  bit ctl_checked = 1'b0;
  bit fab_checked = 1'b0;
  bit released = 1'b0;                    // both resets have ended
  int samples = 0;
  int failures = 0;
  int reads = 0;
  int writes = 0;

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

  // CLOCK GENERATION
  // ctl_clk toggles on every clk rising edge, as in the top-level bench, so
  // that the two clocks keep their common origin.
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ctl_reset_cycles=%d", ctl_reset_cycles));
    forever begin
      #(period / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    ctl_clk <= ~ctl_clk;
  end

  initial begin
    #0.237;
    forever begin
      #0.5 fab_clk = ~fab_clk;
    end
  end

  always @(negedge fab_clk) begin
    fab_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // RESET COUNTERS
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

  always @(posedge fab_clk) begin
    fab_edges <= fab_edges + 1;
  end

  // X AND Z MONITOR
  // Outputs change only at rising edges, so they are sampled on the clk
  // falling edge. Each group is judged from the edge at which its reset has
  // acted on, and in every case once both resets have ended. Data buses are
  // judged only while their valid is high.
  task automatic known(input string name, input logic [255:0] value);
    if ((^value) === 1'bx) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %s is %0h at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    core_checked = core_checked || core_edges >= RESET_EDGES || released;
    ctl_checked = ctl_checked || ctl_edges >= RESET_EDGES || released;
    fab_checked = fab_edges >= RESET_EDGES;

    if (core_checked) begin
      known("cmd_ready", cmd_ready);
      known("prs_valid", prs_valid);
      known("prs_first", prs_first);
      known("prs_last", prs_last);
      known("scan_out", scan_out);
      if (prs_valid === 1'b1) begin
        known("prs_data", prs_data);
      end
    end

    if (ctl_checked) begin
      known("axi_awready", axi_awready);
      known("axi_wready", axi_wready);
      known("axi_bvalid", axi_bvalid);
      known("axi_bresp", axi_bresp);
      known("axi_arready", axi_arready);
      known("axi_rvalid", axi_rvalid);
      known("axi_rresp", axi_rresp);
      if (axi_rvalid === 1'b1) begin
        known("axi_rdata", axi_rdata);
      end
    end

    if (fab_checked) begin
      known("fab_out", fab_out);
    end

    if (core_checked && ctl_checked) begin
      samples++;
    end
  end

  // HOST ACCESSES
  // Inputs change on the clk falling edge in the high phase of ctl_clk, and
  // handshakes are judged on the one in its low phase, just before the edge.
  task automatic drive_phase;
    do @(negedge clk); while (ctl_clk !== 1'b1);
  endtask

  task automatic sample_phase;
    do @(negedge clk); while (ctl_clk !== 1'b0);
  endtask

  localparam int WRITE_ACCEPTED = 0;
  localparam int WRITE_ANSWERED = 1;
  localparam int READ_ACCEPTED = 2;
  localparam int READ_ANSWERED = 3;

  function automatic logic seen(input int event_kind);
    case (event_kind)
      WRITE_ACCEPTED: return axi_awready === 1'b1 && axi_wready === 1'b1;
      WRITE_ANSWERED: return axi_bvalid === 1'b1;
      READ_ACCEPTED:  return axi_arready === 1'b1;
      default:        return axi_rvalid === 1'b1;
    endcase
  endfunction

  task automatic wait_for(input int event_kind, input string what);
    int cycles;
    cycles = 0;
    do begin
      sample_phase();
      cycles++;
    end while (!seen(event_kind) && cycles < HOST_TIMEOUT);
    if (!seen(event_kind)) begin
      failures++;
      $display("FAIL no %s within %0d ctl_clk cycles", what, HOST_TIMEOUT);
    end
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    drive_phase();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    wait_for(WRITE_ACCEPTED, "write address handshake");
    drive_phase();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    wait_for(WRITE_ANSWERED, "write response");
    $display("write 0x%h: bresp %b", address, axi_bresp);
    drive_phase();
    axi_bready = 1'b0;
    writes++;
  endtask

  task automatic host_read(input logic [15:0] address);
    drive_phase();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    wait_for(READ_ACCEPTED, "read address handshake");
    drive_phase();
    axi_arvalid = 1'b0;
    wait_for(READ_ANSWERED, "read response");
    $display("read 0x%h: rdata %h rresp %b", address, axi_rdata, axi_rresp);
    drive_phase();
    axi_rready = 1'b0;
    reads++;
  endtask

  // SEQUENCE
  // Both resets fall at time 0 and are released on a clk falling edge in the
  // low phase of ctl_clk once each has seen its own count of rising edges. A
  // length of 0 leaves that reset unasserted, to show the check failing.
  initial begin
    fork
      begin
        if (core_reset_cycles == 0) begin
          rst_n = 1'b1;
        end else begin
          while (core_edges < core_reset_cycles || ctl_clk !== 1'b0) begin
            @(negedge clk);
          end
          rst_n = 1'b1;
        end
      end
      begin
        if (ctl_reset_cycles == 0) begin
          ctl_rst_n = 1'b1;
        end else begin
          while (ctl_edges < ctl_reset_cycles || ctl_clk !== 1'b0) begin
            @(negedge clk);
          end
          ctl_rst_n = 1'b1;
        end
      end
    join
    released = 1'b1;
    $display("resets released at %0.3f ns: rst_n after %0d clk edges, ctl_rst_n after %0d ctl_clk edges",
             $realtime, core_edges, ctl_edges);

    // A write and a read right after the release, so that the response
    // outputs are seen with their valids high.
    host_write(ADDR_FRAME_ERR, 32'h0000_0001);
    host_read(ADDR_ID);

    repeat (SETTLE_CYCLES) @(negedge clk);
    if (!core_checked || !ctl_checked || !fab_checked || samples == 0) begin
      failures++;
      $display("FAIL nothing was judged: core %0d, control %0d, fabric %0d", core_checked, ctl_checked, fab_checked);
    end
    $display("XCHECK %0d clk cycles sampled, %0d writes, %0d reads, %0d unknown samples",
             samples, writes, reads, failures);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("FAIL watchdog at %0.3f ns", $realtime);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
