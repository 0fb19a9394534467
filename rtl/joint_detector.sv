module joint_detector (
  input  logic           clk,
  input  logic           reset,
  input  logic           start,
  input  logic           abort,
  input  logic [47:0]    taps,
  input  logic [2:0]     rel_shift,
  input  logic [5:0]     pin_valid,
  input  logic [89:0]    pin_position,
  input  logic [5:0]     pin_value,
  output logic           store_read_enable,
  output logic [10:0]    store_read_address,
  input  logic [116:0]   store_read_data,
  output logic [1:0]     rank_valid,
  output logic [29:0]    rank_position,
  output logic [1:0]     rank_decision,
  output logic [11:0]    rank_reliability,
  output logic           write_valid,
  output logic [7:0]     write_pair,
  output logic [1023:0]  write_data,
  output logic           done
);

  // engine 1 starts at position 9,184, which is slot 4 of word 1,020
  localparam logic [10:0] ENGINE1_FIRST_WORD = 11'd1020;
  localparam logic [10:0] LAST_WORD_INDEX = 11'd1027;
  localparam logic [14:0] ENGINE1_FIRST_POSITION = 15'd9184;
  localparam logic [14:0] ENGINE1_FIRST_KEPT = 15'd9216;
  localparam logic [14:0] LAST_POSITION = 15'd18431;

  // trial cycles of the step windows. Engine 1 reads at cycle 1 and engine 0 at cycle 2, every
  // nine cycles after; a word reaches an engine three cycles after its read.
  localparam logic [13:0] ENGINE0_FIRST_STEP = 14'd5;
  localparam logic [13:0] ENGINE0_LAST_STEP = 14'd9252;
  localparam logic [13:0] ENGINE1_FIRST_STEP = 14'd8;
  localparam logic [13:0] ENGINE1_FIRST_FLUSH = 14'd9256;
  localparam logic [13:0] ENGINE1_LAST_STEP = 14'd9287;

  logic halt;
  logic running;
  logic [13:0] trial_cycle;

  assign halt = reset | abort;

  always_ff @(posedge clk) begin
    if (halt) begin
      running <= 1'b0;
      trial_cycle <= 14'd0;
    end else if (start) begin
      running <= 1'b1;
      trial_cycle <= 14'd1;
    end else if (running) begin
      running <= !done;
      trial_cycle <= trial_cycle + 14'd1;
    end
  end

  // ideal values y'(u) for b[n] = 0, shared by both engines
  logic [71:0] ideal [2];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      for (int u = 0; u < 8; u++) begin
        logic [8:0] sum;
        sum = {{3{taps[24*i+5]}}, taps[24*i +: 6]};
        for (int k = 1; k < 4; k++) begin
          if (u[3-k])
            sum = sum - {{3{taps[24*i+6*k+5]}}, taps[24*i+6*k +: 6]};
          else
            sum = sum + {{3{taps[24*i+6*k+5]}}, taps[24*i+6*k +: 6]};
        end
        ideal[i][9*u +: 9] <= sum;
      end
    end
  end

  // store reads
  logic fetching;
  logic [3:0] phase;
  logic [10:0] word_index;
  logic fetch_engine;
  logic arrive_valid;
  logic arrive_engine;
  logic load_valid;
  logic load_engine;

  always_ff @(posedge clk) begin
    if (halt) begin
      fetching <= 1'b0;
      phase <= 4'd0;
      word_index <= 11'd0;
      store_read_enable <= 1'b0;
      store_read_address <= 11'd0;
      fetch_engine <= 1'b0;
    end else if (start) begin
      fetching <= 1'b1;
      phase <= 4'd0;
      word_index <= 11'd0;
      store_read_enable <= 1'b1;
      store_read_address <= ENGINE1_FIRST_WORD;
      fetch_engine <= 1'b1;
    end else begin
      if (running)
        phase <= phase == 4'd8 ? 4'd0 : phase + 4'd1;
      store_read_enable <= 1'b0;
      if (fetching && phase == 4'd8) begin
        store_read_enable <= 1'b1;
        store_read_address <= word_index + ENGINE1_FIRST_WORD;
        fetch_engine <= 1'b1;
      end
      if (fetching && phase == 4'd0) begin
        store_read_enable <= 1'b1;
        store_read_address <= word_index;
        fetch_engine <= 1'b0;
        word_index <= word_index + 11'd1;
        fetching <= word_index != LAST_WORD_INDEX;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (halt) begin
      arrive_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      arrive_valid <= store_read_enable;
      load_valid <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_engine <= fetch_engine;
    load_engine <= arrive_engine;
  end

  // sample words, read one slot a cycle
  logic [107:0] word [2];
  logic [3:0] slot [2];
  logic [11:0] sample [2];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (load_valid && load_engine == e[0])
        word[e] <= store_read_data[107:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (load_valid && load_engine == e[0])
        slot[e] <= 4'd0;
      else if (running)
        slot[e] <= slot[e] + 4'd1;
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      sample[e] = word[e][11:0];
      for (int q = 1; q < 9; q++) begin
        if (slot[e] == q[3:0])
          sample[e] = word[e][12*q +: 12];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && load_valid)
      assert (store_read_data[116:108] == 9'd0);
  end

  // step windows
  logic [1:0] step_valid;
  logic flush;
  logic [14:0] step_position [2];
  logic [1:0] step_keep;
  logic [1:0] step_pinned;
  logic [1:0] step_pin_value;

  always_ff @(posedge clk) begin
    if (halt || start) begin
      step_valid <= 2'b00;
      flush <= 1'b0;
    end else if (running) begin
      if (trial_cycle == ENGINE0_FIRST_STEP - 14'd1)
        step_valid[0] <= 1'b1;
      if (trial_cycle == ENGINE0_LAST_STEP)
        step_valid[0] <= 1'b0;
      if (trial_cycle == ENGINE1_FIRST_STEP - 14'd1)
        step_valid[1] <= 1'b1;
      if (trial_cycle == ENGINE1_FIRST_FLUSH - 14'd1)
        flush <= 1'b1;
      if (trial_cycle == ENGINE1_LAST_STEP) begin
        step_valid[1] <= 1'b0;
        flush <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step_position[0] <= 15'd0;
      step_position[1] <= ENGINE1_FIRST_POSITION;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (step_valid[e])
          step_position[e] <= step_position[e] + 15'd1;
      end
    end
  end

  // engine 0 keeps outputs from step 32 and engine 1 from step 64
  assign step_keep[0] = step_position[0] >= 15'd32;
  assign step_keep[1] = step_position[1] >= ENGINE1_FIRST_KEPT + 15'd32;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      step_pinned[e] = 1'b0;
      step_pin_value[e] = 1'b0;
      for (int i = 0; i < 6; i++) begin
        if (pin_valid[i] && pin_position[15*i +: 15] == step_position[e]) begin
          step_pinned[e] = 1'b1;
          step_pin_value[e] = pin_value[i];
        end
      end
    end
  end

  // engines
  logic [1:0] out_valid;
  logic [1:0] out_keep;
  logic [1:0] out_decision;
  logic [5:0] out_reliability [2];
  logic [1:0] out_pinned;
  logic [1:0] out_pin_value;

  for (genvar e = 0; e < 2; e++) begin : engine
    sova_engine u_sova (
      .clk(clk),
      .reset(halt | start),
      .clear(start),
      .step_valid(step_valid[e]),
      .step_flush(e == 1 ? flush : 1'b0),
      .step_keep(step_keep[e]),
      .step_pinned(step_pinned[e]),
      .step_pin_value(step_pin_value[e]),
      .sample0(sample[e][5:0]),
      .sample1(sample[e][11:6]),
      .ideal0(ideal[0]),
      .ideal1(ideal[1]),
      .rel_shift(rel_shift),
      .out_valid(out_valid[e]),
      .out_keep(out_keep[e]),
      .out_decision(out_decision[e]),
      .out_reliability(out_reliability[e]),
      .out_pinned(out_pinned[e]),
      .out_pin_value(out_pin_value[e])
    );
  end

  // kept outputs
  logic [1:0] kept;
  logic [14:0] output_position [2];
  logic [7:0] channel_value [2];

  assign kept = out_valid & out_keep;

  always_ff @(posedge clk) begin
    if (start) begin
      output_position[0] <= 15'd0;
      output_position[1] <= ENGINE1_FIRST_KEPT;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (kept[e])
          output_position[e] <= output_position[e] + 15'd1;
      end
    end
  end

  assign rank_valid = kept;
  assign rank_position = {output_position[1], output_position[0]};
  assign rank_decision = out_decision;
  assign rank_reliability = {out_reliability[1], out_reliability[0]};

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      if (out_pinned[e])
        channel_value[e] = out_pin_value[e] ? 8'd129 : 8'd127;
      else if (out_decision[e])
        channel_value[e] = -{2'd0, out_reliability[e]};
      else
        channel_value[e] = {2'd0, out_reliability[e]};
    end
  end

  // pair buffers in bank order: value 64h + 8b + r of a pair is row 8b + r of column 2k + h
  logic [1023:0] pair_buffer [2];
  logic [1:0] pair_end;
  logic write_engine;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int j = 0; j < 128; j++) begin
        if (kept[e] && output_position[e][6:0] == j[6:0])
          pair_buffer[e][128*(j/8%8) + 64*(j/64) + 8*(j%8) +: 8] <= channel_value[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++)
      pair_end[e] = kept[e] && output_position[e][6:0] == 7'd127;
  end

  always_ff @(posedge clk) begin
    if (halt) begin
      write_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      write_valid <= |pair_end;
      done <= write_valid && write_engine && write_pair == LAST_POSITION[14:7];
    end
  end

  always_ff @(posedge clk) begin
    if (|pair_end) begin
      write_engine <= pair_end[1];
      write_pair <= pair_end[1] ? output_position[1][14:7] : output_position[0][14:7];
    end
  end

  assign write_data = write_engine ? pair_buffer[1] : pair_buffer[0];

  always_ff @(posedge clk) begin
    if (!halt) begin
      assert (!(start && running));
      assert (!(pair_end[0] && pair_end[1]));
      if (pair_end[1] && output_position[1] == LAST_POSITION)
        assert (!step_valid[0] && !out_valid[0]);
    end
  end

endmodule
