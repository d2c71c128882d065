// Solver lane: register file, microcode control, FMA pipeline and reciprocal unit.
module solver_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ld_valid,
  input  logic [4:0]  ld_pair,
  input  logic [63:0] ld_data,
  input  logic        start,
  input  logic [3:0]  pattern,
  output logic        done,
  output logic [3:0]  dp_pos,
  output logic [3:0]  q_pos,
  output logic        err,
  input  logic [6:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [7:0]  rom_addr;
  logic [46:0] rom_word;
  logic [22:0] select_a;
  logic [22:0] select_b;
  logic [22:0] select_c;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic        neg_prod;
  logic        neg_add;
  logic [31:0] fma_result;
  logic        rcp_start;
  logic [31:0] rcp_result;
  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [31:0] wr_data;

  lane_rom u_rom (
    .addr (rom_addr),
    .word (rom_word)
  );

  lane_ctrl u_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .pattern    (pattern),
    .done       (done),
    .dp_pos     (dp_pos),
    .q_pos      (q_pos),
    .err        (err),
    .rd_addr    (rd_addr),
    .rom_addr   (rom_addr),
    .rom_word   (rom_word),
    .select_a   (select_a),
    .select_b   (select_b),
    .select_c   (select_c),
    .neg_prod   (neg_prod),
    .neg_add    (neg_add),
    .fma_result (fma_result),
    .rcp_start  (rcp_start),
    .rcp_result (rcp_result),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data)
  );

  lane_rf u_rf (
    .clk         (clk),
    .scan_en     (scan_en),
    .ld_valid    (ld_valid),
    .ld_pair     (ld_pair),
    .ld_data     (ld_data),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_select_a (select_a),
    .rd_select_b (select_b),
    .rd_select_c (select_c),
    .rd_data_a   (operand_a),
    .rd_data_b   (operand_b),
    .rd_data_c   (operand_c)
  );

  // Port A doubles as the result read port while the lane is idle.
  assign rd_data = operand_a;

  fma_pipe u_fma (
    .clk      (clk),
    .a        (operand_a),
    .b        (operand_b),
    .c        (operand_c),
    .neg_prod (neg_prod),
    .neg_add  (neg_add),
    .result   (fma_result)
  );

  recip_unit u_recip (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (rcp_start),
    .x      (fma_result),
    .result (rcp_result)
  );

endmodule
