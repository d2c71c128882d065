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
  input  logic [6:0]  rd_addr_a,
  input  logic [6:0]  rd_addr_b,
  input  logic [6:0]  rd_addr_c,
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
  // Addresses 96 to 127 read constants: 97 is +1.0, the rest +0.0.
  always_comb begin
    rd_data_a = '0;
    rd_data_b = '0;
    rd_data_c = '0;
    for (int w = 0; w < WORDS; w++) begin
      rd_data_a |= word[w] & {32{rd_addr_a == 7'(w)}};
      rd_data_b |= word[w] & {32{rd_addr_b == 7'(w)}};
      rd_data_c |= word[w] & {32{rd_addr_c == 7'(w)}};
    end
    rd_data_a |= ONE & {32{rd_addr_a == 7'd97}};
    rd_data_b |= ONE & {32{rd_addr_b == 7'd97}};
    rd_data_c |= ONE & {32{rd_addr_c == 7'd97}};
  end

endmodule
