module fma_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int FMA_LATENCY = 6;
  localparam int RCP_LATENCY = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic        neg_prod = 1'b0;
  logic        neg_add = 1'b0;
  wire  [31:0] result;
  logic        start = 1'b0;
  logic [31:0] x = '0;
  wire  [31:0] rcp_result;

  logic [31:0] fma_words [$];
  logic [31:0] rcp_words [$];
  int          errors = 0;

  fma_pipe fma (
    .clk,
    .a,
    .b,
    .c,
    .neg_prod,
    .neg_add,
    .result
  );

  recip_unit rcp (
    .clk,
    .rst_n,
    .start,
    .x,
    .result(rcp_result)
  );

  always #0.5 clk = !clk;

  task automatic read_words(input string path, ref logic [31:0] words [$]);
    int          fd;
    logic [31:0] word;
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "vector file %s is missing", path);
    while ($fscanf(fd, "%h", word) == 1)
      words.push_back(word);
    $fclose(fd);
    if (words.size() == 0)
      $fatal(1, "vector file %s is empty", path);
  endtask

  task automatic mismatch(input string unit, input int index, input logic [31:0] got, input logic [31:0] expected,
                          input string operands);
    errors++;
    if (errors <= 20)
      $display("%s vector %0d: %s gives %h, expected %h", unit, index, operands, got, expected);
  endtask

  // FMA PIPELINE
  // One vector per cycle; vector k is checked FMA_LATENCY negedges after it was driven.
  task automatic run_fma();
    int vectors;
    int index;
    vectors = fma_words.size() / 5;
    for (int cycle = 0; cycle < vectors + FMA_LATENCY; cycle++) begin
      @(negedge clk);
      index = cycle - FMA_LATENCY;
      if (index >= 0 && result !== fma_words[5 * index + 4])
        mismatch("fma", index, result, fma_words[5 * index + 4],
                 $sformatf("a %h b %h c %h ctrl %0d", fma_words[5 * index], fma_words[5 * index + 1],
                           fma_words[5 * index + 2], fma_words[5 * index + 3]));
      if (cycle < vectors) begin
        a = fma_words[5 * cycle];
        b = fma_words[5 * cycle + 1];
        c = fma_words[5 * cycle + 2];
        neg_prod = fma_words[5 * cycle + 3][0];
        neg_add = fma_words[5 * cycle + 3][1];
      end else begin
        a = $urandom;
        b = $urandom;
        c = $urandom;
      end
    end
    $display("fma_pipe: %0d vectors", vectors);
  endtask

  // RECIPROCAL
  // x is only valid with start, so it changes to noise afterwards.
  task automatic run_rcp();
    int vectors;
    vectors = rcp_words.size() / 2;
    for (int index = 0; index < vectors; index++) begin
      @(negedge clk);
      start = 1'b1;
      x = rcp_words[2 * index];
      @(negedge clk);
      start = 1'b0;
      x = $urandom;
      repeat (RCP_LATENCY - 1) @(negedge clk);
      if (rcp_result !== rcp_words[2 * index + 1])
        mismatch("rcp", index, rcp_result, rcp_words[2 * index + 1], $sformatf("x %h", rcp_words[2 * index]));
    end
    $display("recip_unit: %0d vectors", vectors);
  endtask

  initial begin
    read_words("tests/cases/fma/fma_vectors.hex", fma_words);
    read_words("tests/cases/fma/rcp_vectors.hex", rcp_words);
    if (fma_words.size() % 5 != 0)
      $fatal(1, "fma_vectors.hex holds %0d words, not a multiple of 5", fma_words.size());
    if (rcp_words.size() % 2 != 0)
      $fatal(1, "rcp_vectors.hex holds %0d words, not a multiple of 2", rcp_words.size());
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    run_fma();
    run_rcp();
    if (errors != 0)
      $fatal(1, "%0d mismatches", errors);
    $display("UNIT PASS");
    $finish;
  end

endmodule
