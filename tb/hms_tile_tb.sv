module hms_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_STEP_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_LAST_STEP = 16'h000C;
  localparam logic [15:0] ADDR_FRAME_ERR = 16'h0010;
  localparam logic [15:0] ADDR_ID = 16'h0014;
  localparam logic [15:0] ADDR_STATE = 16'h2000;
  localparam logic [15:0] ADDR_PARAM = 16'h4000;
  localparam logic [15:0] ADDR_COMPL = 16'h8000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam int CORE_RESET_CYCLES = 12;  // minimum lengths: 12 clk and 8 ctl_clk cycles
  localparam int RESET_EDGES = 3;         // two synchronizer stages and the clearing edge
  localparam int HOST_TIMEOUT = 4000;     // ctl_clk cycles for one AXI4-Lite access
  localparam int SETTLE_WINDOW = 24;      // clk cycles in which the control side may still see a core reset
  localparam int STALL_CYCLES = 1000;     // long enough for three more records to queue behind a stalled beat
  localparam int THROTTLE_CYCLES = 400;   // longer than the mean time between records

  // CLOCKS AND RESETS
  real  period = 1.111;
  real  low_time;
  real  high_time;
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  bit   fabric_on = 1'b0;
  int   clk_count = 0;
  int   core_reset_edges = 0;
  int   ctl_reset_edges = 0;
  real  core_release_time = 0.0;

  // DUT PORTS
  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  logic         cmd_last = 1'b0;
  logic [127:0] cmd_data = '0;
  wire          prs_valid;
  logic         prs_ready = 1'b0;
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

  // BENCH STATE
  int    errors = 0;
  bit    checks_on = 1'b0;
  string test_name;
  int    seed = 1;
  int    fabric_checked;

  // CASE DATA
  logic [31:0]  case_config [0:3];
  logic [31:0]  case_params [0:4095];
  logic [31:0]  case_compl [0:2047];
  logic [31:0]  case_state [0:2047];
  logic [127:0] case_cmds [0:255];
  logic [127:0] case_expect [0:767];
  logic [31:0]  case_final [0:2047];
  int           case_steps = 0;
  string        case_name;

  // CURVE REWRITE DATA
  logic [31:0]  rewrite_config [0:39];
  logic [31:0]  rewrite_circuits [0:3455];
  string        rewrite_name;
  int           rewrite_channels = 0;   // channels judged by their circuits' results
  int           rewrite_pairs;
  int           rewrite_records;
  int           rewrite_changed;
  int           rewrite_misfits;
  string        rewrite_misfit_list;

  // COMMAND SOURCE
  logic [128:0] source_queue [$];
  int           source_valid_pct = 100;
  int           source_accepted = 0;
  bit           source_noise = 1'b0;
  bit           source_taken = 1'b0;
  bit           source_flush = 1'b0;

  // PRESSURE SINK
  int           sink_ready_pct = 100;
  bit           sink_hold = 1'b0;
  bit           sink_long_stalls = 1'b0;
  int           sink_stall_left = 0;
  int           sink_stalls = 0;
  bit           sink_fixed = 1'b0;
  bit           sink_mode_check = 1'b1;
  int           sink_step = 0;
  int           sink_beat = 0;
  int           sink_records = 0;
  int           sink_total = 0;
  int           sink_beats = 0;
  bit   [127:0] sink_seen = '0;
  logic [127:0] sink_record [0:2];
  bit           sink_realign = 1'b0;
  int           sink_case_step [0:15];
  int           sink_nonconv [0:15];
  int           sink_errors [0:15];
  int           sink_last_edge = 0;
  bit           sink_stalled = 1'b0;
  logic [129:0] sink_stalled_beat;
  bit           exact_channel [0:127];
  bit           sink_failed [0:127];      // error flag of the channel's last record
  int           sink_exact_records = 0;
  int           sink_last_exact_channel = 0;
  int           except_step = -1;
  int           except_channel = -1;

  // HOST MASTER AND MONITOR
  int          host_stall_pct = 0;
  bit          host_abort = 1'b0;
  real         host_edge_time = -1.0;
  int          host_response_edge = 0;
  int          host_accepts = 0;        // address handshakes seen by the monitor
  bit          edge_aw = 1'b0;
  bit          edge_w = 1'b0;
  bit          edge_b = 1'b0;
  bit          edge_ar = 1'b0;
  bit          edge_r = 1'b0;
  logic [1:0]  edge_bresp;
  logic [1:0]  edge_rresp;
  logic [31:0] edge_rdata;
  int          edge_index;
  int          monitor_aw = 0;
  int          monitor_w = 0;
  int          monitor_b = 0;
  int          monitor_ar = 0;
  int          monitor_r = 0;
  bit          monitor_b_stalled = 1'b0;
  bit          monitor_r_stalled = 1'b0;
  logic [1:0]  monitor_bresp;
  logic [33:0] monitor_rbeat;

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
    .enable(fabric_on),
    .fab_in,
    .fab_out,
    .checked(fabric_checked)
  );

  // CLOCK GENERATION
  // ctl_clk toggles on every clk rising edge, so its rising edges fall on every
  // second clk rising edge with the same origin.
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.111;
    period_ps = int'(period * 1000.0);
    high_time = (period_ps / 2) / 1000.0;
    low_time = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_time);
      clk = 1'b1;
      ctl_clk = !ctl_clk;
      #(high_time);
      clk = 1'b0;
    end
  end

  // fab_clk stops while fabric_on is low, so it costs nothing in other runs
  initial begin
    #0.237;
    forever begin
      wait (fabric_on);
      #0.5 fab_clk = !fab_clk;
    end
  end

  // REPORTING
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %t %s: %s", $realtime, test_name, message);
    $error("%s", message);
  endtask

  function automatic int clk_edge_index();
    return int'(($realtime - low_time) / period) + 1;
  endfunction

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // CASE FILES
  function automatic int count_lines(input string path);
    int    fd;
    int    lines;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    lines = 0;
    while ($fgets(text, fd) != 0) begin
      if (text.len() > 1)
        lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  task automatic expect_file(input string path, input int lines);
    int found;
    found = count_lines(path);
    if (found < 0)
      fail($sformatf("vector file %s is missing", path));
    else if (found != lines)
      fail($sformatf("vector file %s has %0d lines, expected %0d", path, found, lines));
  endtask

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    expect_file({folder, "config.hex"}, 4);
    $readmemh({folder, "config.hex"}, case_config);
    case_steps = case_config[0];
    if (case_steps < 1 || case_steps > 2)
      fail($sformatf("case %s has %0d steps", name, case_steps));
    expect_file({folder, "params.hex"}, 4096);
    expect_file({folder, "compl.hex"}, 2048);
    expect_file({folder, "state0.hex"}, 2048);
    expect_file({folder, "cmds.hex"}, case_steps * 128);
    expect_file({folder, "expect.hex"}, case_steps * 384);
    expect_file({folder, "state_final.hex"}, 2048);
    $readmemh({folder, "params.hex"}, case_params);
    $readmemh({folder, "compl.hex"}, case_compl);
    $readmemh({folder, "state0.hex"}, case_state);
    $readmemh({folder, "cmds.hex"}, case_cmds, 0, case_steps * 128 - 1);
    $readmemh({folder, "expect.hex"}, case_expect, 0, case_steps * 384 - 1);
    $readmemh({folder, "state_final.hex"}, case_final);
    sink_fixed = case_config[1][0];
    $display("case %s: %0d steps, fixed_pass %0d, %0d curves, CTRL %h", name, case_steps,
             case_config[1], case_config[2], case_config[3]);
  endtask

  // CLOCK HELPERS
  // The host drives on the clk falling edge in the high phase of ctl_clk, half a
  // clk period after the ctl_clk rising edge and away from every clock edge.
  task automatic host_cycle();
    @(negedge clk);
    if (!ctl_clk)
      @(negedge clk);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_ctl(input int cycles);
    repeat (cycles) host_cycle();
  endtask

  // A clk falling edge in the low phase of ctl_clk, away from every edge of both clocks
  task automatic wait_quiet_edge();
    @(negedge clk);
    if (ctl_clk)
      @(negedge clk);
  endtask

  // HOST ACCESSES
  task automatic host_drop();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic host_begin();
    if ($realtime != host_edge_time)
      host_cycle();
  endtask

  task automatic host_end();
    host_edge_time = $realtime;
  endtask

  // The monitor records each handshake at the ctl_clk edge; the master acts on it
  // at its next drive edge.
  task automatic host_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] resp, output bit done);
    bit address_sent;
    bit data_sent;
    int cycles;
    address_sent = 1'b0;
    data_sent = 1'b0;
    cycles = 0;
    resp = 2'b11;
    done = 1'b0;
    host_begin();
    axi_awvalid = 1'b1;
    axi_awaddr = addr;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    forever begin
      axi_bready = address_sent && data_sent && ($urandom_range(99) >= host_stall_pct);
      host_cycle();
      if (edge_aw) begin
        axi_awvalid = 1'b0;
        address_sent = 1'b1;
      end
      if (edge_w) begin
        axi_wvalid = 1'b0;
        data_sent = 1'b1;
      end
      if (edge_b) begin
        resp = edge_bresp;
        host_response_edge = edge_index;
        axi_bready = 1'b0;
        done = 1'b1;
        break;
      end
      if (host_abort) begin
        host_drop();
        break;
      end
      cycles++;
      if (cycles > HOST_TIMEOUT) begin
        fail($sformatf("AXI4-Lite write to %h: no response in %0d cycles", addr, HOST_TIMEOUT));
        host_drop();
        break;
      end
    end
    host_end();
  endtask

  task automatic host_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                           output bit done);
    bit address_sent;
    int cycles;
    address_sent = 1'b0;
    cycles = 0;
    resp = 2'b11;
    data = '0;
    done = 1'b0;
    host_begin();
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    forever begin
      axi_rready = address_sent && ($urandom_range(99) >= host_stall_pct);
      host_cycle();
      if (edge_ar) begin
        axi_arvalid = 1'b0;
        address_sent = 1'b1;
      end
      if (edge_r) begin
        resp = edge_rresp;
        data = edge_rdata;
        host_response_edge = edge_index;
        axi_rready = 1'b0;
        done = 1'b1;
        break;
      end
      if (host_abort) begin
        host_drop();
        break;
      end
      cycles++;
      if (cycles > HOST_TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of %h: no response in %0d cycles", addr, HOST_TIMEOUT));
        host_drop();
        break;
      end
    end
    host_end();
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit         done;
    host_write(addr, data, 4'hF, resp, done);
    if (done && resp != OKAY)
      fail($sformatf("write of %h to %h: response %b, expected OKAY", data, addr, resp));
  endtask

  task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit         done;
    host_read(addr, data, resp, done);
    if (done && resp != OKAY)
      fail($sformatf("read of %h: response %b, expected OKAY", addr, resp));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read_ok(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%h): read %h, expected %h under mask %h", what, addr, data, expected, mask));
  endtask

  task automatic write_expect_error(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                    input string what);
    logic [1:0] resp;
    bit         done;
    host_write(addr, data, strobe, resp, done);
    if (done && resp != SLVERR)
      fail($sformatf("%s: write to %h strobe %h got %b, expected SLVERR", what, addr, strobe, resp));
  endtask

  task automatic read_expect_error(input logic [15:0] addr, input bit zero_data, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    host_read(addr, data, resp, done);
    if (done && resp != SLVERR)
      fail($sformatf("%s: read of %h got %b, expected SLVERR", what, addr, resp));
    if (done && zero_data && data !== 32'h0)
      fail($sformatf("%s: read of unmapped %h returned %h, expected 0", what, addr, data));
  endtask

  // Retries an access that the control side answers with SLVERR while it still sees
  // a core reset that has just ended at the pin.
  task automatic read_settle(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit         done;
    forever begin
      host_read(addr, data, resp, done);
      if (!done)
        break;
      if (resp == OKAY)
        break;
      if (resp != SLVERR || $realtime - core_release_time > SETTLE_WINDOW * period) begin
        fail($sformatf("read of %h got %b %0.1f ns after the core reset ended", addr, resp,
                       $realtime - core_release_time));
        break;
      end
    end
  endtask

  task automatic write_settle(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit         done;
    forever begin
      host_write(addr, data, 4'hF, resp, done);
      if (!done)
        break;
      if (resp == OKAY)
        break;
      if (resp != SLVERR || $realtime - core_release_time > SETTLE_WINDOW * period) begin
        fail($sformatf("write to %h got %b %0.1f ns after the core reset ended", addr, resp,
                       $realtime - core_release_time));
        break;
      end
    end
  endtask

  // Write and read presented in the same cycle; the read must be answered first
  task automatic write_and_read(input logic [15:0] addr, input logic [31:0] data, output logic [31:0] read_data,
                                output bit read_first);
    bit write_sent;
    bit read_sent;
    int b_cycle;
    int r_cycle;
    int cycles;
    write_sent = 1'b0;
    read_sent = 1'b0;
    b_cycle = -1;
    r_cycle = -1;
    cycles = 0;
    read_data = '0;
    host_begin();
    axi_awvalid = 1'b1;
    axi_awaddr = addr;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    while (b_cycle < 0 || r_cycle < 0) begin
      axi_bready = write_sent && b_cycle < 0;
      axi_rready = read_sent && r_cycle < 0;
      host_cycle();
      cycles++;
      if (edge_aw && edge_w) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        write_sent = 1'b1;
      end
      if (edge_ar) begin
        axi_arvalid = 1'b0;
        read_sent = 1'b1;
      end
      if (edge_b) begin
        b_cycle = cycles;
        axi_bready = 1'b0;
        if (edge_bresp != OKAY)
          fail($sformatf("write of %h to %h beside a read: response %b", data, addr, edge_bresp));
      end
      if (edge_r) begin
        r_cycle = cycles;
        axi_rready = 1'b0;
        read_data = edge_rdata;
        if (edge_rresp != OKAY)
          fail($sformatf("read of %h beside a write: response %b", addr, edge_rresp));
      end
      if (cycles > HOST_TIMEOUT) begin
        fail($sformatf("write and read of %h: no responses", addr));
        host_drop();
        break;
      end
    end
    read_first = r_cycle >= 0 && b_cycle >= 0 && r_cycle < b_cycle;
    host_end();
  endtask

  // AXI4-LITE MONITOR
  // Posedge blocks see the values from before the edge, that is the transfer itself.
  always @(posedge ctl_clk) begin
    edge_aw = axi_awvalid && axi_awready;
    edge_w = axi_wvalid && axi_wready;
    edge_b = axi_bvalid && axi_bready;
    edge_ar = axi_arvalid && axi_arready;
    edge_r = axi_rvalid && axi_rready;
    edge_bresp = axi_bresp;
    edge_rresp = axi_rresp;
    edge_rdata = axi_rdata;
    edge_index = clk_edge_index();
    if (edge_aw || edge_ar)
      host_accepts++;
    if (!ctl_rst_n) begin
      monitor_aw = 0;
      monitor_w = 0;
      monitor_b = 0;
      monitor_ar = 0;
      monitor_r = 0;
      monitor_b_stalled = 1'b0;
      monitor_r_stalled = 1'b0;
      if (ctl_reset_edges >= RESET_EDGES
          && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail($sformatf("AXI4-Lite ready or valid high %0d ctl_clk edges into the control reset (aw %b w %b ar %b b %b r %b)",
                       ctl_reset_edges, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end else if (checks_on) begin
      if (axi_awready !== axi_wready)
        fail($sformatf("axi_awready %b and axi_wready %b differ", axi_awready, axi_wready));
      if (monitor_b_stalled && (!axi_bvalid || axi_bresp !== monitor_bresp))
        fail("write response changed or withdrawn before axi_bready");
      if (monitor_r_stalled && (!axi_rvalid || {axi_rresp, axi_rdata} !== monitor_rbeat))
        fail("read response changed or withdrawn before axi_rready");
      if (axi_bvalid && (monitor_aw <= monitor_b || monitor_w <= monitor_b))
        fail("write response with no write outstanding");
      if (axi_rvalid && monitor_ar <= monitor_r)
        fail("read response with no read outstanding");
      monitor_aw += int'(edge_aw);
      monitor_w += int'(edge_w);
      monitor_b += int'(edge_b);
      monitor_ar += int'(edge_ar);
      monitor_r += int'(edge_r);
      monitor_b_stalled = axi_bvalid && !axi_bready;
      monitor_bresp = axi_bresp;
      monitor_r_stalled = axi_rvalid && !axi_rready;
      monitor_rbeat = {axi_rresp, axi_rdata};
    end
    ctl_reset_edges = ctl_rst_n ? 0 : ctl_reset_edges + 1;
  end

  // STREAM MONITOR
  always @(posedge clk) begin
    clk_count++;
    if (!rst_n && core_reset_edges >= RESET_EDGES && (cmd_ready || prs_valid))
      fail($sformatf("cmd_ready %b prs_valid %b %0d clk edges into the core reset", cmd_ready, prs_valid,
                     core_reset_edges));
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    source_taken = cmd_valid && cmd_ready;
    if (!rst_n) begin
      sink_restart();
    end else if (checks_on) begin
      if (sink_stalled && (!prs_valid || {prs_first, prs_last, prs_data} !== sink_stalled_beat))
        fail("pressure beat changed or withdrawn before prs_ready");
      sink_stalled = prs_valid && !prs_ready;
      sink_stalled_beat = {prs_first, prs_last, prs_data};
      if (prs_valid && prs_ready)
        sink_accept(prs_first, prs_last, prs_data, clk_count);
    end
  end

  // COMMAND SOURCE
  always @(negedge clk) begin
    if (source_taken) begin
      void'(source_queue.pop_front());
      source_accepted++;
      cmd_valid = 1'b0;
      source_taken = 1'b0;
    end
    if (source_flush) begin
      cmd_valid = 1'b0;
      source_queue.delete();
      source_flush = 1'b0;
    end
    if (!cmd_valid) begin
      if (source_queue.size() != 0 && $urandom_range(99) < source_valid_pct) begin
        cmd_valid = 1'b1;
        {cmd_last, cmd_data} = source_queue[0];
      end else if (source_noise) begin
        cmd_last = 1'($urandom_range(1));
        cmd_data = random_beat();
      end
    end
  end

  task automatic queue_step(input int step);
    for (int beat = 0; beat < 128; beat++)
      source_queue.push_back({beat == 127, case_cmds[step * 128 + beat]});
  endtask

  task automatic queue_random_frame(input int length, input bit last);
    for (int beat = 0; beat < length; beat++)
      source_queue.push_back({last && beat == length - 1, random_beat()});
  endtask

  task automatic wait_source_empty(input int limit);
    int cycles;
    cycles = 0;
    while (source_queue.size() != 0 || cmd_valid) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("command stream stalled with %0d beats left (cmd_ready %b)", source_queue.size(),
                       cmd_ready));
        break;
      end
    end
  endtask

  // PRESSURE SINK
  task automatic sink_restart();
    sink_step = 0;
    sink_beat = 0;
    sink_records = 0;
    sink_seen = '0;
    sink_realign = 1'b1;
    sink_stalled = 1'b0;
    for (int step = 0; step < 16; step++) begin
      sink_nonconv[step] = 0;
      sink_errors[step] = 0;
    end
  endtask

  task automatic sink_check_record(input logic last, input int beat_edge);
    logic [127:0] header;
    int           channel;
    int           passes;
    bit           converged;
    bit           error;
    bit           sticky;
    int           step;
    int           expected_step;
    header = sink_record[0];
    channel = header[6:0];
    passes = header[10:8];
    converged = header[11];
    error = header[12];
    sticky = header[13];
    step = sink_step < 16 ? sink_step : 15;
    expected_step = sink_case_step[step];
    if (sink_seen[channel])
      fail($sformatf("step %0d: second record for channel %0d", sink_step, channel));
    sink_seen[channel] = 1'b1;
    sink_records++;
    sink_total++;
    if (!converged && !error)
      sink_nonconv[step]++;
    if (error)
      sink_errors[step]++;
    sink_failed[channel] = error;
    if (header[31:16] != sink_step[15:0])
      fail($sformatf("channel %0d: step number %0d in the header, expected %0d", channel, header[31:16],
                     sink_step));
    if (header[7] || header[15:14] != 2'b00)
      fail($sformatf("channel %0d: reserved header bits set in %h", channel, header[31:0]));
    if (sink_record[2][127:96] != 32'h0)
      fail($sformatf("channel %0d: beat 2 bits 127:96 are %h", channel, sink_record[2][127:96]));
    if (passes < 1 || passes > 4)
      fail($sformatf("channel %0d: %0d passes", channel, passes));
    if (error && !sticky)
      fail($sformatf("channel %0d: error without the sticky bit", channel));
    if (sink_step == except_step && channel == except_channel) begin
      if (!error || !sticky || passes != 1)
        fail($sformatf("channel %0d with a NaN capacitance: header %h, expected error, sticky and one pass",
                       channel, header[31:0]));
    end else if (channel < rewrite_channels) begin
      rewrite_check_record(channel);
    end else if (expected_step >= 0 && exact_channel[channel]) begin
      sink_exact_records++;
      sink_last_exact_channel = channel;
      for (int beat = 0; beat < 3; beat++) begin
        if (sink_record[beat] !== case_expect[(expected_step * 128 + channel) * 3 + beat])
          fail($sformatf("%s step %0d channel %0d beat %0d: got %h, expected %h", case_name, expected_step,
                         channel, beat, sink_record[beat],
                         case_expect[(expected_step * 128 + channel) * 3 + beat]));
      end
    end else if (sink_mode_check) begin
      if (sink_fixed && !error && passes != 4)
        fail($sformatf("channel %0d: %0d passes in fixed-pass mode", channel, passes));
      if (!sink_fixed && !error && passes < 4 && !converged)
        fail($sformatf("channel %0d: ended after %0d passes without converging", channel, passes));
    end
    if (last != (sink_records == 128))
      fail($sformatf("prs_last %b on record %0d of step %0d", last, sink_records, sink_step));
    if (sink_records == 128) begin
      sink_step++;
      sink_records = 0;
      sink_seen = '0;
      sink_last_edge = beat_edge;
    end
  endtask

  task automatic sink_accept(input logic first, input logic last, input logic [127:0] data, input int beat_edge);
    int phase;
    sink_beats++;
    if (sink_realign) begin
      if (!first) begin
        fail("first pressure beat after a core reset has no prs_first");
        return;
      end
      sink_realign = 1'b0;
    end
    if (first != (sink_beat == 0)) begin
      fail($sformatf("prs_first %b on beat %0d of a record", first, sink_beat));
      sink_beat = 0;
    end
    sink_record[sink_beat] = data;
    if (sink_beat < 2) begin
      if (last)
        fail($sformatf("prs_last on beat %0d of a record", sink_beat));
      sink_beat++;
    end else begin
      sink_beat = 0;
      sink_check_record(last, beat_edge);
    end

    // Long stalls fill the egress FIFO. One that starts after beat 1 leaves
    // beat 2 in the output register, so two whole records queue behind it and
    // the store waits with beat 0 of the third. Stalling again after beat 1 of
    // each following record keeps that alignment, so in the first 16 records of
    // every 64 each record that reaches a full FIFO waits in the store with its
    // beat 0. A stall that starts after beat 0 or 2 leaves the store waiting on
    // beat 2 or 1.
    if (sink_long_stalls) begin
      phase = sink_total % 64;
      if (phase < 16 && sink_beat == 2) begin
        sink_stall_left = THROTTLE_CYCLES;
        sink_stalls++;
      end else if (phase == 40 && sink_beat == (sink_total / 64) % 2) begin
        sink_stall_left = STALL_CYCLES;
        sink_stalls++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (sink_stall_left > 0) begin
      prs_ready = 1'b0;
      sink_stall_left--;
    end else if (sink_hold && sink_beat != 0) begin
      prs_ready = 1'b0;
    end else begin
      prs_ready = $urandom_range(99) < sink_ready_pct;
    end
  end

  task automatic wait_steps(input int steps, input int limit);
    int cycles;
    cycles = 0;
    while (sink_step < steps) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("step %0d: %0d of 128 records after %0d cycles", sink_step, sink_records, limit));
        break;
      end
    end
  endtask

  // TILE SETUP
  task automatic init_tile();
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    wait_clk(20);
    wait_quiet_edge();
    ctl_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
    wait_clk(4);
    checks_on = 1'b1;
    wait_clk(28);

    // the ingress drops beats after a core reset until a cmd_last has passed
    source_queue.push_back({1'b1, random_beat()});
    wait_source_empty(100);
  endtask

  task automatic check_id();
    logic [31:0] id;
    read_ok(ADDR_ID, id);
    if (id[31:8] != 24'h484D53 || id[7:0] < 3 || id[7:0] > 6)
      fail($sformatf("ID reads %h", id));
    else
      $display("ID %h, %0d lanes", id, id[7:0]);
  endtask

  task automatic check_status(input int busy, input int idle, input int buffers, input string what);
    logic [31:0] status;
    read_ok(ADDR_STATUS, status);
    if ((busy >= 0 && status[0] != busy[0]) || (idle >= 0 && status[1] != idle[0])
        || (buffers >= 0 && status[3:2] != buffers[1:0]))
      fail($sformatf("%s: STATUS %h, expected busy %0d idle %0d buffers %0d", what, status, busy, idle, buffers));
  endtask

  task automatic poll_step_count(input int steps);
    logic [31:0] count;
    for (int attempt = 0; attempt < 64; attempt++) begin
      read_ok(ADDR_STEP_COUNT, count);
      if (count == steps)
        return;
      wait_ctl(4);
    end
    fail($sformatf("STEP_COUNT reads %0d, expected %0d", count, steps));
  endtask

  task automatic check_last_step(input int step);
    logic [31:0] value;
    read_ok(ADDR_LAST_STEP, value);
    if (value[7:0] != sink_nonconv[step][7:0] || value[15:8] != sink_errors[step][7:0])
      fail($sformatf("LAST_STEP %h after step %0d, expected %0d not converged and %0d errors", value, step,
                     sink_nonconv[step], sink_errors[step]));
    else
      $display("step %0d: %0d channels not converged, %0d with an error", step, sink_nonconv[step],
               sink_errors[step]);
  endtask

  task automatic clear_frame_error();
    write_ok(ADDR_FRAME_ERR, 32'h1);
    read_expect(ADDR_FRAME_ERR, 32'h0, 32'h1, "FRAME_ERR after clearing");
  endtask

  // IMAGE LOADING
  // A stride above 1 loads every stride-th channel and the compliance curves that
  // those channels select; the other channels run on whatever the banks hold.
  task automatic load_images(input int stride);
    bit  curve_used [0:3][0:15];
    real start;
    start = $realtime;
    for (int channel = 0; channel < 128; channel++)
      exact_channel[channel] = channel % stride == 0;
    for (int wheel = 0; wheel < 4; wheel++)
      for (int curve = 0; curve < 16; curve++)
        curve_used[wheel][curve] = stride == 1 ? curve < case_config[2] : 1'b0;
    for (int channel = 0; channel < 128; channel += stride)
      for (int wheel = 0; wheel < 4; wheel++)
        if (stride > 1)
          curve_used[wheel][case_params[channel * 32 + 29][4 * wheel +: 4]] = 1'b1;

    for (int channel = 0; channel < 128; channel += stride)
      for (int word = 0; word < 32; word++)
        write_ok(ADDR_PARAM + 16'(128 * channel + 4 * word), case_params[channel * 32 + word]);
    for (int wheel = 0; wheel < 4; wheel++)
      for (int curve = 0; curve < 16; curve++)
        if (curve_used[wheel][curve])
          for (int word = 0; word < 32; word++)
            write_ok(ADDR_COMPL + 16'(2048 * wheel + 128 * curve + 4 * word), case_compl[wheel * 512 + curve * 32 + word]);
    for (int channel = 0; channel < 128; channel += stride)
      for (int word = 0; word < 16; word++)
        write_ok(ADDR_STATE + 16'(64 * channel + 4 * word), case_state[channel * 16 + word]);
    $display("images of %s loaded for every %0d. channel in %0.1f us", case_name, stride,
             ($realtime - start) / 1000.0);
  endtask

  // Words 10 to 15 are read for every channel. The pressures, which the records
  // carry as well, are read for every fourth channel and for each channel whose
  // last record had an error, because its state keeps the old pressures.
  task automatic check_state(input int stride, input int skip_channel);
    logic [31:0] data;
    int          wrong;
    wrong = 0;
    for (int channel = 0; channel < 128; channel += stride) begin
      if (channel == skip_channel || !exact_channel[channel])
        continue;
      for (int word = channel % 4 == 0 || sink_failed[channel] ? 0 : 10; word < 16; word++) begin
        read_ok(ADDR_STATE + 16'(64 * channel + 4 * word), data);
        if (data !== case_final[channel * 16 + word]) begin
          wrong++;
          if (wrong <= 8)
            fail($sformatf("%s final state channel %0d word %0d: read %h, expected %h", case_name, channel, word,
                           data, case_final[channel * 16 + word]));
        end
      end
    end
    if (wrong > 8)
      fail($sformatf("%s final state: %0d words differ", case_name, wrong));
  endtask

  // Writes the four words of one parameter bank word in ascending order
  task automatic write_param_group(input int channel, input int group, input logic [31:0] words [0:3]);
    for (int part = 0; part < 4; part++)
      write_ok(ADDR_PARAM + 16'(128 * channel + 16 * group + 4 * part), words[part]);
  endtask

  task automatic check_param_group(input int channel, input int group, input logic [31:0] words [0:3],
                                   input string what);
    for (int part = 0; part < 4; part++)
      read_expect(ADDR_PARAM + 16'(128 * channel + 16 * group + 4 * part), words[part], 32'hFFFF_FFFF, what);
  endtask

  // RUNS
  task automatic run_case(input string name, input bit with_fabric);
    int          start_edge;
    int          step_cycles;
    logic [31:0] ctrl;
    init_tile();
    check_id();
    clear_frame_error();
    load_case(name);
    load_images(1);
    check_status(0, 1, 0, "after loading");
    ctrl = case_config[3];
    for (int step = 0; step < case_steps; step++) begin
      sink_case_step[step] = step;
      queue_step(step);
      wait_source_empty(4000);
      if (step == 0) begin
        check_status(0, 1, 1, "with the first step's commands");
        fabric_on = with_fabric;
        write_ok(ADDR_CTRL, ctrl);
        start_edge = host_response_edge;
        check_status(1, 0, -1, "after setting run");
      end
      wait_steps(step + 1, 100000);
      if (step == 0 && with_fabric && sink_step == 1) begin
        step_cycles = sink_last_edge - start_edge;
        $display("FIGURE step_cycles %0d", step_cycles);
        $display("FIGURE step_start_ns %0.3f", low_time + (start_edge - 1) * period);
        $display("FIGURE step_end_ns %0.3f", low_time + (sink_last_edge - 1) * period);
      end
      fabric_on = 1'b0;
      poll_step_count(step + 1);
      check_last_step(step);
    end
    check_status(0, 0, 0, "after the last step");
    read_expect(ADDR_CTRL, ctrl, 32'h3, "CTRL after the last step");
    check_state(1, -1);
    if (with_fabric && fabric_checked < 1000)
      fail($sformatf("only %0d fabric cycles checked", fabric_checked));
  endtask

  task automatic run_backpressure();
    logic [31:0] ctrl;
    init_tile();
    clear_frame_error();
    load_case("converge");
    host_stall_pct = 30;
    source_noise = 1'b1;
    load_images(4);
    source_valid_pct = 20 + $urandom_range(60);
    sink_ready_pct = 20 + $urandom_range(60);
    sink_long_stalls = 1'b1;
    $display("command valid %0d%%, pressure ready %0d%%", source_valid_pct, sink_ready_pct);
    for (int step = 0; step < case_steps; step++) begin
      sink_case_step[step] = step;
      queue_step(step);
    end
    ctrl = case_config[3];
    write_ok(ADDR_CTRL, ctrl);
    wait_steps(case_steps, 200000);
    wait_source_empty(100);
    $display("%0d long pressure stalls", sink_stalls);
    if (sink_stalls < sink_total / 4)
      fail($sformatf("%0d long pressure stalls in %0d records", sink_stalls, sink_total));
    poll_step_count(case_steps);
    check_last_step(case_steps - 1);
    read_expect(ADDR_FRAME_ERR, 32'h0, 32'h1, "FRAME_ERR after a stalled stream");
    check_state(4, -1);
  endtask

  task automatic host_error_cases();
    logic [31:0] words [0:3];
    write_expect_error(ADDR_CTRL, 32'h2, 4'h7, "partial strobe");
    write_expect_error(ADDR_CTRL, 32'h2, 4'h0, "empty strobe");
    write_expect_error(ADDR_CTRL + 16'h2, 32'h2, 4'hF, "misaligned address");
    read_expect(ADDR_CTRL, 32'h0, 32'h3, "CTRL after refused writes");
    read_expect_error(ADDR_CTRL + 16'h1, 1'b0, "misaligned read");
    read_expect_error(16'h0018, 1'b1, "unmapped register");
    read_expect_error(16'h1000, 1'b1, "unmapped register");
    read_expect_error(16'hA000, 1'b1, "unmapped bank");
    read_expect_error(16'hFFFC, 1'b1, "unmapped bank");
    write_expect_error(16'h1000, 32'h1, 4'hF, "unmapped register");
    write_expect_error(ADDR_STATUS, 32'hF, 4'hF, "read-only STATUS");
    write_expect_error(ADDR_STEP_COUNT, 32'h5, 4'hF, "read-only STEP_COUNT");
    write_expect_error(ADDR_LAST_STEP, 32'h5, 4'hF, "read-only LAST_STEP");
    write_expect_error(ADDR_ID, 32'h0, 4'hF, "read-only ID");
    check_id();
    read_expect(ADDR_STEP_COUNT, 32'h0, 32'hFFFF_FFFF, "STEP_COUNT after a refused write");
    write_expect_error(16'hC000, 32'h1, 4'hF, "unmapped bank");

    // refused writes must leave the staging register alone
    for (int part = 0; part < 4; part++)
      words[part] = case_params[8 * 32 + 28 + part];
    words[2] = 32'h1234_5678;
    words[3] = 32'h9ABC_DEF0;
    write_ok(ADDR_PARAM + 16'(8 * 128 + 112), words[0]);
    write_ok(ADDR_PARAM + 16'(8 * 128 + 116), words[1]);
    write_expect_error(ADDR_PARAM + 16'(8 * 128 + 116), 32'hDEAD_BEEF, 4'h3, "partial strobe on a parameter");
    write_ok(ADDR_PARAM + 16'(8 * 128 + 120), words[2]);
    write_expect_error(ADDR_PARAM + 16'(8 * 128 + 122), 32'hDEAD_BEEF, 4'hF, "misaligned parameter");
    write_ok(ADDR_PARAM + 16'(8 * 128 + 124), words[3]);
    check_param_group(8, 7, words, "parameter word after refused writes");

    // state writes while stopped and idle
    write_ok(ADDR_STATE + 16'(64 * 24), 32'h4120_0000);
    write_ok(ADDR_STATE + 16'(64 * 24 + 4), 32'h4130_0000);
    read_expect(ADDR_STATE + 16'(64 * 24), 32'h4120_0000, 32'hFFFF_FFFF, "state write while idle");
    read_expect(ADDR_STATE + 16'(64 * 24 + 4), 32'h4130_0000, 32'hFFFF_FFFF, "state write while idle");
    write_ok(ADDR_STATE + 16'(64 * 24), case_state[24 * 16]);
    write_ok(ADDR_STATE + 16'(64 * 24 + 4), case_state[24 * 16 + 1]);
    read_expect(ADDR_STATE + 16'(64 * 24), case_state[24 * 16], 32'hFFFF_FFFF, "state restored");
  endtask

  // Parameter word 31 of channel 16 is not used by the solver
  task automatic host_ordering();
    localparam int BASE = 16 * 128;
    logic [31:0] data;
    bit          read_first;
    for (int part = 0; part < 3; part++)
      write_ok(ADDR_PARAM + 16'(BASE + 112 + 4 * part), case_params[16 * 32 + 28 + part]);
    write_and_read(ADDR_PARAM + 16'(BASE + 124), 32'h5555_AAAA, data, read_first);
    if (!read_first)
      fail("write and read of one parameter word: the write was answered first");
    if (data !== case_params[16 * 32 + 31])
      fail($sformatf("read beside a write returned %h, expected the old word %h", data, case_params[16 * 32 + 31]));
    for (int part = 0; part < 4; part++)
      read_expect(ADDR_PARAM + 16'(BASE + 112 + 4 * part), part == 3 ? 32'h5555_AAAA : case_params[16 * 32 + 28 + part],
                  32'hFFFF_FFFF, "parameter bank word after the write");

    write_and_read(ADDR_CTRL, 32'h2, data, read_first);
    if (!read_first || data[1:0] != 2'b00)
      fail($sformatf("CTRL write beside a read: read first %b, read %h", read_first, data));
    read_expect(ADDR_CTRL, 32'h2, 32'h3, "CTRL after the write");
    write_ok(ADDR_CTRL, 32'h0);
  endtask

  task automatic host_framing();
    queue_random_frame(128, 1'b0);
    queue_random_frame(3, 1'b0);
    queue_random_frame(1, 1'b1);
    wait_source_empty(2000);
    wait_clk(8);
    read_expect(ADDR_FRAME_ERR, 32'h1, 32'h1, "FRAME_ERR after 128 beats without cmd_last");
    check_status(0, 1, 0, "after a framing error");
    write_ok(ADDR_FRAME_ERR, 32'h0);
    read_expect(ADDR_FRAME_ERR, 32'h1, 32'h1, "FRAME_ERR after writing 0");
    clear_frame_error();
  endtask

  task automatic run_host();
    localparam int CHANNEL = 40;
    logic [31:0] ctrl;
    logic [31:0] saved [0:15];
    logic [31:0] words [0:3];
    logic [31:0] data;
    int          first_channel;
    int          segment;
    init_tile();
    check_id();
    clear_frame_error();
    load_case("converge");
    load_images(8);
    host_stall_pct = 20;
    host_error_cases();
    host_ordering();
    host_framing();
    ctrl = case_config[3];
    sink_case_step[0] = 0;
    sink_case_step[1] = 1;
    queue_step(0);
    wait_source_empty(2000);
    check_status(0, 1, 1, "with the first step's commands");
    write_ok(ADDR_CTRL, ctrl);
    check_status(1, 0, 1, "while the first step runs");
    read_expect(ADDR_CTRL, ctrl, 32'h3, "CTRL while running");
    read_expect(ADDR_STEP_COUNT, 32'h0, 32'hFFFF_FFFF, "STEP_COUNT while the first step runs");

    // same values again while the solver reads these banks
    for (int part = 0; part < 4; part++)
      words[part] = case_params[96 * 32 + part];
    write_param_group(96, 0, words);
    check_param_group(96, 0, words, "parameter rewritten while running");
    segment = 16 * case_params[96 * 32 + 29][3:0] + 5;
    for (int half = 0; half < 2; half++)
      write_ok(ADDR_COMPL + 16'(8 * segment + 4 * half), case_compl[2 * segment + half]);
    for (int half = 0; half < 2; half++)
      read_expect(ADDR_COMPL + 16'(8 * segment + 4 * half), case_compl[2 * segment + half], 32'hFFFF_FFFF,
                  "compliance rewritten while running");

    // a stored channel refuses state writes while the step runs
    while (sink_exact_records < 1 && sink_step == 0)
      @(negedge clk);
    first_channel = sink_last_exact_channel;
    write_expect_error(ADDR_STATE + 16'(64 * first_channel), 32'hDEAD_BEEF, 4'hF, "state write while busy");
    write_expect_error(ADDR_STATE + 16'(64 * first_channel + 4), 32'hDEAD_BEEF, 4'hF, "state write while busy");
    wait_steps(1, 100000);
    poll_step_count(1);
    check_last_step(0);
    check_status(0, 0, 0, "between steps with run set");

    // between steps run is still set, so the tile is not idle
    for (int word = 0; word < 16; word++)
      read_ok(ADDR_STATE + 16'(64 * CHANNEL + 4 * word), saved[word]);
    write_expect_error(ADDR_STATE + 16'(64 * CHANNEL), 32'hDEAD_BEEF, 4'hF, "state write with run set");
    write_expect_error(ADDR_STATE + 16'(64 * CHANNEL + 4), 32'hDEAD_BEEF, 4'hF, "state write with run set");
    read_expect(ADDR_STATE + 16'(64 * CHANNEL), saved[0], 32'hFFFF_FFFF, "state word after a refused write");
    read_expect(ADDR_STATE + 16'(64 * CHANNEL + 4), saved[1], 32'hFFFF_FFFF, "state word after a refused write");

    // master cylinder capacitance of circuit 0 becomes NaN for the next step
    for (int part = 0; part < 4; part++)
      words[part] = case_params[CHANNEL * 32 + 16 + part];
    words[1] = QUIET_NAN;
    write_param_group(CHANNEL, 4, words);
    check_param_group(CHANNEL, 4, words, "parameter written between steps");
    except_step = 1;
    except_channel = CHANNEL;
    queue_step(1);
    wait_steps(2, 100000);
    poll_step_count(2);
    check_last_step(1);

    check_state(8, CHANNEL);
    for (int word = 0; word < 16; word++) begin
      read_ok(ADDR_STATE + 16'(64 * CHANNEL + 4 * word), data);
      if (data !== (word == 15 ? saved[15] | 32'h10 : saved[word]))
        fail($sformatf("channel %0d state word %0d after an error: %h, expected %h", CHANNEL, word, data,
                       word == 15 ? saved[15] | 32'h10 : saved[word]));
    end

    // stopped and idle: state writes are accepted again
    write_ok(ADDR_CTRL, 32'h0);
    check_status(0, 1, 0, "after clearing run");
    write_ok(ADDR_STATE + 16'(64 * CHANNEL), 32'h3F80_0000);
    write_ok(ADDR_STATE + 16'(64 * CHANNEL + 4), 32'h4000_0000);
    read_expect(ADDR_STATE + 16'(64 * CHANNEL), 32'h3F80_0000, 32'hFFFF_FFFF, "state write after stopping");
    read_expect(ADDR_STATE + 16'(64 * CHANNEL + 4), 32'h4000_0000, 32'hFFFF_FFFF, "state write after stopping");
  endtask

  task automatic run_fabric();
    logic [31:0] data;
    init_tile();
    sink_fixed = 1'b0;
    queue_random_frame(128, 1'b1);
    wait_source_empty(2000);
    write_ok(ADDR_CTRL, 32'h1);
    for (int access = 0; access < 40; access++)
      read_ok(ADDR_STATUS, data);
    wait_quiet_edge();
    rst_n = 1'b0;
    wait_clk(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    core_release_time = $realtime;
    wait_clk(200);
    wait_quiet_edge();
    ctl_rst_n = 1'b0;
    wait_clk(20);
    ctl_rst_n = 1'b1;
    read_settle(ADDR_CTRL, data);
    if (data[0])
      fail("run set after a core reset");
    wait_clk(2000);
    $display("fabric: %0d cycles checked", fabric_checked);
    if (fabric_checked < 3000)
      fail($sformatf("only %0d fabric cycles checked", fabric_checked));
  endtask

  // First access after a core reset: CTRL reads 0, then a write of it reads back
  task automatic first_access_after_core_reset(input logic [31:0] value);
    logic [31:0] data;
    read_settle(ADDR_CTRL, data);
    if (data[1:0] != 2'b00)
      fail($sformatf("CTRL %h after a core reset, expected 0", data));
    write_ok(ADDR_CTRL, value);
    read_expect(ADDR_CTRL, value, 32'h3, "CTRL written after a core reset");
    write_ok(ADDR_CTRL, 32'h0);
  endtask

  task automatic run_core_reset();
    logic [31:0] ctrl;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int          left;
    int          accepts;
    init_tile();
    clear_frame_error();
    load_case("converge");
    load_images(8);
    ctrl = case_config[3];

    // reset in the middle of the first step's commands, before any step ran
    source_noise = 1'b1;
    source_valid_pct = 30;
    queue_step(0);
    while (source_accepted < 40)
      @(negedge clk);
    if (!cmd_valid)
      @(negedge clk);
    rst_n = 1'b0;
    wait_clk(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    core_release_time = $realtime;
    first_access_after_core_reset(32'h2);
    source_valid_pct = 100;
    wait_source_empty(4000);
    check_status(0, 1, 0, "after the dropped end of a frame");
    read_expect(ADDR_FRAME_ERR, 32'h0, 32'h1, "FRAME_ERR after the dropped end of a frame");
    sink_case_step[0] = 0;
    sink_case_step[1] = 1;
    queue_step(0);
    wait_source_empty(4000);
    check_status(0, 1, 1, "after a whole frame");
    write_ok(ADDR_CTRL, ctrl);
    wait_steps(1, 100000);
    poll_step_count(1);
    check_last_step(0);

    // reset during the second step: mid record, mid frame, a read outstanding
    sink_ready_pct = 60;
    queue_step(1);
    while (sink_step == 1 && sink_records < 3)
      @(negedge clk);
    source_valid_pct = 20;
    queue_step(0);
    while (source_queue.size() > 100)
      @(negedge clk);
    sink_hold = 1'b1;
    while (sink_beat == 0 || !prs_valid)
      @(negedge clk);
    left = source_queue.size();
    if (left < 2 || left > 126 || sink_step != 1)
      fail($sformatf("core reset scenario not reached: %0d beats left, step %0d", left, sink_step));
    accepts = host_accepts;
    fork
      host_read(ADDR_STATUS, data, resp, done);
      begin
        wait (host_accepts != accepts);
        host_cycle();
        rst_n = 1'b0;
      end
    join
    if (!done || resp != SLVERR)
      fail($sformatf("read outstanding at a core reset: done %b response %b, expected SLVERR", done, resp));
    sink_hold = 1'b0;
    wait_ctl(10);
    read_expect_error(ADDR_CTRL, 1'b0, "CTRL read during a core reset");
    write_expect_error(ADDR_CTRL, ctrl, 4'hF, "CTRL write during a core reset");
    write_expect_error(ADDR_PARAM + 16'(124), 32'h1234_5678, 4'hF, "parameter write during a core reset");
    while (core_reset_edges < 60)
      @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
    first_access_after_core_reset(32'h1);
    read_expect(ADDR_PARAM + 16'(124), case_params[31], 32'hFFFF_FFFF, "parameter word after a refused write");
    read_expect(ADDR_STEP_COUNT, 32'h0, 32'hFFFF_FFFF, "STEP_COUNT after a core reset");

    // the rest of the interrupted frame is dropped, the next one is step 0
    source_valid_pct = 100;
    wait_source_empty(4000);
    sink_case_step[0] = -1;
    sink_fixed = ctrl[1];
    queue_step(1);
    wait_source_empty(4000);
    check_status(0, 1, 1, "after a whole frame");
    write_ok(ADDR_CTRL, ctrl);
    wait_steps(1, 100000);
    poll_step_count(1);
    check_last_step(0);
    read_expect(ADDR_FRAME_ERR, 32'h0, 32'h1, "FRAME_ERR after the core reset");
  endtask

  task automatic run_ctl_reset();
    logic [31:0] ctrl;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int          accepts;
    init_tile();
    clear_frame_error();
    load_case("converge");
    load_images(8);
    ctrl = case_config[3];
    for (int step = 0; step < case_steps; step++) begin
      sink_case_step[step] = step;
      queue_step(step);
    end
    write_ok(ADDR_CTRL, ctrl);

    // read outstanding when the control reset comes
    while (sink_total < 20)
      @(negedge clk);
    accepts = host_accepts;
    fork
      host_read(ADDR_PARAM + 16'(64 * 128), data, resp, done);
      begin
        wait (host_accepts != accepts);
        host_cycle();
        ctl_rst_n = 1'b0;
        host_abort = 1'b1;
      end
    join
    host_abort = 1'b0;
    wait_ctl(4);
    axi_arvalid = 1'b1;
    axi_araddr = ADDR_CTRL;
    axi_awvalid = 1'b1;
    axi_awaddr = ADDR_CTRL;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h0;
    axi_wstrb = 4'hF;
    wait_ctl(2);
    host_drop();
    wait_ctl(1);
    wait_quiet_edge();
    ctl_rst_n = 1'b1;
    read_expect(ADDR_CTRL, ctrl, 32'h3, "first access after a control reset");
    read_expect(ADDR_STEP_COUNT, 32'h0, 32'hFFFF_FFFF, "STEP_COUNT during the first step");

    // write outstanding when the control reset comes, during the second step
    while (sink_step < 1 || sink_records < 10)
      @(negedge clk);
    accepts = host_accepts;
    fork
      host_write(ADDR_CTRL, ctrl, 4'hF, resp, done);
      begin
        wait (host_accepts != accepts);
        host_cycle();
        ctl_rst_n = 1'b0;
        host_abort = 1'b1;
      end
    join
    host_abort = 1'b0;
    wait_ctl(7);
    wait_quiet_edge();
    ctl_rst_n = 1'b1;
    write_ok(ADDR_FRAME_ERR, 32'h1);
    read_expect(ADDR_CTRL, ctrl, 32'h3, "CTRL after a control reset");

    wait_steps(case_steps, 100000);
    poll_step_count(case_steps);
    check_last_step(case_steps - 1);
    check_state(8, -1);
  endtask

  // RANDOM TRAFFIC
  task automatic random_host_access();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    logic [15:0] addr;
    case ($urandom_range(6))
      0: host_write(ADDR_CTRL, $urandom_range(3), 4'hF, resp, done);
      1: host_read(16'(4 * $urandom_range(5)), data, resp, done);
      2: host_write(ADDR_PARAM + 16'(4 * $urandom_range(4095)), $urandom, 4'hF, resp, done);
      3: host_read(ADDR_STATE + 16'(4 * $urandom_range(6143)), data, resp, done);
      4: host_write(ADDR_STATE + 16'(4 * $urandom_range(2047)), $urandom, 4'hF, resp, done);
      5: host_write(ADDR_FRAME_ERR, 32'h1, 4'(1 << $urandom_range(4)), resp, done);
      default: begin
        addr = 16'($urandom);
        host_read(addr, data, resp, done);
      end
    endcase
  endtask

  task automatic random_traffic(input int cycles);
    int stop;
    stop = clk_count + cycles;
    sink_mode_check = 1'b0;
    source_valid_pct = 30 + $urandom_range(70);
    sink_ready_pct = 10 + $urandom_range(90);
    for (int frame = 0; frame < 4; frame++)
      queue_random_frame($urandom_range(3) == 0 ? 1 + $urandom_range(140) : 128, 1'b1);
    while (clk_count < stop)
      random_host_access();
  endtask

  task automatic both_resets_at_minimum();
    int          beats;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    random_traffic(500 + $urandom_range(3000));
    write_ok(ADDR_CTRL, 32'h3);
    fork
      host_read(ADDR_PARAM + 16'(4 * $urandom_range(4095)), data, resp, done);
      begin
        wait_clk($urandom_range(20));
        wait_quiet_edge();
        rst_n = 1'b0;
        ctl_rst_n = 1'b0;
        host_abort = 1'b1;
        source_flush = 1'b1;
        wait_clk(CORE_RESET_CYCLES);
        rst_n = 1'b1;
        core_release_time = $realtime;
        wait_clk(16 - CORE_RESET_CYCLES);
        ctl_rst_n = 1'b1;
      end
    join
    host_abort = 1'b0;
    beats = sink_beats;
    first_access_after_core_reset(32'h2);
    read_expect(ADDR_STATUS, 32'h2, 32'hF, "STATUS after both resets");
    read_expect(ADDR_STEP_COUNT, 32'h0, 32'hFFFF_FFFF, "STEP_COUNT after both resets");
    clear_frame_error();

    // the first whole frame after a core reset is dropped, the second is kept
    source_valid_pct = 100;
    queue_random_frame(128, 1'b1);
    wait_source_empty(1000);
    check_status(0, 1, 0, "after the first frame following a core reset");
    queue_random_frame(128, 1'b1);
    wait_source_empty(1000);
    check_status(0, 1, 1, "after the second frame following a core reset");
    read_expect(ADDR_FRAME_ERR, 32'h0, 32'h1, "FRAME_ERR after two whole frames");
    if (sink_beats != beats)
      fail($sformatf("%0d pressure beats after both resets with no step run", sink_beats - beats));

    // leave buffer 0 empty again for the next round
    wait_quiet_edge();
    rst_n = 1'b0;
    wait_clk(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    core_release_time = $realtime;
    sink_mode_check = 1'b1;
  endtask

  // Parameter word 31 of channel 0 is not used by the solver
  localparam logic [15:0] SWEEP_ADDR = ADDR_PARAM + 16'd124;

  task automatic sweep_prepare(input logic [31:0] top);
    for (int part = 0; part < 3; part++)
      write_settle(ADDR_PARAM + 16'(112 + 4 * part), case_params[28 + part]);
    write_settle(SWEEP_ADDR, top);
    for (int part = 0; part < 3; part++)
      write_ok(ADDR_PARAM + 16'(112 + 4 * part), case_params[28 + part]);
  endtask

  task automatic reset_during_transfer(input bit control, input bit write, input int offset, output int length);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] check_value;
    logic [31:0] interrupted;
    logic [1:0]  resp;
    bit          done;
    int          start;
    old_value = $urandom;
    new_value = ~old_value;
    sweep_prepare(old_value);
    host_cycle();
    host_edge_time = $realtime;
    start = clk_count;
    fork
      begin
        if (write)
          host_write(SWEEP_ADDR, new_value, 4'hF, resp, done);
        else
          host_read(SWEEP_ADDR, interrupted, resp, done);
      end
      if (offset >= 0) begin
        repeat (offset) @(negedge clk);
        if (control) begin
          ctl_rst_n = 1'b0;
          host_abort = 1'b1;
          wait_clk(16);
          ctl_rst_n = 1'b1;
              end else begin
          rst_n = 1'b0;
          wait_clk(CORE_RESET_CYCLES);
          rst_n = 1'b1;
          core_release_time = $realtime;
        end
      end
    join
    host_abort = 1'b0;
    length = host_response_edge - start;

    if (offset >= 0) begin
      if (!control && !done)
        fail($sformatf("core reset %0d cycles into a transfer: no response", offset));
      if (done && resp != OKAY && resp != SLVERR)
        fail($sformatf("response %b to a transfer cut by a reset", resp));
      if (control)
        read_ok(SWEEP_ADDR, data);
      else
        read_settle(SWEEP_ADDR, data);
      if (write) begin
        if (done && resp == OKAY && data !== new_value)
          fail($sformatf("%s reset %0d cycles into a write answered OKAY: word %h, expected %h",
                         control ? "control" : "core", offset, data, new_value));
        if (!(done && resp == OKAY) && data !== old_value && data !== new_value)
          fail($sformatf("%s reset %0d cycles into a write: word %h, neither old %h nor new %h",
                         control ? "control" : "core", offset, data, old_value, new_value));
      end else if (data !== old_value) begin
        fail($sformatf("first read after a %s reset %0d cycles into a read: %h, expected %h",
                       control ? "control" : "core", offset, data, old_value));
      end
      if (!write && done && resp == OKAY && interrupted !== old_value)
        fail($sformatf("%s reset %0d cycles into a read answered OKAY: %h, expected %h",
                       control ? "control" : "core", offset, interrupted, old_value));

      // a later access works and nothing is replayed afterwards
      check_value = $urandom;
      sweep_prepare(check_value);
      read_expect(SWEEP_ADDR, check_value, 32'hFFFF_FFFF, "parameter word after a reset in a transfer");
      write_ok(ADDR_CTRL, 32'h2);
      read_expect(ADDR_CTRL, 32'h2, 32'h3, "CTRL after a reset in a transfer");
      write_ok(ADDR_CTRL, 32'h0);
      wait_ctl(12);
      read_expect(SWEEP_ADDR, check_value, 32'hFFFF_FFFF, "parameter word some cycles later");
    end
  endtask

  task automatic run_reset_lengths();
    int write_length;
    int read_length;
    int length;
    source_noise = 1'b1;
    init_tile();
    load_case("converge");
    for (int round = 0; round < 2; round++)
      both_resets_at_minimum();

    reset_during_transfer(1'b0, 1'b1, -1, write_length);
    reset_during_transfer(1'b0, 1'b0, -1, read_length);
    $display("host transfer: write %0d, read %0d clk cycles", write_length, read_length);
    for (int control = 0; control < 2; control++) begin
      for (int offset = 0; offset <= write_length + 2; offset++)
        reset_during_transfer(control[0], 1'b1, offset, length);
      for (int offset = 0; offset <= read_length + 2; offset++)
        reset_during_transfer(control[0], 1'b0, offset, length);
    end
  endtask

  task automatic pulse_core_reset();
    wait_quiet_edge();
    rst_n = 1'b0;
    wait_clk(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    core_release_time = $realtime;
    wait_ctl(SETTLE_WINDOW);
  endtask

  task automatic pulse_control_reset();
    wait_quiet_edge();
    ctl_rst_n = 1'b0;
    wait_clk(16);
    ctl_rst_n = 1'b1;
    wait_ctl(16);
  endtask

  // Each reset clears the request toggles, so the counts below restart at every reset.
  task automatic run_replay();
    logic [31:0] data;
    init_tile();

    // one request, the write of run, then a core reset
    write_ok(ADDR_CTRL, 32'h1);
    wait_ctl(4);
    pulse_core_reset();
    read_expect(ADDR_CTRL, 32'h0, 32'h3, "CTRL after a core reset that followed the write of run");

    // three requests, the last clears FRAME_ERR, then a framing error and a control reset
    write_ok(ADDR_CTRL, 32'h3);
    write_ok(ADDR_FRAME_ERR, 32'h1);
    source_queue.push_back({1'b1, random_beat()});
    source_queue.push_back({1'b1, random_beat()});
    wait_source_empty(200);
    wait_clk(8);
    pulse_control_reset();
    read_expect(ADDR_FRAME_ERR, 32'h1, 32'h1, "FRAME_ERR after a control reset that followed its clearing");
    read_expect(ADDR_CTRL, 32'h3, 32'h3, "CTRL after a control reset");

    // three requests, the last writes CTRL, then a control reset
    write_ok(ADDR_CTRL, 32'h1);
    wait_ctl(4);
    pulse_control_reset();
    read_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL after a control reset that followed its write");

    // one request, a read, before each reset
    pulse_core_reset();
    read_ok(ADDR_STEP_COUNT, data);
    wait_ctl(4);
    pulse_control_reset();
    read_expect(ADDR_CTRL, 32'h0, 32'h3, "CTRL at the end");
    read_expect(ADDR_STEP_COUNT, 32'h0, 32'hFFFF_FFFF, "STEP_COUNT at the end");
  endtask

  // CURVE REWRITE
  localparam int CIRCUIT_WORDS = 6;        // five pressures and the pass in which the check valves settle
  localparam int REWRITE_CYCLES = 40000;

  task automatic load_rewrite(input string name);
    string folder;
    int    lines;
    rewrite_name = name;
    folder = {"tests/cases/", name, "/"};
    expect_file({folder, "rewrite.hex"}, 40);
    $readmemh({folder, "rewrite.hex"}, rewrite_config);
    rewrite_pairs = rewrite_config[1] * rewrite_config[1];
    lines = rewrite_config[0] * 2 * rewrite_pairs * CIRCUIT_WORDS;
    if (rewrite_config[0] < 1 || rewrite_config[0] > 32 || rewrite_pairs < 1 || rewrite_pairs > 9
        || rewrite_config[2] > 15) begin
      fail($sformatf("case %s: %0d channels, %0d versions, segment %0d", name, rewrite_config[0],
                     rewrite_config[1], rewrite_config[2]));
      return;
    end
    expect_file({folder, "circuits.hex"}, lines);
    $readmemh({folder, "circuits.hex"}, rewrite_circuits, 0, lines - 1);
    rewrite_records = 0;
    rewrite_changed = 0;
    rewrite_misfits = 0;
    rewrite_misfit_list = "";
    $display("case %s: %0d channels, %0d versions of segment %0d", name, rewrite_config[0], rewrite_config[1],
             rewrite_config[2]);
  endtask

  // The workload's images, with every wheel on curve 0
  task automatic load_rewrite_images(input bit with_params);
    logic [31:0] word;
    for (int channel = 0; channel < rewrite_config[0]; channel++) begin
      if (with_params) begin
        for (int index = 0; index < 32; index++) begin
          word = case_params[channel * 32 + index];
          if (index == 29)
            word[15:0] = 16'h0;
          write_ok(ADDR_PARAM + 16'(128 * channel + 4 * index), word);
        end
      end
      for (int index = 0; index < 16; index++)
        write_ok(ADDR_STATE + 16'(64 * channel + 4 * index), case_state[channel * 16 + index]);
    end
    for (int wheel = 0; wheel < 4; wheel++)
      for (int half = 0; half < 32; half++)
        write_ok(ADDR_COMPL + 16'(2048 * wheel + 4 * half), rewrite_config[8 + half]);
  endtask

  function automatic bit rewrite_header_fits(input int channel, input logic [31:0] header, input int fits [0:1]);
    int settled [0:1];
    int last;
    for (int first = 0; first < rewrite_pairs; first++) begin
      for (int second = 0; second < rewrite_pairs; second++) begin
        if (!fits[0][first] || !fits[1][second])
          continue;
        settled[0] = rewrite_circuits[(channel * 2 * rewrite_pairs + first) * CIRCUIT_WORDS + 5];
        settled[1] = rewrite_circuits[((channel * 2 + 1) * rewrite_pairs + second) * CIRCUIT_WORDS + 5];
        last = settled[0] > settled[1] ? settled[0] : settled[1];
        if (header[10:8] == (last > 4 ? 4 : last) && header[11] == (last <= 4) && header[13:12] == 2'b00)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A circuit fits a pair of versions when its five pressures are that pair's
  task automatic rewrite_check_record(input int channel);
    logic [31:0] words [0:11];
    int          fits [0:1];
    int          base;
    bit          same;
    bit          misfit;
    string       text;
    rewrite_records++;
    for (int index = 0; index < 12; index++)
      words[index] = sink_record[index / 4][32 * (index % 4) +: 32];

    misfit = 1'b0;
    text = "";
    for (int c = 0; c < 2; c++) begin
      fits[c] = 0;
      for (int pair = 0; pair < rewrite_pairs; pair++) begin
        base = ((channel * 2 + c) * rewrite_pairs + pair) * CIRCUIT_WORDS;
        same = 1'b1;
        for (int node = 0; node < 5; node++)
          same &= words[1 + 5 * c + node] === rewrite_circuits[base + node];
        fits[c][pair] = same;
      end
      if (fits[c] == 0) begin
        misfit = 1'b1;
        text = {text, $sformatf(" circuit %0d %h %h %h %h %h", c, words[1 + 5 * c], words[2 + 5 * c],
                                words[3 + 5 * c], words[4 + 5 * c], words[5 + 5 * c])};
      end else if (!fits[c][0]) begin
        rewrite_changed++;
      end
    end
    if (!misfit && !rewrite_header_fits(channel, words[0], fits)) begin
      misfit = 1'b1;
      text = $sformatf(" header %h", words[0]);
    end

    if (misfit) begin
      rewrite_misfits++;
      rewrite_misfit_list = {rewrite_misfit_list, $sformatf(" %0d", channel)};
      $display("%s channel %0d fits no choice of versions:%s", rewrite_name, channel, text);
    end
  endtask

  // Rounds of writes, each over wheels 0 to 3, alternate between the two words
  task automatic rewrite_step();
    int start;
    int round;
    int word;
    sink_fixed = 1'b0;
    queue_step(0);
    wait_source_empty(2000);
    rewrite_channels = rewrite_config[0];
    write_ok(ADDR_CTRL, rewrite_config[3]);
    start = clk_count;
    for (round = 0; rewrite_records < rewrite_channels; round++) begin
      word = 4 + 2 * (round % 2);
      for (int wheel = 0; wheel < 4; wheel++)
        for (int half = 0; half < 2; half++)
          write_ok(ADDR_COMPL + 16'(2048 * wheel + 8 * rewrite_config[2] + 4 * half), rewrite_config[word + half]);
      if (clk_count - start > REWRITE_CYCLES) begin
        fail($sformatf("%s: %0d of %0d records after %0d cycles", rewrite_name, rewrite_records, rewrite_channels,
                       REWRITE_CYCLES));
        break;
      end
    end
    rewrite_channels = 0;

    for (int wheel = 0; wheel < 4; wheel++)
      for (int half = 0; half < 2; half++)
        read_expect(ADDR_COMPL + 16'(2048 * wheel + 8 * rewrite_config[2] + 4 * half), rewrite_config[word + half],
                    32'hFFFF_FFFF, "segment word after the last rewrite");
    $display("%s: %0d rounds of writes, %0d circuits took a written word, %0d channels fit no choice", rewrite_name,
             round, rewrite_changed, rewrite_misfits);
    if (rewrite_changed == 0)
      fail($sformatf("%s: no circuit took a written word", rewrite_name));
  endtask

  // Misfits are reported after both steps, so that one run shows both.
  task automatic run_curve_rewrite();
    string report;
    init_tile();
    load_case("workload");
    report = "";
    for (int index = 0; index < 2; index++) begin
      if (index > 0) begin
        pulse_core_reset();
        source_queue.push_back({1'b1, random_beat()});
        wait_source_empty(100);
      end
      load_rewrite(index == 0 ? "rewrite_terms" : "rewrite_search");

      // the parameter banks keep their contents through the core reset
      load_rewrite_images(index == 0);
      rewrite_step();
      if (rewrite_misfits > 0)
        report = {report, $sformatf(" %s: %0d of %0d channels fit no choice of versions (channels%s);", rewrite_name,
                                    rewrite_misfits, rewrite_records, rewrite_misfit_list)};
    end
    if (report != "")
      fail({"curve rewritten while running:", report});
  endtask

  // MAIN
  initial begin
    int limit_us;
    $timeformat(-9, 3, " ns", 0);
    for (int channel = 0; channel < 128; channel++)
      exact_channel[channel] = 1'b1;
    for (int step = 0; step < 16; step++) begin
      sink_case_step[step] = -1;
      sink_nonconv[step] = 0;
      sink_errors[step] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    fabric_on = test_name == "fabric";
    case (test_name)
      "workload", "converge", "edge", "host": limit_us = 1500;
      "backpressure", "core_reset", "ctl_reset": limit_us = 2000;
      default: limit_us = 1000;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0d us", test_name, limit_us));
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_case("workload", 1'b1);
      "converge": run_case("converge", 1'b0);
      "edge": run_case("edge", 1'b0);
      "backpressure": run_backpressure();
      "host": run_host();
      "fabric": run_fabric();
      "core_reset": run_core_reset();
      "ctl_reset": run_ctl_reset();
      "reset_lengths": run_reset_lengths();
      "replay": run_replay();
      "curve_rewrite": run_curve_rewrite();
      default: fail({"unknown test ", test_name});
    endcase

    wait_clk(4);
    $display("%s: %0d records, %0d command beats, %0d fabric cycles checked, %0.1f us", test_name, sink_total,
             source_accepted, fabric_checked, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
