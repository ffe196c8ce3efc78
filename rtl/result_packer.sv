// Result packer

module result_packer
  import nephrite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  emit_start,
  input  logic [REG_ADDR_W-1:0] emit_base,
  input  logic                  job_error,
  output logic                  read_en,
  output logic [REG_ADDR_W-1:0] read_addr,
  input  logic [WORD_W-1:0]     read_data,
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [BEAT_W-1:0]     res_data,
  output logic                  res_last,
  output logic                  res_is_one,
  output logic                  res_error,
  output logic                  emit_done
);

  localparam int PAIRS     = JOB_BEATS / 3;
  localparam int LAST_BEAT = JOB_BEATS - 1;

  // Name where a read's limbs land in the staging beat
  typedef enum logic [1:0] {
    LOW_TO_BEAT,
    HIGH_TO_LOW,
    LOW_TO_HIGH,
    UPPER_TO_BEAT
  } slot_t;

  logic                  busy_q;
  logic [REG_ADDR_W-1:0] base_q;
  logic                  error_q;
  logic [2:0]            pair_q;
  logic [1:0]            phase_q;
  logic                  fetching_q;
  logic                  second_read_q;
  logic                  read_en_q;
  logic [REG_ADDR_W-1:0] read_addr_q;
  slot_t                 read_slot_q;
  logic                  read_final_q;
  logic                  delay_valid_q;
  slot_t                 delay_slot_q;
  logic                  delay_final_q;
  logic                  capture_valid_q;
  slot_t                 capture_slot_q;
  logic                  capture_final_q;
  logic [BEAT_W-1:0]     staging_q;
  logic                  staging_full_q;
  logic [4:0]            send_beat_q;
  logic                  one_q;
  logic                  res_valid_q;
  logic [BEAT_W-1:0]     res_data_q;
  logic                  res_last_q;
  logic                  res_is_one_q;
  logic                  res_error_q;
  logic                  emit_done_q;

  logic                  load;
  logic                  taken;
  logic                  start_fetch;
  logic                  issue;
  logic [3:0]            element;
  slot_t                 slot;
  logic                  final_read;
  logic                  send_last;
  logic                  one_now;

  // Hand beats to the output register
  assign taken     = res_valid_q && res_ready;
  assign load      = staging_full_q && (!res_valid_q || res_ready);
  assign send_last = send_beat_q == 5'(LAST_BEAT);
  assign one_now   = one_q && (staging_q == BEAT_W'((send_beat_q == 5'd0) ? 1 : 0));

  // Pick the next read
  assign start_fetch = busy_q && !fetching_q && (pair_q != 3'(PAIRS)) && (!staging_full_q || load);
  assign issue       = start_fetch || second_read_q;

  always_comb begin
    element    = {pair_q, 1'b0};
    slot       = LOW_TO_BEAT;
    final_read = 1'b1;
    if (second_read_q) begin
      element = {pair_q, 1'b1};
      slot    = LOW_TO_HIGH;
    end else if (phase_q == 2'd1) begin
      slot       = HIGH_TO_LOW;
      final_read = 1'b0;
    end else if (phase_q == 2'd2) begin
      element = {pair_q, 1'b1};
      slot    = UPPER_TO_BEAT;
    end
  end

  // Update the control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q          <= 1'b0;
      base_q          <= '0;
      error_q         <= 1'b0;
      pair_q          <= '0;
      phase_q         <= '0;
      fetching_q      <= 1'b0;
      second_read_q   <= 1'b0;
      read_en_q       <= 1'b0;
      read_addr_q     <= '0;
      read_slot_q     <= LOW_TO_BEAT;
      read_final_q    <= 1'b0;
      delay_valid_q   <= 1'b0;
      delay_slot_q    <= LOW_TO_BEAT;
      delay_final_q   <= 1'b0;
      capture_valid_q <= 1'b0;
      capture_slot_q  <= LOW_TO_BEAT;
      capture_final_q <= 1'b0;
      staging_full_q  <= 1'b0;
      send_beat_q     <= '0;
      one_q           <= 1'b0;
      res_valid_q     <= 1'b0;
      res_data_q      <= '0;
      res_last_q      <= 1'b0;
      res_is_one_q    <= 1'b0;
      res_error_q     <= 1'b0;
      emit_done_q     <= 1'b0;
    end else begin
      emit_done_q <= taken && res_last_q;

      // Start and end an emit
      if (emit_start && !busy_q) begin
        busy_q      <= 1'b1;
        base_q      <= emit_base;
        error_q     <= job_error;
        pair_q      <= '0;
        phase_q     <= '0;
        send_beat_q <= '0;
        one_q       <= 1'b1;
      end else if (taken && res_last_q) begin
        busy_q <= 1'b0;
      end

      // Issue reads
      read_en_q <= issue;
      if (issue) begin
        read_addr_q  <= base_q + REG_ADDR_W'(element);
        read_slot_q  <= slot;
        read_final_q <= final_read;
      end
      if (start_fetch) begin
        fetching_q    <= 1'b1;
        second_read_q <= phase_q == 2'd1;
      end else if (second_read_q) begin
        second_read_q <= 1'b0;
      end

      // Follow the read latency
      delay_valid_q   <= read_en_q;
      delay_slot_q    <= read_slot_q;
      delay_final_q   <= read_final_q;
      capture_valid_q <= delay_valid_q;
      capture_slot_q  <= delay_slot_q;
      capture_final_q <= delay_final_q;

      // Close a fetched beat
      if (capture_valid_q && capture_final_q) begin
        staging_full_q <= 1'b1;
        fetching_q     <= 1'b0;
        if (phase_q == 2'd2) begin
          phase_q <= '0;
          pair_q  <= pair_q + 3'd1;
        end else begin
          phase_q <= phase_q + 2'd1;
        end
      end else if (load) begin
        staging_full_q <= 1'b0;
      end

      // Present a beat
      if (load) begin
        res_valid_q  <= 1'b1;
        res_data_q   <= error_q ? '0 : staging_q;
        res_last_q   <= send_last;
        res_is_one_q <= send_last && one_now && !error_q;
        res_error_q  <= send_last && error_q;
        one_q        <= one_now;
        send_beat_q  <= send_beat_q + 5'd1;
      end else if (taken) begin
        res_valid_q  <= 1'b0;
        res_last_q   <= 1'b0;
        res_is_one_q <= 1'b0;
        res_error_q  <= 1'b0;
      end
    end
  end

  // Capture read data into the staging beat
  always_ff @(posedge clk) begin
    if (capture_valid_q) begin
      case (capture_slot_q)
        LOW_TO_BEAT: begin
          staging_q <= read_data[255:0];
        end
        HIGH_TO_LOW: begin
          staging_q[127:0] <= read_data[383:256];
        end
        LOW_TO_HIGH: begin
          staging_q[255:128] <= read_data[127:0];
        end
        default: begin
          staging_q <= read_data[383:128];
        end
      endcase
    end
  end

  // Check that an emit starts only when the last one has ended
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && emit_start === 1'b1) begin
      assert (!busy_q);
    end
  end

  assign read_en    = read_en_q;
  assign read_addr  = read_addr_q;
  assign res_valid  = res_valid_q;
  assign res_data   = res_data_q;
  assign res_last   = res_last_q;
  assign res_is_one = res_is_one_q;
  assign res_error  = res_error_q;
  assign emit_done  = emit_done_q;

endmodule
