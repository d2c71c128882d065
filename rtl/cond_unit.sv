// Conductance unit: orifice linearization and node terms of one channel on one FMA pipeline.
module cond_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,        // pulse with the channel's first bank reads
  output logic [4:0]   st_select_a,
  output logic [4:0]   st_select_b,
  input  logic [31:0]  st_word_a,
  input  logic [31:0]  st_word_b,
  output logic [4:0]   prm_select_a,
  output logic [4:0]   prm_select_b,
  input  logic [31:0]  prm_word_a,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  prm_word_b,   // laminar threshold
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] cmp_lane,     // caliper capacitances when read
  input  logic [95:0]  positions,    // new valve positions, from the tenth cycle after start
  input  logic [31:0]  codes,        // command bytes 12 to 15
  output logic         prm_half,
  output logic [3:0]   cap_read,
  output logic [4:0]   buf_rd_pair,
  input  logic [63:0]  buf_rd_data,
  output logic         buf_wr_en,    // buffer written at the end of this cycle
  output logic [5:0]   buf_wr_word,
  output logic [31:0]  buf_wr_data,
  output logic         done          // with the last buffer write
);

  // The schedule repeats every seven cycles with one orifice x a round, and
  // results are forwarded from the FMA exactly six cycles after issue.
  // Orifice x is orifice {x[3], x[1:0]} of circuit x[2], so that the flow
  // coefficients of parameter half 0 are used first. In round r:
  //   phase 0     sub of orifice r, dp0 to the j word and rsqrt
  //   phase 3     ka of orifice r - 1, into g
  //   phase 2     g of orifice r - 2, written and into j
  //   phase 1     j of orifice r - 3, with dp0 read back
  //   phase 4, 5  node terms from the table
  //   phase 6     free, since the FMA takes one cycle longer than a round of six
  // Slot is the issue cycle of the operation being staged; its operands are
  // staged one cycle ahead, from bank reads two cycles before that.
  localparam logic signed [8:0] LAST_SLOT = 9'sd127;
  localparam logic signed [8:0] HALF_SLOT = 9'sd60;    // first read of parameter half 1

  localparam logic [1:0] A_STAGE = 2'd0;
  localparam logic [1:0] A_RESULT = 2'd1;
  localparam logic [1:0] A_HALF = 2'd2;

  localparam logic [2:0] B_ONE = 3'd0;
  localparam logic [2:0] B_INTEGER = 3'd1;
  localparam logic [2:0] B_ROOT = 3'd2;
  localparam logic [2:0] B_BUFFER = 3'd3;
  localparam logic [2:0] B_STAGE = 3'd4;

  localparam logic [1:0] C_ZERO = 2'd0;
  localparam logic [1:0] C_STAGE = 2'd1;
  localparam logic [1:0] C_BUFFER = 2'd2;

  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] QNAN = 32'h7FC0_0000;

  // Stage A sources: parameter word at 4 bank + offset, state word w at
  // 16 + w, caliper capacitance of wheel w at 28 + w
  function automatic logic [4:0] param_word(input logic [1:0] bank, input logic [1:0] offset);
    return {1'b0, bank, offset};
  endfunction

  function automatic logic [4:0] state_word(input logic [3:0] word);
    return {1'b1, word};
  endfunction

  function automatic logic [4:0] wheel_cap(input logic [1:0] wheel);
    return {3'b111, wheel};
  endfunction

  // Pressure word 5c + n
  function automatic logic [3:0] pressure_word(input logic circuit, input logic [2:0] node);
    return circuit ? 4'd5 + 4'(node) : 4'(node);
  endfunction

  function automatic logic [2:0] node_from(input logic [2:0] orifice);
    case (orifice)
      3'd0, 3'd1: return 3'd0;
      3'd2, 3'd3, 3'd7: return 3'd4;
      3'd4: return 3'd1;
      3'd5: return 3'd2;
      default: return 3'd3;
    endcase
  endfunction

  function automatic logic [2:0] node_to(input logic [2:0] orifice);
    case (orifice)
      3'd0, 3'd6: return 3'd4;
      3'd1, 3'd4, 3'd5: return 3'd3;
      3'd2: return 3'd1;
      3'd3: return 3'd2;
      default: return 3'd0;
    endcase
  endfunction

  // x * 0.5 under the tile's rules: flush below 2^-126
  function automatic logic [31:0] halve(input logic [31:0] x);
    if (x[30:23] == 8'hFF) begin
      return (x[22:0] != '0) ? QNAN : x;
    end else if (x[30:23] <= 8'd1) begin
      return {x[31], 31'd0};
    end
    return {x[31], x[30:23] - 8'd1, x[22:0]};
  endfunction

  // add(x, +0): a zero of either sign gives +0
  function automatic logic [31:0] add_zero(input logic [31:0] x);
    if (x[30:23] == 8'h00) begin
      return 32'd0;
    end else if (x[30:23] == 8'hFF && x[22:0] != '0) begin
      return QNAN;
    end
    return x;
  endfunction

  // Exact binary32 of a 9-bit signed integer, upper half
  function automatic logic [15:0] integer_float(input logic [8:0] value);
    logic [7:0] magnitude;
    logic [15:0] bits;
    magnitude = value[8] ? 8'(-value) : value[7:0];
    bits = '0;
    for (int k = 0; k < 8; k++) begin
      if (magnitude[k]) begin
        bits = {value[8], 8'(127 + k), 7'(magnitude << (7 - k))};
      end
    end
    return bits;
  endfunction

  // Buffer word read for the operation staged in a slot
  function automatic logic [5:0] buffer_read(input logic active, input logic signed [8:0] at_slot,
                                             input logic [4:0] at_round, input logic [2:0] at_phase);
    logic [3:0] orifice;
    orifice = 4'(at_round - 5'd3);
    if (active && at_phase == 3'd1 && at_round >= 5'd3 && at_round < 5'd19) begin
      return {2'b01, orifice[2], orifice[3], orifice[1:0]};
    end
    case (at_slot)
      9'sd18: return 6'd42;
      9'sd25, 9'sd32: return 6'd45;
      9'sd74: return 6'd47;
      9'sd81, 9'sd88: return 6'd50;
      default: return 6'd0;
    endcase
  endfunction

  logic              busy;
  logic signed [8:0] slot;
  logic [4:0]        round;
  logic [2:0]        phase;

  logic [3:0]  sub_orifice;
  logic [3:0]  ka_orifice;
  logic [3:0]  g_orifice;
  logic [3:0]  j_orifice;

  logic [4:0]  a_source;
  logic [3:0]  integer_byte;
  logic [5:0]  read_word;
  logic [5:0]  next_read;
  logic              next_busy;
  logic signed [8:0] next_slot;
  logic [4:0]        next_round;
  logic [2:0]        next_phase;
  logic [1:0]  a_select;
  logic [2:0]  b_select;
  logic [1:0]  c_select;
  logic        negate_add;
  logic        write_enable;
  logic        write_dp0;
  logic [5:0]  write_word;
  logic        copy_enable;
  logic [5:0]  copy_word;
  logic [3:0]  cap_next;

  logic [4:0]  next_a_source;
  logic [3:0]  next_b_word;
  logic [3:0]  next_integer_byte;
  logic [1:0]  next_a_select;
  logic [2:0]  next_b_select;
  logic [1:0]  next_c_select;
  logic        next_negate_add;
  logic        next_write_enable;
  logic        next_write_dp0;
  logic [5:0]  next_write_word;
  logic        next_copy_enable;
  logic [5:0]  next_copy_word;
  logic        state_a_valid;
  logic        state_b_valid;
  logic        param_a_valid;
  logic        dp_lam_valid;

  logic [31:0] a_selected;
  logic [7:0]  byte_selected;
  logic [31:0] stage_a;
  logic [31:0] stage_b;
  logic [8:0]  stage_integer;
  logic [7:0]  byte_sources [16];

  logic [1:0]  issue_a;
  logic [2:0]  issue_b;
  logic [1:0]  issue_c;
  logic        issue_negate;
  logic        issue_read_high;
  logic        issue_copy;
  logic [5:0]  issue_copy_word;

  logic [6:0]  pipe_write;
  logic [6:0]  pipe_dp0;
  logic [5:0]  pipe_word [7];
  logic [5:0]  word;

  logic [31:0] buffer_operand;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] result;
  logic [31:0] halved;
  logic [31:0] root_out;
  logic [31:0] root;

  logic        dp_lam_clk;
  logic [30:0] dp_lam;
  logic [15:0] turbulent;
  logic [15:0] shut;
  logic [3:0]  x;
  logic        check;
  logic        closed;
  logic        greater;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        threshold_equal;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        is_nan;
  logic        now_turbulent;
  logic        root_start;
  logic        write_g;
  logic        write_j;
  logic        write_fixed;
  logic [31:0] write_data;

  // SLOT COUNTER
  // In the cycle after start, slot -3 is round -1, phase 4.
  always_comb begin
    next_busy = busy;
    next_slot = slot;
    next_round = round;
    next_phase = phase;
    if (start) begin
      next_busy = 1'b1;
      next_slot = -9'sd3;
      next_round = 5'd31;
      next_phase = 3'd4;
    end else if (busy) begin
      next_busy = slot != LAST_SLOT;
      next_slot = slot + 9'sd1;
      next_round = (phase == 3'd6) ? round + 5'd1 : round;
      next_phase = (phase == 3'd6) ? 3'd0 : phase + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= next_busy;
    end
  end

  always_ff @(posedge clk) begin
    slot <= next_slot;
    round <= next_round;
    phase <= next_phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prm_half <= 1'b0;
    end else begin
      prm_half <= busy && slot >= HALF_SLOT - 9'sd1;
    end
  end

  // STAGING DECODE
  assign sub_orifice = next_round[3:0];
  assign ka_orifice = 4'(next_round - 5'd1);
  assign g_orifice = 4'(next_round - 5'd2);
  assign j_orifice = 4'(next_round - 5'd3);

  always_comb begin
    next_a_source = '0;
    next_b_word = '0;
    next_integer_byte = '0;
    next_a_select = A_STAGE;
    next_b_select = B_ONE;
    next_c_select = C_ZERO;
    next_negate_add = 1'b1;
    next_write_enable = 1'b0;
    next_write_dp0 = 1'b0;
    next_write_word = '0;
    next_copy_enable = 1'b0;
    next_copy_word = '0;

    // ORIFICES
    if (next_busy) begin
      case (next_phase)
        3'd0: begin
          if (next_round < 5'd16) begin
            next_a_source = state_word(pressure_word(sub_orifice[2], node_from({sub_orifice[3], sub_orifice[1:0]})));
            next_b_word = pressure_word(sub_orifice[2], node_to({sub_orifice[3], sub_orifice[1:0]}));
            next_c_select = C_STAGE;
            next_write_enable = 1'b1;
            next_write_dp0 = 1'b1;
            next_write_word = {2'b01, sub_orifice[2], sub_orifice[3], sub_orifice[1:0]};
          end
        end
        3'd1: begin
          if (next_round >= 5'd3 && next_round < 5'd19) begin
            next_a_select = A_HALF;
            next_b_select = B_BUFFER;
            next_write_enable = 1'b1;
            next_write_word = {2'b01, j_orifice[2], j_orifice[3], j_orifice[1:0]};
          end
        end
        3'd2: begin
          if (next_round >= 5'd2 && next_round < 5'd18) begin
            next_a_source = param_word({1'b0, g_orifice[2]}, g_orifice[1:0]);
            next_a_select = (g_orifice[3] && g_orifice[1]) ? A_STAGE : A_RESULT;
            next_b_select = B_ROOT;
            next_write_enable = 1'b1;
            next_write_word = {2'b00, g_orifice[2], g_orifice[3], g_orifice[1:0]};
          end
        end
        3'd3: begin
          if (next_round >= 5'd1 && next_round < 5'd17 && !(ka_orifice[3] && ka_orifice[1])) begin
            next_a_source = param_word({1'b0, ka_orifice[2]}, ka_orifice[1:0]);
            next_integer_byte = (ka_orifice[2] ? 4'd6 : 4'd0) + {1'b0, ka_orifice[3], ka_orifice[1:0]};
            next_b_select = B_INTEGER;
          end
        end
        default: begin
        end
      endcase
    end

    // NODE TERMS
    // q_mc and q_pump go first into binit words, where the adds read them.
    case (next_slot)
      -9'sd2: begin
        next_a_source = param_word(2'd3, 2'd0);
        next_integer_byte = 4'd15;
        next_b_select = B_INTEGER;
        next_write_enable = 1'b1;
        next_write_word = 6'd47;
      end
      9'sd4: begin
        next_a_source = param_word(2'd3, 2'd3);
        next_integer_byte = 4'd14;
        next_b_select = B_INTEGER;
        next_write_enable = 1'b1;
        next_write_word = 6'd42;
      end
      9'sd5: begin
        next_a_source = param_word(2'd3, 2'd1);
        next_integer_byte = 4'd12;
        next_b_select = B_INTEGER;
        next_write_enable = 1'b1;
        next_write_word = 6'd45;
      end
      9'sd11: begin
        next_a_source = param_word(2'd3, 2'd2);
        next_integer_byte = 4'd13;
        next_b_select = B_INTEGER;
        next_write_enable = 1'b1;
        next_write_word = 6'd50;
      end
      9'sd12: begin
        next_a_source = param_word(2'd2, 2'd1);
        next_b_word = 4'd0;
        next_b_select = B_STAGE;
      end
      9'sd18: begin
        next_a_select = A_RESULT;
        next_c_select = C_BUFFER;
        next_negate_add = 1'b0;
        next_write_enable = 1'b1;
        next_write_word = 6'd42;
      end
      9'sd19: begin
        next_a_source = param_word(2'd2, 2'd3);
        next_b_word = 4'd4;
        next_b_select = B_STAGE;
      end
      9'sd25: begin
        next_a_select = A_RESULT;
        next_c_select = C_BUFFER;
        next_negate_add = 1'b0;
        next_write_enable = 1'b1;
        next_write_word = 6'd46;
      end
      9'sd26: begin
        next_a_source = param_word(2'd2, 2'd2);
        next_b_word = 4'd3;
        next_b_select = B_STAGE;
      end
      9'sd32: begin
        next_a_select = A_RESULT;
        next_c_select = C_BUFFER;
        next_write_enable = 1'b1;
        next_write_word = 6'd45;
      end
      9'sd39: begin
        next_a_source = wheel_cap(2'd0);
        next_b_word = 4'd1;
        next_b_select = B_STAGE;
        next_write_enable = 1'b1;
        next_write_word = 6'd43;
      end
      9'sd40: begin
        next_a_source = wheel_cap(2'd1);
        next_b_word = 4'd2;
        next_b_select = B_STAGE;
        next_write_enable = 1'b1;
        next_write_word = 6'd44;
      end
      9'sd46: begin
        next_a_source = wheel_cap(2'd2);
        next_b_word = 4'd6;
        next_b_select = B_STAGE;
        next_write_enable = 1'b1;
        next_write_word = 6'd48;
      end
      9'sd47: begin
        next_a_source = wheel_cap(2'd3);
        next_b_word = 4'd7;
        next_b_select = B_STAGE;
        next_write_enable = 1'b1;
        next_write_word = 6'd49;
      end
      9'sd68: begin
        next_a_source = param_word(2'd2, 2'd0);
        next_b_word = 4'd5;
        next_b_select = B_STAGE;
      end
      9'sd74: begin
        next_a_select = A_RESULT;
        next_c_select = C_BUFFER;
        next_negate_add = 1'b0;
        next_write_enable = 1'b1;
        next_write_word = 6'd47;
      end
      9'sd75: begin
        next_a_source = param_word(2'd2, 2'd2);
        next_b_word = 4'd9;
        next_b_select = B_STAGE;
      end
      9'sd81: begin
        next_a_select = A_RESULT;
        next_c_select = C_BUFFER;
        next_negate_add = 1'b0;
        next_write_enable = 1'b1;
        next_write_word = 6'd51;
      end
      9'sd82: begin
        next_a_source = param_word(2'd2, 2'd1);
        next_b_word = 4'd8;
        next_b_select = B_STAGE;
      end
      9'sd88: begin
        next_a_select = A_RESULT;
        next_c_select = C_BUFFER;
        next_write_enable = 1'b1;
        next_write_word = 6'd50;
      end
      default: begin
      end
    endcase

    // COPIES
    // Stage A carries the word in a cycle whose operation does not use it and
    // whose write slot is free.
    case (next_slot)
      9'sd2:  next_copy_enable = 1'b1;
      9'sd9:  next_copy_enable = 1'b1;
      9'sd16: next_copy_enable = 1'b1;
      9'sd18: next_copy_enable = 1'b1;
      9'sd23: next_copy_enable = 1'b1;
      9'sd25: next_copy_enable = 1'b1;
      9'sd30: next_copy_enable = 1'b1;
      9'sd32: next_copy_enable = 1'b1;
      9'sd37: next_copy_enable = 1'b1;
      9'sd44: next_copy_enable = 1'b1;
      9'sd51: next_copy_enable = 1'b1;
      9'sd58: next_copy_enable = 1'b1;
      9'sd65: next_copy_enable = 1'b1;
      9'sd72: next_copy_enable = 1'b1;
      9'sd74: next_copy_enable = 1'b1;
      9'sd79: next_copy_enable = 1'b1;
      default: next_copy_enable = 1'b0;
    endcase

    case (next_slot)
      9'sd2: begin
        next_a_source = param_word(2'd2, 2'd1);
        next_copy_word = 6'd32;
      end
      9'sd9: begin
        next_a_source = param_word(2'd2, 2'd2);
        next_copy_word = 6'd35;
      end
      9'sd16: begin
        next_a_source = param_word(2'd2, 2'd3);
        next_copy_word = 6'd36;
      end
      9'sd18: begin
        next_a_source = param_word(2'd3, 2'd0);
        next_copy_word = 6'd57;
      end
      9'sd23: begin
        next_a_source = state_word(4'd3);
        next_copy_word = 6'd52;
      end
      9'sd25: begin
        next_a_source = state_word(4'd8);
        next_copy_word = 6'd53;
      end
      9'sd30: begin
        next_a_source = state_word(4'd10);
        next_copy_word = 6'd54;
      end
      9'sd32: begin
        next_a_source = state_word(4'd11);
        next_copy_word = 6'd55;
      end
      9'sd37: begin
        next_a_source = wheel_cap(2'd0);
        next_copy_word = 6'd33;
      end
      9'sd44: begin
        next_a_source = wheel_cap(2'd1);
        next_copy_word = 6'd34;
      end
      9'sd51: begin
        next_a_source = wheel_cap(2'd2);
        next_copy_word = 6'd38;
      end
      9'sd58: begin
        next_a_source = wheel_cap(2'd3);
        next_copy_word = 6'd39;
      end
      9'sd65: begin
        next_a_source = param_word(2'd2, 2'd0);
        next_copy_word = 6'd37;
      end
      9'sd72: begin
        next_a_source = param_word(2'd2, 2'd1);
        next_copy_word = 6'd40;
      end
      9'sd74: begin
        next_a_source = param_word(2'd2, 2'd2);
        next_copy_word = 6'd41;
      end
      9'sd79: begin
        next_a_source = param_word(2'd2, 2'd3);
        next_copy_word = 6'd56;
      end
      default: begin
      end
    endcase
  end

  // Compliance reads for the staging three slots ahead
  always_comb begin
    case (slot)
      9'sd34, 9'sd36: cap_next = 4'b0001;
      9'sd37, 9'sd41: cap_next = 4'b0010;
      9'sd43, 9'sd48: cap_next = 4'b0100;
      9'sd44, 9'sd55: cap_next = 4'b1000;
      default: cap_next = 4'b0000;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_read <= '0;
    end else begin
      cap_read <= busy ? cap_next : 4'b0000;
    end
  end

  // LANE SELECTS
  // The decode is made for the next slot, so that the lanes' selects are
  // registered beside the banks and stage A and B take the lanes directly.
  // State lane A carries a state word of stage A, lane B the word of stage B,
  // parameter lane A a parameter word of stage A and parameter lane B the
  // laminar threshold.
  always_ff @(posedge clk) begin
    a_source <= next_a_source;
    integer_byte <= next_integer_byte;
    a_select <= next_a_select;
    b_select <= next_b_select;
    c_select <= next_c_select;
    negate_add <= next_negate_add;
    write_enable <= next_write_enable;
    write_dp0 <= next_write_dp0;
    write_word <= next_write_word;
    copy_enable <= next_copy_enable;
    copy_word <= next_copy_word;
  end

  assign state_a_valid = next_busy && next_a_source[4] && next_a_source[3:2] != 2'b11;
  assign state_b_valid = next_busy && (next_b_select == B_STAGE || next_c_select == C_STAGE);
  assign param_a_valid = next_busy && !next_a_source[4];
  assign dp_lam_valid = next_busy && next_slot == 9'sd0;

  assign st_select_a = {state_a_valid, {4{state_a_valid}} & next_a_source[3:0]};
  assign st_select_b = {state_b_valid, {4{state_b_valid}} & next_b_word};
  assign prm_select_a = {param_a_valid, {4{param_a_valid}} & next_a_source[3:0]};
  assign prm_select_b = {dp_lam_valid, {4{dp_lam_valid}} & 4'd8};

  // OPERAND STAGING
  for (genvar s = 0; s < 12; s++) begin : g_position_byte
    assign byte_sources[s] = positions[8 * s +: 8];
  end

  for (genvar s = 0; s < 4; s++) begin : g_code_byte
    assign byte_sources[12 + s] = codes[8 * s +: 8];
  end

  // The buffer address is registered from the next slot's decode, which
  // keeps the slot decode out of the buffer's read path.
  assign read_word = buffer_read(busy, slot, round, phase);

  assign next_read = buffer_read(next_busy, next_slot, next_round, next_phase);

  always_ff @(posedge clk) begin
    buf_rd_pair <= next_read[5:1];
  end

  always_comb begin
    case (a_source[4:2])
      3'b100, 3'b101, 3'b110: a_selected = st_word_a;
      3'b111: a_selected = cmp_lane[32 * a_source[1:0] +: 32];
      default: a_selected = prm_word_a;
    endcase
  end

  // An AND-OR of decoded selects maps to far fewer cells than a mux tree.
  always_comb begin
    byte_selected = '0;
    for (int s = 0; s < 16; s++) begin
      byte_selected |= {8{integer_byte == 4'(s)}} & byte_sources[s];
    end
  end

  always_ff @(posedge clk) begin
    stage_a <= a_selected;
    stage_b <= st_word_b;
    stage_integer <= {integer_byte[3:1] == 3'b111 && byte_selected[7], byte_selected};
    issue_a <= a_select;
    issue_b <= b_select;
    issue_c <= c_select;
    issue_negate <= negate_add;
    issue_read_high <= read_word[0];
    issue_copy_word <= copy_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_copy <= 1'b0;
      pipe_write <= '0;
    end else begin
      issue_copy <= busy && copy_enable;
      pipe_write <= {pipe_write[5:0], busy && write_enable};
    end
  end

  always_ff @(posedge clk) begin
    pipe_dp0 <= {pipe_dp0[5:0], write_dp0};
    pipe_word[0] <= write_word;
    for (int k = 1; k < 7; k++) begin
      pipe_word[k] <= pipe_word[k-1];
    end
  end

  // ISSUE
  assign buffer_operand = issue_read_high ? buf_rd_data[63:32] : buf_rd_data[31:0];
  assign halved = halve(result);

  always_comb begin
    case (issue_a)
      A_RESULT: operand_a = result;
      A_HALF:   operand_a = halved;
      default:  operand_a = stage_a;
    endcase
    case (issue_b)
      B_INTEGER: operand_b = {integer_float(stage_integer), 16'h0000};
      B_ROOT:    operand_b = root;
      B_BUFFER:  operand_b = buffer_operand;
      B_STAGE:   operand_b = stage_b;
      default:   operand_b = ONE;
    endcase
    case (issue_c)
      C_STAGE:  operand_c = stage_b;
      C_BUFFER: operand_c = buffer_operand;
      default:  operand_c = 32'h0000_0000;
    endcase
  end

  fma_pipe u_fma (
    .clk      (clk),
    .a        (operand_a),
    .b        (operand_b),
    .c        (operand_c),
    .neg_prod (1'b0),
    .neg_add  (issue_negate),
    .result   (result)
  );

  // LAMINAR THRESHOLD
  clk_gate u_dp_lam_gate (
    .clk     (clk),
    .en      (busy && slot == 9'sd0),
    .test_en (scan_en),
    .gclk    (dp_lam_clk)
  );

  always_ff @(posedge dp_lam_clk) begin
    dp_lam <= prm_word_b[30:0];
  end

  // TURBULENCE AND ROOT
  // Orifice x of the result in write-back: closed valves take g = j = +0 by
  // selection, check valves are turbulent only forward.
  for (genvar s = 0; s < 16; s++) begin : g_shut
    if (s >= 8 && s % 4 >= 2) begin : g_check
      assign shut[s] = 1'b0;
    end else begin : g_commanded
      assign shut[s] = positions[8 * (6 * ((s / 4) % 2) + 4 * (s / 8) + s % 4) +: 8] == 8'd0;
    end
  end

  // The word of a g, dp0 or j write names its orifice.
  assign word = pipe_word[6];
  assign x = {word[2], word[3], word[1:0]};
  assign check = x[3] && x[1];
  assign closed = shut[x];

  magnitude_compare #(.WIDTH(31)) u_threshold (
    .x       (result[30:0]),
    .y       (dp_lam),
    .greater (greater),
    .equal   (threshold_equal)
  );

  assign is_nan = result[30:23] == 8'hFF && result[22:0] != '0;

  always_comb begin
    if (check) begin
      now_turbulent = is_nan || (!result[31] && greater);
    end else begin
      now_turbulent = !closed && (is_nan || greater);
    end
  end

  assign root_start = pipe_write[6] && pipe_dp0[6];

  always_ff @(posedge clk) begin
    if (root_start) begin
      turbulent[x] <= now_turbulent;
    end
  end

  rsqrt_unit u_rsqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (root_start),
    .in_value  (now_turbulent ? result[30:0] : dp_lam),
    .out_value (root_out)
  );

  // The root is due one cycle after the unit gives it, at the issue of g.
  always_ff @(posedge clk) begin
    root <= root_out;
  end

  // WRITE-BACK
  // Words 0 to 15 take g, 16 to 31 dp0 and then j; the caliper binit words
  // take add(m, +0).
  assign write_g = word[5:4] == 2'b00;
  assign write_j = word[5:4] == 2'b01 && !pipe_dp0[6];
  assign write_fixed = word == 6'd43 || word == 6'd44 || word == 6'd48 || word == 6'd49;

  always_comb begin
    if (write_g) begin
      if (closed) begin
        write_data = 32'h0000_0000;
      end else if (turbulent[x]) begin
        write_data = halved;
      end else begin
        write_data = result;
      end
    end else if (write_j) begin
      write_data = turbulent[x] ? result : 32'h0000_0000;
    end else if (write_fixed) begin
      write_data = add_zero(result);
    end else begin
      write_data = result;
    end
  end

  assign buf_wr_en = pipe_write[6] || issue_copy;
  assign buf_wr_word = issue_copy ? issue_copy_word : word;
  assign buf_wr_data = issue_copy ? stage_a : write_data;

  // The last write is j of orifice 7 of circuit 1.
  assign done = pipe_write[6] && write_j && word == 6'd31;

  one_writer : assert property (@(posedge clk) disable iff (!rst_n) !(pipe_write[6] && issue_copy));

endmodule
