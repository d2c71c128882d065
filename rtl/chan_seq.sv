// Channel sequencer: step control, channel dispatch to lanes and pass decisions.
module chan_seq #(
  parameter int NUM_LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   run,
  input  logic                   fixed_pass,
  output logic                   busy,
  output logic [31:0]            step_count,
  output logic [7:0]             nonconv_count,
  output logic [7:0]             error_count,

  input  logic [1:0]             buf_full,
  output logic                   buf_release,
  output logic                   step_start,
  output logic                   step_parity,

  input  logic                   nb_valid,
  input  logic [6:0]             nb_channel,
  input  logic [95:0]            nb_pos,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            nb_misc,      // state word 15, bits 8:0 used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]             nb_rd_pair,
  input  logic [63:0]            nb_rd_data,
  output logic                   nb_take,

  output logic [NUM_LANES-1:0]   ld_valid,
  output logic [4:0]             ld_pair,
  output logic [63:0]            ld_data,
  output logic [NUM_LANES-1:0]   lane_start,
  output logic [4*NUM_LANES-1:0] lane_pattern,
  input  logic [NUM_LANES-1:0]   lane_done,
  input  logic [4*NUM_LANES-1:0] lane_dp_pos,
  input  logic [4*NUM_LANES-1:0] lane_q_pos,
  input  logic [NUM_LANES-1:0]   lane_err,

  output logic                   end_valid,
  input  logic                   end_ready,
  output logic [2:0]             end_lane,
  output logic [6:0]             end_channel,
  output logic [2:0]             end_passes,
  output logic                   end_converged,
  output logic                   end_error,
  output logic                   end_sticky,
  output logic                   end_last,
  input  logic [2:0]             store_lane,
  input  logic                   store_hold,
  output logic [95:0]            store_pos,
  output logic [31:0]            store_state,
  input  logic                   store_step_end
);

  localparam int LAST_PAIR = 28;

  typedef enum logic [2:0] {
    FREE,
    LOAD,
    READY,
    RUN,
    EVAL,
    ENDED
  } lane_state_t;

  // Per-lane channel context. flags holds bits 8:0 of state word 15, as loaded
  // and, once the channel has ended, as they are to be stored.
  lane_state_t state [NUM_LANES];
  logic [6:0]  channel [NUM_LANES];
  logic [2:0]  passes [NUM_LANES];
  logic [3:0]  pattern [NUM_LANES];
  logic [8:0]  flags [NUM_LANES];
  logic [95:0] pos [NUM_LANES];

  // The one-bit flags are packed vectors. Synthesis numbers the flops of an
  // unpacked array from its last element, so their names would swap lanes.
  logic [NUM_LANES-1:0] converged;
  logic [NUM_LANES-1:0] failed;

  logic       step_go;
  logic       count_gclk;
  logic       fixed_step;
  logic       dispatch_open;
  logic [6:0] ended_count;
  logic [7:0] nonconv_step;
  logic [7:0] error_step;

  logic       free_any;
  logic [2:0] free_lane;
  logic       dispatch;
  logic       loading;
  logic [4:0] load_count;
  logic [2:0] load_lane;

  logic       eval_any;
  logic [2:0] eval_lane;
  logic [3:0] eval_pattern;
  logic [3:0] eval_dp_pos;
  logic [3:0] eval_q_pos;
  logic       eval_err;
  logic [2:0] eval_passes;
  logic [3:0] eval_next;
  logic       eval_converged;
  logic       eval_end;

  // STEP CONTROL
  assign step_go = run && !busy && buf_full[step_count[0]];
  assign step_parity = step_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step_start <= 1'b0;
      buf_release <= 1'b0;
    end else begin
      step_start <= step_go;
      buf_release <= store_step_end;
      if (step_go) begin
        busy <= 1'b1;
      end else if (store_step_end) begin
        busy <= 1'b0;
      end
    end
  end

  // The counters change only at a step end, and the reset must reach them.
  clk_gate #(.DRIVE(1)) u_count_gate (
    .clk     (clk),
    .en      (store_step_end || !rst_n),
    .test_en (scan_en),
    .gclk    (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    if (!rst_n) begin
      step_count <= '0;
      nonconv_count <= '0;
      error_count <= '0;
    end else begin
      step_count <= step_count + 32'd1;
      nonconv_count <= nonconv_step;
      error_count <= error_step;
    end
  end

  always_ff @(posedge clk) begin
    if (step_go) begin
      fixed_step <= fixed_pass;
      ended_count <= '0;
      nonconv_step <= '0;
      error_step <= '0;
    end else begin
      if (end_valid && end_ready) begin
        ended_count <= ended_count + 7'd1;
      end
      if (eval_any && eval_end) begin
        nonconv_step <= nonconv_step + 8'(!eval_err && !eval_converged);
        error_step <= error_step + 8'(eval_err);
      end
    end
  end

  // DISPATCH AND LOAD
  // The front end presents the next channel from the cycle after nb_take,
  // so no dispatch is made while the previous load is still finishing.
  always_comb begin
    free_any = 1'b0;
    free_lane = '0;
    for (int l = NUM_LANES - 1; l >= 0; l--) begin
      if (state[l] == FREE) begin
        free_any = 1'b1;
        free_lane = 3'(l);
      end
    end
  end

  assign dispatch = busy && dispatch_open && nb_valid && free_any && !loading && ld_valid == '0;
  assign nb_rd_pair = load_count;
  assign ld_data = nb_rd_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_open <= 1'b0;
      loading <= 1'b0;
      ld_valid <= '0;
      nb_take <= 1'b0;
    end else begin
      if (step_go) begin
        dispatch_open <= 1'b1;
      end else if (nb_take && nb_channel == 7'd127) begin
        dispatch_open <= 1'b0;
      end
      if (dispatch) begin
        loading <= 1'b1;
      end else if (load_count == 5'(LAST_PAIR)) begin
        loading <= 1'b0;
      end
      for (int l = 0; l < NUM_LANES; l++) begin
        ld_valid[l] <= loading && load_lane == 3'(l);
      end
      nb_take <= loading && load_count == 5'(LAST_PAIR);
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      load_count <= '0;
      load_lane <= free_lane;
    end else if (loading) begin
      load_count <= load_count + 5'd1;
    end
    ld_pair <= load_count;
  end

  // PASS EVALUATION
  // A finished lane waits a cycle in EVAL, which keeps the lane's done off the
  // evaluator path, and one lane per cycle goes through, the lowest first.
  always_comb begin
    eval_any = 1'b0;
    eval_lane = '0;
    for (int l = NUM_LANES - 1; l >= 0; l--) begin
      if (state[l] == EVAL) begin
        eval_any = 1'b1;
        eval_lane = 3'(l);
      end
    end
  end

  always_comb begin
    eval_pattern = '0;
    eval_dp_pos = '0;
    eval_q_pos = '0;
    eval_err = 1'b0;
    eval_passes = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (eval_lane == 3'(l)) begin
        eval_pattern = pattern[l];
        eval_dp_pos = lane_dp_pos[4 * l +: 4];
        eval_q_pos = lane_q_pos[4 * l +: 4];
        eval_err = lane_err[l];
        eval_passes = passes[l];
      end
    end
  end

  cv_eval u_eval (
    .pattern   (eval_pattern),
    .dp_pos    (eval_dp_pos),
    .q_pos     (eval_q_pos),
    .next      (eval_next),
    .converged (eval_converged)
  );

  assign eval_end = eval_err || eval_passes == 3'd4 || (eval_converged && !fixed_step);

  // LANE STATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        state[l] <= FREE;
        lane_start[l] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_start[l] <= 1'b0;
        case (state[l])
          FREE: begin
            if (dispatch && free_lane == 3'(l)) begin
              state[l] <= LOAD;
            end
          end
          LOAD: begin
            if (nb_take) begin
              state[l] <= READY;
            end
          end
          READY: begin
            if (!(store_hold && store_lane == 3'(l))) begin
              state[l] <= RUN;
              lane_start[l] <= 1'b1;
            end
          end
          RUN: begin
            if (lane_done[l]) begin
              state[l] <= EVAL;
            end
          end
          EVAL: begin
            if (eval_lane == 3'(l) && eval_end) begin
              state[l] <= ENDED;
            end else if (eval_lane == 3'(l)) begin
              state[l] <= RUN;
              lane_start[l] <= 1'b1;
            end
          end
          ENDED: begin
            if (end_ready && end_lane == 3'(l)) begin
              state[l] <= FREE;
            end
          end
          default: begin
            state[l] <= FREE;
          end
        endcase
      end
    end
  end

  // LANE CONTEXT
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_context
    logic gclk;
    logic [6:0] channel_value;
    logic [95:0] pos_value;

    clk_gate #(.DRIVE(2)) u_gate (
      .clk     (clk),
      .en      (nb_take && load_lane == 3'(l)),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      channel_value <= nb_channel;
      pos_value <= nb_pos;
    end

    assign channel[l] = channel_value;
    assign pos[l] = pos_value;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (nb_take && load_lane == 3'(l)) begin
        flags[l] <= nb_misc[8:0];
        pattern[l] <= nb_misc[3:0];
      end
      if (state[l] == READY) begin
        passes[l] <= 3'd1;
      end
      if (eval_any && eval_lane == 3'(l)) begin
        if (!eval_end) begin
          pattern[l] <= eval_next;
          passes[l] <= passes[l] + 3'd1;
        end else if (eval_err) begin
          flags[l][4] <= 1'b1;
        end else begin
          flags[l] <= {passes[l], !eval_converged, flags[l][4], eval_next};
        end
        converged[l] <= eval_converged && !eval_err;
        failed[l] <= eval_err;
      end
    end
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_pattern
    assign lane_pattern[4 * l +: 4] = pattern[l];
  end

  // STORE HANDOFF
  // The store writes the positions and flags within four cycles after it
  // takes a lane, long before the 29-cycle load of that lane's next channel
  // replaces pos and flags, so both are read here in place.
  always_comb begin
    end_valid = 1'b0;
    end_lane = '0;
    for (int l = NUM_LANES - 1; l >= 0; l--) begin
      if (state[l] == ENDED) begin
        end_valid = 1'b1;
        end_lane = 3'(l);
      end
    end
  end

  always_comb begin
    end_channel = '0;
    end_passes = '0;
    end_converged = 1'b0;
    end_error = 1'b0;
    end_sticky = 1'b0;
    store_pos = '0;
    store_state = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (end_lane == 3'(l)) begin
        end_channel = channel[l];
        end_passes = passes[l];
        end_converged = converged[l];
        end_error = failed[l];
        end_sticky = flags[l][4];
      end
      if (store_lane == 3'(l)) begin
        store_pos = pos[l];
        store_state = {23'd0, flags[l]};
      end
    end
  end

  assign end_last = ended_count == 7'd127;

  // CONTEXT HAZARD
  context_kept : assert property (@(posedge clk) disable iff (!rst_n)
    !(nb_take && store_hold && store_lane == load_lane));

endmodule
