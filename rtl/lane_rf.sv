// Lane register file of 96 clock-gated words with three read ports.
module lane_rf (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ld_valid,
  input  logic [4:0]  ld_pair,
  input  logic [63:0] ld_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [22:0] rd_select_a,
  input  logic [22:0] rd_select_b,
  input  logic [22:0] rd_select_c,
  output logic [31:0] rd_data_a,
  output logic [31:0] rd_data_b,
  output logic [31:0] rd_data_c
);

  localparam int WORDS = 96;
  localparam logic [31:0] ONE = 32'h3F80_0000;

  logic [31:0] word [WORDS];
  logic [31:0] even_bus;
  logic [31:0] odd_bus;

  // WRITE BUSES
  // Loads and write-backs never meet, so the load simply takes the buses.
  assign even_bus = ld_valid ? ld_data[31:0] : wr_data;
  assign odd_bus = ld_valid ? ld_data[63:32] : wr_data;

  // WORDS
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic load_hit;
    logic write_hit;
    logic gclk;
    logic [31:0] value;

    if (w < 64) begin : g_load
      assign load_hit = ld_valid && ld_pair == 5'(w / 2);
    end else begin : g_no_load
      assign load_hit = 1'b0;
    end

    assign write_hit = wr_en && wr_addr == 7'(w);

    clk_gate #(.DRIVE(1)) u_gate (
      .clk     (clk),
      .en      (load_hit || write_hit),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    assign word[w] = value;

    if (w % 2 == 0) begin : g_even
      always_ff @(posedge gclk) begin
        value <= even_bus;
      end
    end else begin : g_odd
      always_ff @(posedge gclk) begin
        value <= odd_bus;
      end
    end
  end

  // READ PORTS
  // Selects come predecoded from the issue register: bits 15:0 pick the word
  // within a group of 16, bits 21:16 the group, bit 22 the constant +1.0.
  // Every other constant address selects nothing and reads +0.0.
  always_comb begin
    rd_data_a = ONE & {32{rd_select_a[22]}};
    rd_data_b = ONE & {32{rd_select_b[22]}};
    rd_data_c = ONE & {32{rd_select_c[22]}};
    for (int w = 0; w < WORDS; w++) begin
      rd_data_a |= word[w] & {32{rd_select_a[16 + w / 16] && rd_select_a[w % 16]}};
      rd_data_b |= word[w] & {32{rd_select_b[16 + w / 16] && rd_select_b[w % 16]}};
      rd_data_c |= word[w] & {32{rd_select_c[16 + w / 16] && rd_select_c[w % 16]}};
    end
  end

endmodule
