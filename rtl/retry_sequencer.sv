module retry_sequencer (
  input  logic        clk,
  input  logic        reset,

  // configuration and commands
  input  logic [2:0]  pin_count,
  input  logic [3:0]  iteration_cap,
  input  logic [2:0]  rel_shift,
  input  logic [3:0]  offset,
  input  logic [47:0] taps,
  input  logic        abort_command,
  input  logic        clear_counts,

  // sample store
  input  logic        first_beat,
  input  logic        stored,
  input  logic        framing_error,
  output logic        store_release,

  // detector
  output logic        detect_start,
  output logic        detect_abort,
  output logic [47:0] detect_taps,
  output logic [2:0]  detect_rel_shift,
  output logic [5:0]  pin_valid,
  output logic [89:0] pin_position,
  output logic [5:0]  pin_value,
  input  logic        detect_done,

  // ranker
  output logic        rank_clear,
  output logic        rank_enable,
  output logic        rank_write_start,
  input  logic        rank_write_done,
  output logic        rank_request,
  output logic [5:0]  rank_index,
  input  logic        rank_grant,
  input  logic        rank_valid,
  input  logic [15:0] rank_entry,

  // decoder
  output logic        decode_start,
  output logic        decode_abort,
  output logic [3:0]  decode_iteration_cap,
  output logic [3:0]  decode_offset,
  input  logic        decode_done,
  input  logic        decode_converged,
  input  logic [3:0]  decode_iterations,

  // output stream
  output logic        send_start,
  output logic        send_fail,
  input  logic        send_done,

  // status
  output logic        busy,
  output logic [6:0]  result_trials,
  output logic [3:0]  result_iterations,
  output logic        result_fail,
  output logic [15:0] trial_cycles,
  output logic [31:0] decoded_count,
  output logic [31:0] failed_count,
  output logic [31:0] framing_count,
  output logic        event_done,
  output logic        event_failed,
  output logic        event_framing
);

  localparam logic [15:0] DECODE_START_CYCLE = 16'd9240;

  typedef enum logic [1:0] {
    IDLE,
    TRIAL,
    WAIT_PINS
  } state_t;

  // configuration of the codeword, latched on its first beat
  logic [2:0] codeword_pin_count;

  always_ff @(posedge clk) begin
    if (first_beat) begin
      codeword_pin_count <= pin_count;
      decode_iteration_cap <= iteration_cap;
      decode_offset <= offset;
      detect_rel_shift <= rel_shift;
      detect_taps <= taps;
    end
  end

  logic [5:0] pin_mask;

  always_comb begin
    case (codeword_pin_count)
      3'd1:    pin_mask = 6'b000001;
      3'd2:    pin_mask = 6'b000011;
      3'd3:    pin_mask = 6'b000111;
      3'd4:    pin_mask = 6'b001111;
      3'd5:    pin_mask = 6'b011111;
      default: pin_mask = 6'b111111;
    endcase
  end

  // trial control
  state_t      state;
  logic [5:0]  pin_decision;
  logic [14:0] pin_position_table [6];
  logic [2:0]  pins_received;
  logic        pin_reading;
  logic [5:0]  trial;
  logic [15:0] cycle;
  logic        have_codeword;
  logic        sending;
  logic        pin_reader_busy;
  logic        pins_ready;
  logic [15:0] longest_cycles;
  logic [6:0]  pending_trials;
  logic [3:0]  pending_iterations;
  logic        pending_fail;

  logic start_first;
  logic decision;
  logic last_trial;
  logic start_next;
  logic finish;
  logic aborting;
  logic [15:0] longest_with_this;
  logic        aborted;
  logic        finished;

  assign start_first = (state == IDLE) & have_codeword & ~sending & ~pin_reader_busy;
  assign decision = (state == TRIAL) & decode_done;
  assign last_trial = trial == pin_mask;
  assign aborting = abort_command & (state != IDLE);
  assign start_next = ~aborting & pins_ready
                    & (((state == TRIAL) & decode_done & ~decode_converged & ~last_trial) | (state == WAIT_PINS));
  assign finish = aborting | (decision & (decode_converged | last_trial));
  assign longest_with_this = (cycle > longest_cycles) ? cycle : longest_cycles;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      trial <= 6'd0;
      cycle <= 16'd0;
      have_codeword <= 1'b0;
      sending <= 1'b0;
      detect_start <= 1'b0;
      aborted <= 1'b0;
      decode_start <= 1'b0;
      rank_clear <= 1'b0;
      rank_enable <= 1'b0;
      rank_write_start <= 1'b0;
      finished <= 1'b0;
      pin_valid <= 6'd0;
      pin_value <= 6'd0;
      longest_cycles <= 16'd0;
      pending_trials <= 7'd0;
      pending_iterations <= 4'd0;
      pending_fail <= 1'b0;
    end else begin
      detect_start <= start_first | start_next;
      aborted <= aborting;
      decode_start <= (state == TRIAL) & ~aborting & (cycle == DECODE_START_CYCLE - 16'd1);
      rank_clear <= start_first;
      rank_write_start <= (state == TRIAL) & (trial == 6'd0) & detect_done;
      finished <= finish;

      if (state == TRIAL)
        cycle <= cycle + 16'd1;

      if (stored)
        have_codeword <= 1'b1;

      // trial 0 runs unpinned and feeds the ranker
      if (start_first) begin
        state <= TRIAL;
        trial <= 6'd0;
        cycle <= 16'd0;
        rank_enable <= 1'b1;
        pin_valid <= 6'd0;
        longest_cycles <= 16'd0;
      end

      if ((state == TRIAL) & (trial == 6'd0) & detect_done)
        rank_enable <= 1'b0;

      if (decision) begin
        longest_cycles <= longest_with_this;
        pending_iterations <= decode_iterations;
        if (~decode_converged & ~last_trial & ~pins_ready)
          state <= WAIT_PINS;
      end

      // trial t pins rank i + 1 against its first-pass decision where bit i of t is set
      if (start_next) begin
        state <= TRIAL;
        trial <= trial + 6'd1;
        cycle <= 16'd0;
        pin_valid <= pin_mask;
        pin_value <= (pin_decision ^ (trial + 6'd1)) & pin_mask;
      end

      if (finish) begin
        state <= IDLE;
        have_codeword <= 1'b0;
        sending <= 1'b1;
        rank_enable <= 1'b0;
        pending_fail <= aborting | ~decode_converged;
        pending_trials <= {1'b0, trial} + 7'd1;
      end

      if (aborting & (state == TRIAL)) begin
        longest_cycles <= longest_with_this;
        pending_iterations <= 4'd0;
      end

      if (send_done)
        sending <= 1'b0;
    end
  end

  // rank reads for the pins, ranks 1 to N from table entries 0 to N - 1

  assign pins_ready = (pins_received == codeword_pin_count) & ~pin_reading;
  assign pin_reader_busy = pin_reading | rank_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      rank_request <= 1'b0;
      rank_index <= 6'd0;
      pins_received <= 3'd0;
      pin_reading <= 1'b0;
    end else begin
      if (start_first)
        pins_received <= 3'd0;

      if (rank_write_start)
        pin_reading <= 1'b1;

      if (rank_write_done & pin_reading) begin
        rank_request <= 1'b1;
        rank_index <= 6'd0;
      end

      if (rank_request & rank_grant) begin
        rank_index <= rank_index + 6'd1;
        if (rank_index + 6'd1 == {3'd0, codeword_pin_count})
          rank_request <= 1'b0;
      end

      if (rank_valid) begin
        pins_received <= pins_received + 3'd1;
        if (pins_received + 3'd1 == codeword_pin_count)
          pin_reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rank_valid) begin
      pin_position_table[pins_received] <= rank_entry[14:0];
      pin_decision[pins_received] <= rank_entry[15];
    end
  end

  always_comb begin
    for (int pin = 0; pin < 6; pin++)
      pin_position[15 * pin +: 15] = pin_position_table[pin];
  end

  // results of the codeword being sent, shown once its last beat is accepted
  always_ff @(posedge clk) begin
    if (reset) begin
      result_trials <= 7'd0;
      result_iterations <= 4'd0;
      result_fail <= 1'b0;
      trial_cycles <= 16'd0;
      event_done <= 1'b0;
      event_failed <= 1'b0;
      event_framing <= 1'b0;
    end else begin
      event_done <= send_done & ~pending_fail;
      event_failed <= send_done & pending_fail;
      event_framing <= framing_error;
      if (send_done) begin
        result_trials <= pending_trials;
        result_iterations <= pending_iterations;
        result_fail <= pending_fail;
        trial_cycles <= longest_cycles;
      end
    end
  end

  // counters, where a clear wins over an increment in the same cycle
  always_ff @(posedge clk) begin
    if (reset | clear_counts) begin
      decoded_count <= 32'd0;
      failed_count <= 32'd0;
      framing_count <= 32'd0;
    end else begin
      if (send_done & ~pending_fail)
        decoded_count <= decoded_count + 32'd1;
      if (send_done & pending_fail)
        failed_count <= failed_count + 32'd1;
      if (framing_error)
        framing_count <= framing_count + 32'd1;
    end
  end

  // the store is released and the output started in the same cycle
  assign store_release = finished;
  assign send_start = finished;
  assign send_fail = pending_fail;
  assign detect_abort = aborted;
  assign decode_abort = aborted;

  assign busy = have_codeword | sending | (state != IDLE);

endmodule
