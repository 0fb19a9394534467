module output_stream (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         fail,
  output logic         read_enable,
  output logic [7:0]   read_pair,
  input  logic [127:0] read_signs,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data,
  output logic         dec_last,
  output logic         dec_fail,
  output logic         done
);

  // a read holds its slots for five cycles, from the request to the pop of
  // its last beat, and fewer than six slots leave gaps in dec_valid
  localparam int DEPTH = 6;
  localparam int LAST_SLOT = DEPTH - 1;

  logic        active;
  logic [8:0]  read_column;
  logic [2:0]  reserved;
  logic [1:0]  read_beats;
  logic        may_read;
  logic [1:0]  flight_beats [3];
  logic [63:0] slot [DEPTH];
  logic [2:0]  write_slot;
  logic [2:0]  read_slot;
  logic [2:0]  stored_beats;
  logic        output_valid;
  logic [7:0]  beat;
  logic        take;
  logic        pop;
  logic [1:0]  push_beats;

  function automatic logic [2:0] next_slot(input logic [2:0] index);
    next_slot = (index == 3'(LAST_SLOT)) ? 3'd0 : index + 3'd1;
  endfunction

  // payload columns 0 to 223 come two to a pair, the rest one to a pair
  assign read_beats = read_column[8:5] < 4'd7 ? 2'd2 : 2'd1;
  assign may_read = active & ~read_column[8] & ({1'b0, reserved} + {2'b0, read_beats} <= 4'(DEPTH));

  assign push_beats = flight_beats[2];
  assign take = ~output_valid | dec_ready;
  assign pop = take & (stored_beats != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      read_column <= 9'd0;
      read_enable <= 1'b0;
      read_pair <= 8'd0;
      flight_beats[0] <= 2'd0;
      flight_beats[1] <= 2'd0;
      flight_beats[2] <= 2'd0;
      reserved <= 3'd0;
      write_slot <= 3'd0;
      read_slot <= 3'd0;
      stored_beats <= 3'd0;
      output_valid <= 1'b0;
      beat <= 8'd0;
      dec_last <= 1'b0;
      dec_fail <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start) begin
        active <= 1'b1;
        read_column <= 9'd0;
        beat <= 8'd0;
        dec_fail <= fail;
      end

      // reads, with slots reserved up front for their beats
      read_enable <= may_read;
      if (may_read) begin
        read_pair <= read_column < 9'd224 ? read_column[8:1] : 8'(read_column - 9'd112);
        read_column <= read_column + {7'd0, read_beats};
      end
      flight_beats[0] <= may_read ? read_beats : 2'd0;
      flight_beats[1] <= flight_beats[0];
      flight_beats[2] <= flight_beats[1];
      reserved <= reserved + (may_read ? {1'b0, read_beats} : 3'd0) - {2'b0, pop};

      if (push_beats == 2'd2)
        write_slot <= next_slot(next_slot(write_slot));
      else if (push_beats == 2'd1)
        write_slot <= next_slot(write_slot);
      stored_beats <= stored_beats + {1'b0, push_beats} - {2'b0, pop};

      // output register
      if (pop)
        read_slot <= next_slot(read_slot);
      if (take)
        output_valid <= pop;
      if (pop) begin
        dec_last <= beat == 8'd255;
        beat <= beat + 8'd1;
      end

      if (output_valid & dec_ready & dec_last) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_beats != 2'd0)
      slot[write_slot] <= read_signs[63:0];
    if (push_beats == 2'd2)
      slot[next_slot(write_slot)] <= read_signs[127:64];
    if (pop)
      dec_data <= slot[read_slot];
  end

  assign dec_valid = output_valid & ~reset;

endmodule
