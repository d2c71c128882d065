// Microcode issue, write-back and pass flags of one solver lane.
module lane_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  pattern,
  output logic        done,
  output logic [3:0]  dp_pos,
  output logic [3:0]  q_pos,
  output logic        err,
  input  logic [6:0]  rd_addr,
  output logic [7:0]  rom_addr,
  input  logic [46:0] rom_word,
  output logic [22:0] select_a,
  output logic [22:0] select_b,
  output logic [22:0] select_c,
  output logic        neg_prod,
  output logic        neg_add,
  input  logic [31:0] fma_result,
  output logic        rcp_start,
  input  logic [31:0] rcp_result,
  output logic        wr_en,
  output logic [6:0]  wr_addr,
  output logic [31:0] wr_data
);

  localparam int DEPTH = 6;

  logic [7:0]  pc;
  logic [46:0] rom_data;
  logic        armed;
  logic        active;
  logic        issue_next;
  logic        gate_closed;

  logic        word_last;
  logic        word_fma;
  logic [6:0]  word_dst;
  logic        word_rcp;
  logic [6:0]  word_rcp_dst;
  logic [3:0]  word_cap;

  logic        pipe_valid [DEPTH];
  logic [6:0]  pipe_dst [DEPTH];
  logic        pipe_rcp [DEPTH];
  logic [3:0]  pipe_cap [DEPTH];

  logic        back_valid;
  logic [3:0]  back_cap;
  logic        result_positive;
  logic        result_special;
  logic        result_nan;

  logic [6:0]  rcp_dst_next;
  logic [6:0]  rcp_dst_now;
  logic        rcp_busy;
  logic [3:0]  rcp_count;
  logic        rcp_write;

  // Register file read select, predecoded in the layout of lane_rf
  function automatic logic [22:0] predecode(input logic [6:0] addr);
    logic [22:0] select;
    for (int l = 0; l < 16; l++) begin
      select[l] = addr[3:0] == 4'(l);
    end
    for (int h = 0; h < 6; h++) begin
      select[16 + h] = addr[6:4] == 3'(h);
    end
    select[22] = addr == 7'd97;
    return select;
  endfunction

  // PROGRAM COUNTER
  // The ROM output is registered and predecoded into the issue register, so
  // a pass issues its first word two cycles after start.
  assign issue_next = armed || (active && !word_last);
  assign rom_addr = pc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc <= '0;
      armed <= 1'b0;
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      pc <= (start || issue_next) ? pc + 8'd1 : 8'd0;
      armed <= start;
      active <= issue_next;
      done <= active && word_last;
    end
  end

  always_ff @(posedge clk) begin
    rom_data <= rom_word;
  end

  // ISSUE REGISTER
  // Operand B of a gated word is redirected to constant word 96 (+0.0).
  // An idle lane keeps the result read address in the operand A select.
  assign gate_closed = rom_data[14] && !pattern[rom_data[13:12]];

  always_ff @(posedge clk) begin
    word_last <= rom_data[46];
    word_fma <= rom_data[45];
    word_dst <= rom_data[44:38];
    select_a <= predecode(issue_next ? rom_data[37:31] : rd_addr);
    select_b <= predecode(gate_closed ? 7'd96 : rom_data[30:24]);
    select_c <= predecode(rom_data[23:17]);
    neg_prod <= rom_data[16];
    neg_add <= rom_data[15];
    word_rcp <= rom_data[11];
    word_rcp_dst <= rom_data[10:4];
    word_cap <= rom_data[3:0];
  end

  // WRITE-BACK PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < DEPTH; s++) begin
        pipe_valid[s] <= 1'b0;
      end
    end else begin
      pipe_valid[0] <= active && word_fma;
      for (int s = 1; s < DEPTH; s++) begin
        pipe_valid[s] <= pipe_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_dst[0] <= word_dst;
    pipe_rcp[0] <= word_rcp;
    pipe_cap[0] <= word_cap;
    for (int s = 1; s < DEPTH; s++) begin
      pipe_dst[s] <= pipe_dst[s - 1];
      pipe_rcp[s] <= pipe_rcp[s - 1];
      pipe_cap[s] <= pipe_cap[s - 1];
    end
  end

  assign back_valid = pipe_valid[DEPTH - 1];
  assign back_cap = pipe_cap[DEPTH - 1];

  // RECIPROCAL
  // The next destination is taken at issue and moves into use at the start,
  // because the previous reciprocal may still write in between.
  assign rcp_start = back_valid && pipe_rcp[DEPTH - 1];

  // The write is decoded a cycle ahead, since it steers both write buses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcp_busy <= 1'b0;
      rcp_write <= 1'b0;
    end else begin
      rcp_write <= rcp_busy && rcp_count == 4'd14;
      if (rcp_start) begin
        rcp_busy <= 1'b1;
      end else if (rcp_write) begin
        rcp_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && word_fma && word_rcp) begin
      rcp_dst_next <= word_rcp_dst;
    end
    if (rcp_start) begin
      rcp_dst_now <= rcp_dst_next;
    end
    rcp_count <= rcp_start ? 4'd0 : rcp_count + 4'd1;
  end

  // REGISTER FILE WRITE
  assign wr_en = back_valid || rcp_write;
  assign wr_addr = rcp_write ? rcp_dst_now : pipe_dst[DEPTH - 1];
  assign wr_data = rcp_write ? rcp_result : fma_result;

  // PASS FLAGS
  // Greater than zero means sign 0, not zero and not NaN.
  assign result_special = fma_result[30:23] == 8'hFF;
  assign result_nan = result_special && fma_result[22:0] != 23'd0;
  assign result_positive = !fma_result[31] && fma_result[30:0] != 31'd0 && !result_nan;

  always_ff @(posedge clk) begin
    if (start) begin
      dp_pos <= '0;
      q_pos <= '0;
      err <= 1'b0;
    end else if (back_valid) begin
      for (int k = 0; k < 4; k++) begin
        if (back_cap == 4'(k + 1)) begin
          dp_pos[k] <= result_positive;
        end
        if (back_cap == 4'(k + 5)) begin
          q_pos[k] <= result_positive;
        end
      end
      if (back_cap == 4'd9 && result_special) begin
        err <= 1'b1;
      end
    end
  end

endmodule
