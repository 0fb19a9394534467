module ranker (
  input  logic           clk,
  input  logic           reset,
  input  logic           test_enable,
  input  logic           clear,
  input  logic           enable,
  input  logic [1:0]     candidate_valid,
  input  logic [29:0]    candidate_position,
  input  logic [1:0]     candidate_decision,
  input  logic [11:0]    candidate_reliability,
  input  logic           write_start,
  output logic           write_done,
  input  logic           a_request,
  input  logic [5:0]     a_index,
  output logic           a_grant,
  output logic           a_valid,
  output logic [27:0]    a_data,
  input  logic           b_request,
  input  logic [5:0]     b_index,
  output logic           b_grant,
  output logic           b_valid,
  output logic [27:0]    b_data
);

  // Positions rise on each lane and every lane 0 position is below every lane 1 position, so the
  // order by reliability and then position is the order by reliability and then lane, with an
  // earlier entry ahead of a later one of the same key.
  typedef struct packed {
    logic empty;
    logic [5:0] reliability;
    logic lane;
  } key_t;

  typedef struct packed {
    key_t key;
    logic decision;
    logic [14:0] position;
  } entry_t;

  function automatic logic ahead(input key_t candidate, input key_t current);
    return !candidate.empty && (current.empty || {candidate.reliability, candidate.lane} < {current.reliability, current.lane});
  endfunction

  // input register, the two candidates in order
  entry_t incoming [2];
  entry_t low;
  entry_t high;
  logic insert;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      incoming[l].key.empty = !candidate_valid[l];
      incoming[l].key.reliability = candidate_reliability[6*l +: 6];
      incoming[l].key.lane = l[0];
      incoming[l].decision = candidate_decision[l];
      incoming[l].position = candidate_position[15*l +: 15];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      insert <= 1'b0;
    else
      insert <= enable && candidate_valid != 2'b00;
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (ahead(incoming[1].key, incoming[0].key)) begin
        low <= incoming[1];
        high <= incoming[0];
      end else begin
        low <= incoming[0];
        high <= incoming[1];
      end
    end
  end

  // sorted array, rank 1 in entry 0
  entry_t entry [64];
  logic writing;
  logic [5:0] write_count;
  logic [63:0] low_ahead;
  logic [63:0] high_ahead;

  // while the table is written the array shifts toward entry 63, which is written each cycle
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      low_ahead[i] = writing || ahead(low.key, entry[i].key);
      high_ahead[i] = !writing && ahead(high.key, entry[i].key);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int i = 0; i < 64; i++)
        entry[i].key.empty <= 1'b1;
    end else if (insert || writing) begin
      for (int i = 0; i < 64; i++) begin
        logic low_before;
        logic high_before;
        logic high_before_2;
        low_before = i > 0 && low_ahead[i-1];
        high_before = i > 0 && high_ahead[i-1];
        high_before_2 = i > 1 && high_ahead[i-2];
        if (low_ahead[i]) begin
          if (!low_before)
            entry[i] <= low;
          else if (!high_before)
            entry[i] <= entry[i-1];
          else if (!high_before_2)
            entry[i] <= high;
          else
            entry[i] <= entry[i-2];
        end
      end
    end
  end

  // table write
  logic busy;

  assign busy = write_start | writing;

  always_ff @(posedge clk) begin
    if (reset) begin
      writing <= 1'b0;
      write_count <= 6'd0;
      write_done <= 1'b0;
    end else begin
      write_done <= writing && write_count == 6'd63;
      if (write_start) begin
        writing <= 1'b1;
        write_count <= 6'd0;
      end else if (writing) begin
        writing <= write_count != 6'd63;
        write_count <= write_count + 6'd1;
      end
    end
  end

  // reads, granted at once when the table is not being written
  logic sram_enable;
  logic [5:0] sram_address;
  logic [27:0] sram_write_data;
  logic [27:0] sram_read_data;
  logic a_pending;
  logic b_pending;
  logic [27:0] read_data;

  assign a_grant = a_request & ~busy & ~reset;
  assign b_grant = b_request & ~a_request & ~busy & ~reset;
  assign sram_enable = writing | a_grant | b_grant;
  assign sram_address = writing ? 6'd63 - write_count : a_grant ? a_index : b_index;
  assign sram_write_data = {6'd0, entry[63].key.reliability, entry[63].decision, entry[63].position};

  sram_64x28 u_table (
    .clk(clk),
    .test_enable(test_enable),
    .enable(sram_enable),
    .write(writing),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      a_pending <= 1'b0;
      b_pending <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_pending <= a_grant;
      b_pending <= b_grant;
      a_valid <= a_pending;
      b_valid <= b_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (a_pending || b_pending)
      read_data <= sram_read_data;
  end

  assign a_data = read_data;
  assign b_data = read_data;

  // the lane order that the compare relies on
  logic [1:0] previous_valid;
  logic [29:0] previous_position;

  always_ff @(posedge clk) begin
    previous_valid <= enable ? candidate_valid : 2'b00;
    previous_position <= candidate_position;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (enable && candidate_valid == 2'b11)
        assert (candidate_position[14:0] < candidate_position[29:15]);
      if (enable && candidate_valid[0] && previous_valid[0])
        assert (candidate_position[14:0] > previous_position[14:0]);
      if (enable && candidate_valid[1] && previous_valid[1])
        assert (candidate_position[29:15] > previous_position[29:15]);
      assert (!(writing && insert));
    end
  end

endmodule
