// Compliance unit: binary search of the four caliper curves at the previous pressures.
module compl_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,        // pulse with the channel's first bank reads
  output logic [4:0]   st_select_a,
  output logic [4:0]   st_select_b,
  input  logic [31:0]  st_word_a,
  input  logic [31:0]  st_word_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  prm_word,     // word 29, the curves
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   cap_read,     // read the found segment of wheel w
  output logic [3:0]   cmp_en,
  output logic [31:0]  cmp_addr,
  output logic [3:0]   cmp_half,     // capacitance half on lane w next cycle
  input  logic [127:0] cmp_lane
);

  // Start is in the cycle of the half-1 parameter read, so parameter word 29
  // arrives two cycles later; the search then takes four reads, three cycles apart.
  logic [1:0]  lead;
  logic [11:0] search;
  logic [3:0]  step;
  logic [15:0] curves;
  logic [3:0]  segment [4];
  logic [3:0]  probe [4];
  logic [31:0] pressure [4];
  logic [63:0] circuit0;         // wheels 0 and 1
  logic [63:0] circuit1;
  logic        circuit0_clk;
  logic        circuit1_clk;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= '0;
      search <= '0;
      cmp_half <= '0;
    end else begin
      lead <= {lead[0], start};
      search <= {search[10:0], lead[1]};
      cmp_half <= cap_read;
    end
  end

  always_comb begin
    step = 4'd0;
    if (search[0] || search[2]) begin
      step = 4'd8;
    end else if (search[3] || search[5]) begin
      step = 4'd4;
    end else if (search[6] || search[8]) begin
      step = 4'd2;
    end else if (search[9] || search[11]) begin
      step = 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lead[1]) begin
      curves <= prm_word[15:0];
    end
  end

  // CALIPER PRESSURES
  // Wheel w is caliper 1 + w mod 2 of circuit w / 2, pressure word 5 (w / 2) + 1 + w mod 2.
  // They are taken from the state lanes in the third and fourth cycles, before
  // the conductance unit needs the lanes.
  always_comb begin
    st_select_a = 5'b0;
    st_select_b = 5'b0;
    if (lead[0]) begin
      st_select_a = 5'b1_0001;
      st_select_b = 5'b1_0010;
    end else if (lead[1]) begin
      st_select_a = 5'b1_0110;
      st_select_b = 5'b1_0111;
    end
  end

  clk_gate #(.DRIVE(1)) u_circuit0_gate (
    .clk     (clk),
    .en      (lead[1]),
    .test_en (scan_en),
    .gclk    (circuit0_clk)
  );

  clk_gate #(.DRIVE(1)) u_circuit1_gate (
    .clk     (clk),
    .en      (search[0]),
    .test_en (scan_en),
    .gclk    (circuit1_clk)
  );

  always_ff @(posedge circuit0_clk) begin
    circuit0 <= {st_word_b, st_word_a};
  end

  always_ff @(posedge circuit1_clk) begin
    circuit1 <= {st_word_b, st_word_a};
  end

  assign pressure[0] = circuit0[31:0];
  assign pressure[1] = circuit0[63:32];
  assign pressure[2] = circuit1[31:0];
  assign pressure[3] = circuit1[63:32];

  // key(p_lo) <= key(pn) in sign and magnitude: a negative start is below a
  // positive pressure (-0 below +0), and two negatives compare reversed.
  for (genvar w = 0; w < 4; w++) begin : g_wheel
    logic [31:0] start_pressure;
    logic        above;
    logic        level;
    logic        below_or_equal;

    assign start_pressure = cmp_lane[32*w +: 32];

    magnitude_compare #(.WIDTH(31)) u_compare (
      .x       (start_pressure[30:0]),
      .y       (pressure[w][30:0]),
      .greater (above),
      .equal   (level)
    );

    always_comb begin
      case ({start_pressure[31], pressure[w][31]})
        2'b00:   below_or_equal = !above;
        2'b11:   below_or_equal = above || level;
        2'b10:   below_or_equal = 1'b1;
        default: below_or_equal = 1'b0;
      endcase
    end

    assign probe[w] = segment[w] | step;

    always_ff @(posedge clk) begin
      if (lead[1]) begin
        segment[w] <= '0;
      end else if ((search[2] || search[5] || search[8] || search[11]) && below_or_equal) begin
        segment[w] <= probe[w];
      end
    end

    assign cmp_en[w] = search[0] || search[3] || search[6] || search[9] || cap_read[w];
    assign cmp_addr[8*w +: 8] = {curves[4*w +: 4], cap_read[w] ? segment[w] : probe[w]};
  end

  found : assert property (@(posedge clk) disable iff (!rst_n) cap_read == '0 || (lead == '0 && search == '0));

endmodule
