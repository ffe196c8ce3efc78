// Operand unpacker

module operand_unpacker
  import nephrite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  accept,
  input  logic                  op_valid,
  output logic                  op_ready,
  input  logic [BEAT_W-1:0]     op_data,
  input  logic                  op_last,
  input  logic                  op_curve,
  output logic                  job_start,
  output logic                  job_curve,
  output logic                  operands_done,
  output logic                  job_error,
  output logic                  write_valid,
  output logic [REG_ADDR_W-1:0] write_addr,
  output logic [WORD_W-1:0]     write_data,
  input  logic [WORD_W-1:0]     modulus_bls,
  input  logic [WORD_W-1:0]     modulus_bn
);

  localparam int ELEMENTS  = RESULT_REGS;
  localparam int LAST_BEAT = JOB_BEATS - 1;

  // Hold every job in FINISH for the time that a job of one beat needs to zero all elements, so the phase ends
  // a fixed number of cycles after op_last whatever the framing, and the job's latency stays constant.
  localparam int FINISH_CYCLES = ELEMENTS + 2;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    FINISH
  } state_t;

  state_t            state_q;
  state_t            state_d;
  logic              op_ready_q;
  logic              curve_q;
  logic              error_q;
  logic              done_q;
  logic [4:0]        beat_q;
  logic [1:0]        phase_q;
  logic [3:0]        element_q;
  logic [3:0]        finish_count_q;
  logic              beat_valid_q;
  logic [1:0]        beat_phase_q;
  logic [BEAT_W-1:0] beat_data_q;
  logic              element_valid_q;
  logic [3:0]        element_addr_q;
  logic [BEAT_W-1:0] hold_q;
  logic [WORD_W-1:0] element_data_q;
  logic              write_valid_q;
  logic [3:0]        write_addr_q;
  logic [WORD_W-1:0] write_data_q;

  logic beat_taken;
  logic in_frame;
  logic completes;
  logic frame_error;
  logic element_ok;
  logic fill;
  logic finished;

  // Take beats
  assign beat_taken  = op_valid && op_ready_q && rst_n;
  assign job_start   = beat_taken && (state_q == IDLE);
  assign job_curve   = job_start ? op_curve : curve_q;
  assign in_frame    = beat_q < 5'(JOB_BEATS);
  assign completes   = beat_valid_q && (beat_phase_q != 2'd0);
  assign frame_error = beat_taken && (op_last != (beat_q == 5'(LAST_BEAT)));

  // Check the element range. The full-width compare with the BN254 modulus also rejects nonzero limbs 4 and 5.
  assign element_ok = element_data_q < ((curve_q == CURVE_BN) ? modulus_bn : modulus_bls);

  // Fill missing elements with zero after an early op_last
  assign fill     = (state_q == FINISH) && !beat_valid_q && !element_valid_q && (element_q != 4'(ELEMENTS));
  assign finished = (state_q == FINISH) && (finish_count_q == 4'(FINISH_CYCLES - 1));

  // Step through the phases
  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE: begin
        if (job_start) begin
          state_d = op_last ? FINISH : RECEIVE;
        end
      end
      RECEIVE: begin
        if (beat_taken && op_last) begin
          state_d = FINISH;
        end
      end
      FINISH: begin
        if (finished) begin
          state_d = IDLE;
        end
      end
      default: begin
        state_d = IDLE;
      end
    endcase
  end

  // Update the control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      op_ready_q      <= 1'b0;
      curve_q         <= CURVE_BLS;
      error_q         <= 1'b0;
      done_q          <= 1'b0;
      beat_q          <= '0;
      phase_q         <= '0;
      element_q       <= '0;
      finish_count_q  <= '0;
      beat_valid_q    <= 1'b0;
      beat_phase_q    <= '0;
      element_valid_q <= 1'b0;
      element_addr_q  <= '0;
      write_valid_q   <= 1'b0;
      write_addr_q    <= '0;
    end else begin
      state_q       <= state_d;
      op_ready_q    <= (state_d == RECEIVE) || ((state_d == IDLE) && accept);
      done_q        <= finished;

      // Start a job
      if (job_start) begin
        curve_q <= op_curve;
      end

      // Track the frame
      beat_valid_q <= beat_taken && in_frame;
      beat_phase_q <= phase_q;
      if (beat_taken && in_frame) begin
        beat_q  <= beat_q + 5'd1;
        phase_q <= (phase_q == 2'd2) ? 2'd0 : phase_q + 2'd1;
      end
      if (finished) begin
        beat_q  <= '0;
        phase_q <= '0;
      end

      // Count the cycles after op_last
      if (state_q == FINISH) begin
        finish_count_q <= finish_count_q + 4'd1;
      end else begin
        finish_count_q <= '0;
      end

      // Number the elements
      element_valid_q <= completes;
      if (completes) begin
        element_addr_q <= element_q;
      end
      if (completes || fill) begin
        element_q <= element_q + 4'd1;
      end
      if (finished) begin
        element_q <= '0;
      end

      // Issue one register write a cycle
      write_valid_q <= element_valid_q || fill;
      if (element_valid_q) begin
        write_addr_q <= element_addr_q;
      end else if (fill) begin
        write_addr_q <= element_q;
      end

      // Collect the job's error flag
      if (job_start) begin
        error_q <= frame_error;
      end else if (frame_error || (element_valid_q && !element_ok)) begin
        error_q <= 1'b1;
      end
    end
  end

  // Register every beat on the port. Only the small control path sees op_valid, because the 380 ps input delay
  // leaves no time to fan it out to the data registers.
  always_ff @(posedge clk) begin
    beat_data_q <= op_data;
  end

  // Assemble elements from limbs
  always_ff @(posedge clk) begin
    if (beat_valid_q) begin
      case (beat_phase_q)
        2'd0: begin
          hold_q <= beat_data_q;
        end
        2'd1: begin
          element_data_q <= {beat_data_q[127:0], hold_q};
          hold_q[127:0]  <= beat_data_q[255:128];
        end
        default: begin
          element_data_q <= {beat_data_q, hold_q[127:0]};
        end
      endcase
    end
  end

  // Zero a failed or missing element
  always_ff @(posedge clk) begin
    if (element_valid_q && element_ok) begin
      write_data_q <= element_data_q;
    end else if (element_valid_q || fill) begin
      write_data_q <= '0;
    end
  end

  // Check that every element was written when the phase ends
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && finished === 1'b1) begin
      assert (element_q == 4'(ELEMENTS) && !element_valid_q && !beat_valid_q);
    end
  end

  assign op_ready      = op_ready_q;
  assign operands_done = done_q;
  assign job_error     = error_q;
  assign write_valid   = write_valid_q;
  assign write_addr    = REG_ADDR_W'(write_addr_q);
  assign write_data    = write_data_q;

endmodule
