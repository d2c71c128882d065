// Load unit: channel order, bank reads, valve positions and the next-channel buffer.
module chan_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         step_start,
  input  logic         step_parity,

  output logic         st_rd_en,
  output logic [6:0]   st_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] st_rd_data,   // words 12 to 15
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         prm_en,
  output logic [7:0]   prm_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] prm_rdata,    // slew limit of word 29
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   cmd_rd_en,
  output logic [6:0]   cmd_rd_addr,
  input  logic [255:0] cmd_rd_data,

  output logic         nb_valid,
  output logic [6:0]   nb_channel,
  output logic [95:0]  nb_pos,
  output logic [31:0]  nb_misc,
  input  logic [4:0]   nb_rd_pair,
  output logic [63:0]  nb_rd_data,
  input  logic         nb_take,

  output logic         chan_start,   // pulse: the channel's first bank reads
  output logic [31:0]  codes,        // command bytes 12 to 15 of the channel
  input  logic         prm_half,     // parameter half that cond_unit reads next
  input  logic         cond_done,    // with the last buffer write
  input  logic [4:0]   buf_rd_pair,
  input  logic         buf_wr_en,
  input  logic [5:0]   buf_wr_word,
  input  logic [31:0]  buf_wr_data
);

  logic         pending;
  logic         computing;
  logic [4:0]   lead;
  logic [7:0]   slew;
  logic [2:0]   chunk_select;
  logic [31:0]  previous;
  logic [31:0]  command;
  logic [31:0]  chunk;
  logic         position_clk;
  logic         misc_clk;

  // CHANNEL ORDER
  // Channels are prepared one at a time into the single buffer, from the cycle
  // after the previous one was taken.
  assign chan_start = pending && !computing && !nb_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      computing <= 1'b0;
      nb_valid <= 1'b0;
    end else begin
      if (step_start) begin
        pending <= 1'b1;
      end else if (nb_take && nb_channel == 7'd127) begin
        pending <= 1'b0;
      end
      if (chan_start) begin
        computing <= 1'b1;
      end else if (cond_done) begin
        computing <= 1'b0;
      end
      if (cond_done) begin
        nb_valid <= 1'b1;
      end else if (nb_take) begin
        nb_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      nb_channel <= '0;
    end else if (nb_take) begin
      nb_channel <= nb_channel + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= '0;
    end else begin
      lead <= {lead[3:0], chan_start};
    end
  end

  // BANK READS
  // State and parameter banks are read in every cycle of the computation, so
  // the data stay valid and no host write can split a bank word in between.
  // The first parameter read takes half 1, for word 29 and the pedal scale of
  // circuit 1.
  assign st_rd_en = chan_start || computing;
  assign st_rd_addr = nb_channel;
  assign prm_en = chan_start || computing;
  assign prm_addr = {nb_channel, chan_start || prm_half};
  assign cmd_rd_en = chan_start ? (step_parity ? 4'b1100 : 4'b0011) : 4'b0000;
  assign cmd_rd_addr = nb_channel;

  assign codes = step_parity ? cmd_rd_data[255:224] : cmd_rd_data[127:96];

  always_ff @(posedge clk) begin
    if (lead[1]) begin
      slew <= prm_rdata[439:432];
    end
  end

  clk_gate u_misc_gate (
    .clk     (clk),
    .en      (lead[1]),
    .test_en (scan_en),
    .gclk    (misc_clk)
  );

  always_ff @(posedge misc_clk) begin
    nb_misc <= st_rd_data[511:480];
  end

  // VALVE POSITIONS
  // Four bytes a cycle, state words 12 to 14, shifted in from the top.
  assign chunk_select = {lead[4], lead[3], lead[2]};

  always_comb begin
    previous = '0;
    command = '0;
    for (int k = 0; k < 3; k++) begin
      previous |= {32{chunk_select[k]}} & st_rd_data[384 + 32 * k +: 32];
      command |= {32{chunk_select[k] && !step_parity}} & cmd_rd_data[32 * k +: 32];
      command |= {32{chunk_select[k] && step_parity}} & cmd_rd_data[128 + 32 * k +: 32];
    end
  end

  // pos + clamp(cmd - pos, -slew, slew), as cmd clamped to [pos - slew, pos + slew];
  // the bounds are offset by 256 so that they compare unsigned.
  for (genvar b = 0; b < 4; b++) begin : g_slew
    logic [9:0] low;
    logic [9:0] high;
    logic [9:0] target;
    logic       below;
    logic       above;
    /* verilator lint_off UNUSEDSIGNAL */
    logic       low_equal;
    logic       high_equal;
    /* verilator lint_on UNUSEDSIGNAL */

    assign low = 10'd256 + 10'(previous[8*b +: 8]) - 10'(slew);
    assign high = 10'd256 + 10'(previous[8*b +: 8]) + 10'(slew);
    assign target = 10'd256 + 10'(command[8*b +: 8]);

    magnitude_compare #(.WIDTH(10)) u_below (
      .x       (low),
      .y       (target),
      .greater (below),
      .equal   (low_equal)
    );

    magnitude_compare #(.WIDTH(10)) u_above (
      .x       (target),
      .y       (high),
      .greater (above),
      .equal   (high_equal)
    );

    assign chunk[8*b +: 8] = below ? low[7:0] : (above ? high[7:0] : target[7:0]);
  end

  clk_gate u_position_gate (
    .clk     (clk),
    .en      (|lead[4:2]),
    .test_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk) begin
    nb_pos <= {chunk, nb_pos[95:32]};
  end

  // NEXT-CHANNEL BUFFER
  // The front end reads the buffer while it builds the channel, the sequencer
  // once it is valid.
  coefficient_buffer u_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (buf_wr_en),
    .wr_word (buf_wr_word),
    .wr_data (buf_wr_data),
    .rd_pair (nb_valid ? nb_rd_pair : buf_rd_pair),
    .rd_data (nb_rd_data)
  );

endmodule
