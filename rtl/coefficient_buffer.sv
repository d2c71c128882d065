// Next-channel coefficient buffer, 58 words with one write port and a pair read port.
module coefficient_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [5:0]  wr_word,
  input  logic [31:0] wr_data,
  input  logic [4:0]  rd_pair,
  output logic [63:0] rd_data     // pair rd_pair, registered
);

  localparam int WORDS = 58;

  logic [31:0] word [WORDS];
  logic [63:0] pair_data;

  // WORDS
  // ASAP7 has no enable flip-flop, so each word has its own clock gate.
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        word_clk;
    logic [31:0] value;

    clk_gate u_gate (
      .clk     (clk),
      .en      (wr_en && wr_word == 6'(w)),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= wr_data;
    end

    assign word[w] = value;
  end

  // PAIR READ
  // An AND-OR of decoded selects maps to far fewer cells than a mux tree.
  always_comb begin
    pair_data = '0;
    for (int p = 0; p < WORDS / 2; p++) begin
      pair_data |= {64{rd_pair == 5'(p)}} & {word[2*p+1], word[2*p]};
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= pair_data;
  end

endmodule
