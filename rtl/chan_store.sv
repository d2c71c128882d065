// Channel store: lane results into the state record and the pressure record.
module chan_store #(
  parameter int NUM_LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    end_valid,
  output logic                    end_ready,
  input  logic [2:0]              end_lane,
  input  logic [6:0]              end_channel,
  input  logic [2:0]              end_passes,
  input  logic                    end_converged,
  input  logic                    end_error,
  input  logic                    end_sticky,
  input  logic                    end_last,
  output logic [2:0]              store_lane,
  output logic                    store_hold,
  input  logic [95:0]             store_pos,
  input  logic [31:0]             store_state,
  output logic                    store_step_end,
  input  logic [15:0]             step_number,

  output logic [6:0]              lane_rd_addr,
  input  logic [32*NUM_LANES-1:0] lane_rd_data,

  output logic [7:0]              st_wr_en,     // one bank word of each side a cycle
  output logic [6:0]              st_wr_addr,
  output logic [127:0]            st_wr_data,   // west in bits 63:0, east in 127:64
  output logic                    st_wr_flag_only,

  output logic                    rec_valid,
  input  logic                    rec_ready,
  output logic [127:0]            rec_data,
  output logic                    rec_first,
  output logic                    rec_last
);

  localparam int RESULTS = 12;
  localparam logic [6:0] FIRST_RESULT = 7'd58;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    BEAT0,
    BEAT1,
    BEAT2
  } phase_t;

  phase_t       phase;
  logic [3:0]   count;
  logic [31:0]  result [RESULTS];
  logic [31:0]  read_word;
  logic         shift;
  logic         job_gclk;

  logic [2:0]   passes;
  logic         converged;
  logic         failed;
  logic         sticky;
  logic         last;
  logic [31:0]  header;

  // SEQUENCE
  // Twelve reads of words 58 to 69, each returning a cycle later, and the
  // state record written bank word by bank word meanwhile; the last one goes
  // together with the first beat and needs neither the lane nor its context.
  assign end_ready = phase == IDLE;
  assign store_hold = phase == READ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (end_valid) begin
            phase <= READ;
          end
        end
        READ: begin
          if (count == 4'(RESULTS)) begin
            phase <= BEAT0;
          end
        end
        BEAT0: begin
          if (rec_ready) begin
            phase <= BEAT1;
          end
        end
        BEAT1: begin
          if (rec_ready) begin
            phase <= BEAT2;
          end
        end
        BEAT2: begin
          if (rec_ready) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      count <= '0;
    end else if (phase == READ) begin
      count <= count + 4'd1;
    end
  end

  // JOB
  clk_gate #(.DRIVE(1)) u_job_gate (
    .clk     (clk),
    .en      (end_valid && end_ready),
    .test_en (scan_en),
    .gclk    (job_gclk)
  );

  always_ff @(posedge job_gclk) begin
    store_lane <= end_lane;
    st_wr_addr <= end_channel;
    passes <= end_passes;
    converged <= end_converged;
    failed <= end_error;
    sticky <= end_sticky;
    last <= end_last;
  end

  // RESULT READS
  // The results shift in word by word, so that word 58 ends in result 0.
  assign lane_rd_addr = FIRST_RESULT + 7'(count);
  assign read_word = lane_rd_data[32 * store_lane +: 32];
  assign shift = phase == READ && count != 4'd0;

  for (genvar r = 0; r < RESULTS; r++) begin : g_result
    logic gclk;
    logic [31:0] value;

    clk_gate #(.DRIVE(1)) u_gate (
      .clk     (clk),
      .en      (shift),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    assign result[r] = value;

    if (r == RESULTS - 1) begin : g_tail
      always_ff @(posedge gclk) begin
        value <= read_word;
      end
    end else begin : g_body
      always_ff @(posedge gclk) begin
        value <= result[r + 1];
      end
    end
  end

  // STATE RECORD
  // Results 10 and 11 hold words c - 3 and c - 2 in read cycle c, so bank k
  // of the west side is written in cycle 2k + 3 and banks 4 and 5 in cycles
  // 11 and 13. Banks 6 and 7 take the positions and word 15 from the
  // sequencer in cycles 2 and 4. A failed channel writes word 15 alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_wr_en <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        st_wr_en[k] <= phase == READ && count == 4'(2 * k + 2) && !failed;
      end
      st_wr_en[4] <= phase == READ && count == 4'd10 && !failed;
      st_wr_en[5] <= phase == READ && count == 4'(RESULTS) && !failed;
      st_wr_en[6] <= phase == READ && count == 4'd1 && !failed;
      st_wr_en[7] <= phase == READ && count == 4'd3;
    end
  end

  assign st_wr_data[63:0] = {result[11], result[10]};

  always_comb begin
    if (st_wr_en[6]) begin
      st_wr_data[127:64] = store_pos[63:0];
    end else if (st_wr_en[7]) begin
      st_wr_data[127:64] = {store_state, store_pos[95:64]};
    end else begin
      st_wr_data[127:64] = {result[11], result[10]};
    end
  end

  assign st_wr_flag_only = failed;

  // PRESSURE RECORD
  assign header = {step_number, 2'b00, sticky, failed, converged, passes, 1'b0, st_wr_addr};

  always_comb begin
    case (phase)
      BEAT0: rec_data = {result[2], result[1], result[0], header};
      BEAT1: rec_data = {result[6], result[5], result[4], result[3]};
      default: rec_data = {32'd0, result[9], result[8], result[7]};
    endcase
  end

  assign rec_valid = phase == BEAT0 || phase == BEAT1 || phase == BEAT2;
  assign rec_first = phase == BEAT0;
  assign rec_last = phase == BEAT2 && last;
  assign store_step_end = phase == BEAT2 && rec_ready && last;

endmodule
