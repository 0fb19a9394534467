module sample_store (
  input  logic           clk,
  input  logic           reset,
  input  logic           test_enable,
  input  logic           smp_valid,
  output logic           smp_ready,
  input  logic [47:0]    smp_data,
  input  logic           smp_last,
  output logic           first_beat,
  output logic           stored,
  input  logic           release_hold,
  output logic           framing_error,
  input  logic           read_enable,
  input  logic [10:0]    read_address,
  output logic [116:0]   read_data
);

  localparam logic [12:0] LAST_BEAT = 13'd4607;

  // framing
  logic ready;
  logic discarding;
  logic [12:0] beat;
  logic [3:0] phase;
  logic accept;
  logic receive;
  logic final_beat;

  assign smp_ready = ready & ~reset;
  assign accept = smp_valid & smp_ready;
  assign receive = accept & ~discarding;
  assign final_beat = beat == LAST_BEAT;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b1;
      discarding <= 1'b0;
      beat <= 13'd0;
      phase <= 4'd0;
    end else if (accept) begin
      if (discarding) begin
        discarding <= !smp_last;
      end else if (final_beat || smp_last) begin
        beat <= 13'd0;
        phase <= 4'd0;
        ready <= !(final_beat && smp_last);
        discarding <= !smp_last;
      end else begin
        beat <= beat + 13'd1;
        phase <= phase == 4'd8 ? 4'd0 : phase + 4'd1;
      end
    end else if (release_hold) begin
      ready <= 1'b1;
    end
  end

  // beat register
  logic beat_valid;
  logic beat_first;
  logic codeword_end;
  logic [3:0] beat_phase;
  logic [47:0] beat_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      codeword_end <= 1'b0;
      first_beat <= 1'b0;
      framing_error <= 1'b0;
      stored <= 1'b0;
    end else begin
      beat_valid <= receive;
      codeword_end <= receive & final_beat & smp_last;
      first_beat <= receive & (beat == 13'd0);
      framing_error <= receive & (final_beat != smp_last);
      stored <= codeword_end;
    end
  end

  always_ff @(posedge clk) begin
    if (receive) begin
      beat_first <= beat == 13'd0;
      beat_phase <= phase;
      beat_data <= smp_data;
    end
  end

  // packer: beat j brings positions 4j to 4j + 3, and nine beats fill four words
  logic [3:0] start_slot;
  logic word_complete;
  logic [11:0] slot [9];
  logic [107:0] write_word;
  logic [10:0] write_address;
  logic word_write;

  always_comb begin
    case (beat_phase)
      4'd0: start_slot = 4'd0;
      4'd1: start_slot = 4'd4;
      4'd2: start_slot = 4'd8;
      4'd3: start_slot = 4'd3;
      4'd4: start_slot = 4'd7;
      4'd5: start_slot = 4'd2;
      4'd6: start_slot = 4'd6;
      4'd7: start_slot = 4'd1;
      default: start_slot = 4'd5;
    endcase
  end

  assign word_complete = !beat_phase[0] && beat_phase != 4'd0;
  assign word_write = beat_valid & word_complete;

  // slots before the start slot belong to the next word
  always_comb begin
    for (int q = 0; q < 9; q++) begin
      logic [3:0] distance;
      distance = q[3:0] >= start_slot ? q[3:0] - start_slot : q[3:0] + 4'd9 - start_slot;
      if (q[3:0] >= start_slot && distance < 4'd4)
        write_word[12*q +: 12] = beat_data[12*distance[1:0] +: 12];
      else
        write_word[12*q +: 12] = slot[q];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int q = 0; q < 9; q++) begin
        logic [3:0] distance;
        distance = q[3:0] >= start_slot ? q[3:0] - start_slot : q[3:0] + 4'd9 - start_slot;
        if (distance < 4'd4)
          slot[q] <= beat_data[12*distance[1:0] +: 12];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      write_address <= 11'd0;
    else if (beat_valid && beat_first)
      write_address <= 11'd0;
    else if (word_write)
      write_address <= write_address + 11'd1;
  end

  // macros, with the write side taking the port while a frame is received
  logic sram_enable;
  logic [10:0] sram_address;
  logic [116:0] sram_write_data;
  logic [116:0] sram_read_data;
  logic read_pending;

  assign sram_enable = word_write | read_enable;
  assign sram_address = word_write ? write_address : read_address;
  assign sram_write_data = {9'd0, write_word};

  for (genvar m = 0; m < 3; m++) begin : macro
    sram_2048x39 u_sram (
      .clk(clk),
      .test_enable(test_enable),
      .enable(sram_enable),
      .write(word_write),
      .address(sram_address),
      .write_data(sram_write_data[39*m +: 39]),
      .read_data(sram_read_data[39*m +: 39])
    );
  end

  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      read_data <= sram_read_data;
  end

  always_ff @(posedge clk) begin
    if (!reset)
      assert (!(word_write && read_enable));
  end

endmodule
