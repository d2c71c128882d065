// Load unit: channel order, bank reads, valve positions and the next-channel buffer.
module chan_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         step_start,
  input  logic         step_parity,

  output logic         st_rd_en,
  output logic [6:0]   st_rd_addr,
  output logic [4:0]   st_select,    // state lane A, words 12 to 15
  input  logic [31:0]  st_word,
  output logic         prm_en,
  output logic [7:0]   prm_addr,
  output logic [4:0]   prm_select,   // parameter lane B, word 29
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  prm_word,     // slew limit
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   cmd_rd_en,
  output logic [6:0]   cmd_rd_addr,
  input  logic [127:0] cmd_beat,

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
  logic [7:0]   lead;
  logic [7:0]   slew;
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
      lead <= {lead[6:0], chan_start};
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
  assign cmd_rd_en = chan_start ? (step_parity ? 4'b1010 : 4'b0101) : 4'b0000;
  assign cmd_rd_addr = nb_channel;

  assign codes = cmd_beat[127:96];

  // LANE TURNS
  // Word 29 comes in the third cycle, while half 1 is in the read registers.
  // Words 15 and 12 to 14 wait until the sixth to ninth cycles, because the
  // compliance unit takes lane A in the third and fourth and the conductance
  // unit in the fifth.
  assign prm_select = lead[0] ? 5'b1_1101 : 5'b0;

  always_comb begin
    st_select = 5'b0;
    if (lead[3]) begin
      st_select = 5'b1_1111;
    end else if (lead[4]) begin
      st_select = 5'b1_1100;
    end else if (lead[5]) begin
      st_select = 5'b1_1101;
    end else if (lead[6]) begin
      st_select = 5'b1_1110;
    end
  end

  always_ff @(posedge clk) begin
    if (lead[1]) begin
      slew <= prm_word[23:16];
    end
  end

  clk_gate u_misc_gate (
    .clk     (clk),
    .en      (lead[4]),
    .test_en (scan_en),
    .gclk    (misc_clk)
  );

  always_ff @(posedge misc_clk) begin
    nb_misc <= st_word;
  end

  // VALVE POSITIONS
  // Four bytes a cycle, state words 12 to 14 from lane A, shifted in from
  // the top.
  always_comb begin
    command = '0;
    for (int k = 0; k < 3; k++) begin
      command |= {32{lead[5 + k]}} & cmd_beat[32 * k +: 32];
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

    assign low = 10'd256 + 10'(st_word[8*b +: 8]) - 10'(slew);
    assign high = 10'd256 + 10'(st_word[8*b +: 8]) + 10'(slew);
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
    .en      (|lead[7:5]),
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
