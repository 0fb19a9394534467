module ldpc_lane (
  input  logic       clk,

  input  logic       input_load,
  input  logic [7:0] input_value,

  input  logic       one_compute,
  input  logic [5:0] one_edge_ahead,
  input  logic       one_first_iteration,
  input  logic       minimum_update,
  input  logic       minimum_first,
  input  logic [5:0] minimum_edge,
  input  logic [6:0] offset_negative,
  input  logic [5:0] offset_cap,
  input  logic       record_load,

  input  logic       check_load,
  input  logic [7:0] check_read_byte,
  input  logic [1:0] check_write_select,
  output logic [7:0] check_write_byte,

  output logic [7:0] buffer_write_byte,
  input  logic       buffer_load,
  input  logic       buffer_select,
  input  logic [7:0] buffer_read_byte_0,
  input  logic [7:0] buffer_read_byte_1,

  input  logic       two_compute,
  input  logic [5:0] two_edge_ahead,
  output logic [7:0] lane_output,

  input  logic       own_update,
  input  logic       own_first,
  output logic       own_check
);

  logic [7:0]  lane_input_q;
  logic [7:0]  lane_output_q;
  logic [7:0]  t_q;
  logic [7:0]  buffer_q;
  logic [55:0] record_q;
  logic [22:0] next_q;
  logic [5:0]  min1_q;
  logic [5:0]  min2_q;
  logic [5:0]  index_q;
  logic        parity_q;
  logic        own_q;
  logic        old_r1_select_q;
  logic        old_r2_select_q;
  logic        two_match_q;
  logic [5:0]  reduced_q;
  logic        reduced_sign_q;

  // record of the current layer from the check store
  logic [5:0] old_r1;
  logic [5:0] old_r2;
  logic [5:0] old_index;
  logic       old_parity;

  assign old_r1 = record_q[41:36];
  assign old_r2 = record_q[47:42];
  assign old_index = record_q[53:48];
  assign old_parity = record_q[54];

  // record being built, for pass two and the check store
  logic [5:0] new_r1;
  logic [5:0] new_r2;
  logic [5:0] new_index;
  logic       new_parity;

  assign new_r1 = next_q[9:4];
  assign new_r2 = next_q[15:10];
  assign new_index = next_q[21:16];
  assign new_parity = next_q[22];

  // value plus or minus a magnitude, saturated to -127 and 127
  function automatic logic [7:0] add_saturate(input logic [7:0] value, input logic negative, input logic [5:0] magnitude);
    logic [8:0] sum;
    if (negative) begin
      sum = {value[7], value} - {3'b000, magnitude};
    end else begin
      sum = {value[7], value} + {3'b000, magnitude};
    end
    if (!sum[8] && sum[7]) begin
      return 8'h7f;
    end
    if (sum[8] && (!sum[7] || (sum[6:0] == 7'd0))) begin
      return 8'h81;
    end
    return sum[7:0];
  endfunction

  // second forward shifter stage
  always_ff @(posedge clk) begin
    if (input_load) begin
      lane_input_q <= input_value;
    end
  end

  // message selects are registered a cycle ahead, off the broadcast edge numbers.
  // in the first iteration Rold is zero
  always_ff @(posedge clk) begin
    old_r1_select_q <= !one_first_iteration && (one_edge_ahead != old_index);
    old_r2_select_q <= !one_first_iteration && (one_edge_ahead == old_index);
    two_match_q <= (two_edge_ahead == new_index);
  end

  // pass one
  logic [5:0] old_magnitude;
  logic       old_negative;
  logic [7:0] t_value;

  always_comb begin
    old_magnitude = ({6{old_r1_select_q}} & old_r1) | ({6{old_r2_select_q}} & old_r2);
    old_negative = old_parity ^ record_q[0];
    t_value = add_saturate(lane_input_q, !old_negative, old_magnitude);
  end

  always_ff @(posedge clk) begin
    if (one_compute) begin
      t_q <= t_value;
    end
  end

  assign buffer_write_byte = t_q;

  // old signs leave at bit 0 while new signs enter at bit 35, and the check
  // store shifts in one byte a word
  always_ff @(posedge clk) begin
    if (check_load) begin
      record_q <= {check_read_byte, record_q[55:8]};
    end else if (one_compute) begin
      record_q[35:0] <= {t_value[7], record_q[35:1]};
    end
  end

  // minima are kept after the offset. a tie made by the offset can move the
  // index, but both minima are then equal and the messages do not change
  logic [6:0] t_ones;
  logic       t_large;
  logic [6:0] t_difference;
  logic [5:0] t_reduced;
  logic [5:0] min1_base;
  logic [5:0] min2_base;
  logic [5:0] index_base;
  logic       parity_base;

  always_comb begin
    // |T| is t_ones plus the sign bit
    t_ones = t_q[7] ? ~t_q[6:0] : t_q[6:0];
    t_large = t_ones[6] || (t_q[7] && (t_ones[5:0] == 6'd63));
    t_difference = {1'b0, t_ones[5:0]} + offset_negative + {6'd0, t_q[7]};
    if (t_large) begin
      t_reduced = offset_cap;
    end else if (t_difference[6]) begin
      t_reduced = 6'd0;
    end else begin
      t_reduced = t_difference[5:0];
    end
    min1_base = minimum_first ? 6'd63 : min1_q;
    min2_base = minimum_first ? 6'd63 : min2_q;
    index_base = minimum_first ? 6'd0 : index_q;
    parity_base = minimum_first ? 1'b0 : parity_q;
  end

  always_ff @(posedge clk) begin
    reduced_q <= t_reduced;
    reduced_sign_q <= t_q[7];
  end

  always_ff @(posedge clk) begin
    if (minimum_update) begin
      parity_q <= parity_base ^ reduced_sign_q;
      if (reduced_q < min1_base) begin
        min1_q <= reduced_q;
        min2_q <= min1_base;
        index_q <= minimum_edge;
      end else begin
        min1_q <= min1_base;
        min2_q <= (reduced_q < min2_base) ? reduced_q : min2_base;
        index_q <= index_base;
      end
    end
  end

  // record bits 32 to 54
  always_ff @(posedge clk) begin
    if (record_load) begin
      next_q <= {parity_q, index_q, min2_q, min1_q, record_q[35:32]};
    end
  end

  always_comb begin
    case (check_write_select)
      2'd1: check_write_byte = next_q[7:0];
      2'd2: check_write_byte = next_q[15:8];
      2'd3: check_write_byte = {1'b0, next_q[22:16]};
      default: check_write_byte = record_q[35:28];
    endcase
  end

  // pass two
  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_q <= buffer_select ? buffer_read_byte_1 : buffer_read_byte_0;
    end
  end

  logic [5:0] new_magnitude;
  logic       new_negative;

  always_comb begin
    new_magnitude = two_match_q ? new_r2 : new_r1;
    new_negative = new_parity ^ buffer_q[7];
  end

  always_ff @(posedge clk) begin
    if (two_compute) begin
      lane_output_q <= add_saturate(buffer_q, new_negative, new_magnitude);
    end
  end

  assign lane_output = lane_output_q;

  // own check bit
  always_ff @(posedge clk) begin
    if (own_update) begin
      own_q <= (own_first ? 1'b0 : own_q) ^ lane_output_q[7];
    end
  end

  assign own_check = own_q;

endmodule
