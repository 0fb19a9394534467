module sova_engine (
  input  logic           clk,
  input  logic           reset,
  input  logic           clear,
  input  logic           step_valid,
  input  logic           step_flush,
  input  logic           step_keep,
  input  logic           step_pinned,
  input  logic           step_pin_value,
  input  logic [5:0]     sample0,
  input  logic [5:0]     sample1,
  input  logic [71:0]    ideal0,
  input  logic [71:0]    ideal1,
  input  logic [2:0]     rel_shift,
  output logic           out_valid,
  output logic           out_keep,
  output logic           out_decision,
  output logic [5:0]     out_reliability,
  output logic           out_pinned,
  output logic           out_pin_value
);

  // |e| below 64 and a flag for 64 or more, which saturates the branch metric on its own
  function automatic logic [6:0] clipped_error(input logic [5:0] sample, input logic [8:0] ideal, input logic add);
    logic [9:0] error;
    logic [9:0] magnitude;
    if (add)
      error = {{4{sample[5]}}, sample} + {ideal[8], ideal};
    else
      error = {{4{sample[5]}}, sample} - {ideal[8], ideal};
    magnitude = error[9] ? -error : error;
    return {magnitude[9:6] != 4'd0, magnitude[5:0]};
  endfunction

  function automatic logic [5:0] min_reliability(input logic [5:0] current, input logic differ, input logic [5:0] rel);
    return (differ && rel < current) ? rel : current;
  endfunction

  // error stage
  logic error_valid;
  logic error_flush;
  logic error_keep;
  logic error_pinned;
  logic error_pin_value;
  logic [15:0] error_saturated;
  logic [5:0] error_magnitude0 [16];
  logic [5:0] error_magnitude1 [16];

  always_ff @(posedge clk) begin
    if (reset)
      error_valid <= 1'b0;
    else
      error_valid <= step_valid;
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      error_flush <= step_flush;
      error_keep <= step_keep;
      error_pinned <= step_pinned;
      error_pin_value <= step_pin_value;
    end
  end

  // ideal values are stored for b[n] = 0 only, since inverting all four bits negates them
  always_ff @(posedge clk) begin
    if (step_valid) begin
      for (int u = 0; u < 16; u++) begin
        logic [6:0] clipped0;
        logic [6:0] clipped1;
        if (u < 8) begin
          clipped0 = clipped_error(sample0, ideal0[9*u +: 9], 1'b0);
          clipped1 = clipped_error(sample1, ideal1[9*u +: 9], 1'b0);
        end else begin
          clipped0 = clipped_error(sample0, ideal0[9*(15-u) +: 9], 1'b1);
          clipped1 = clipped_error(sample1, ideal1[9*(15-u) +: 9], 1'b1);
        end
        error_saturated[u] <= clipped0[6] | clipped1[6];
        error_magnitude0[u] <= clipped0[5:0];
        error_magnitude1[u] <= clipped1[5:0];
      end
    end
  end

  // branch metric stage
  logic metric_valid;
  logic metric_keep;
  logic metric_pinned;
  logic metric_pin_value;
  logic [9:0] branch_metric [16];

  always_ff @(posedge clk) begin
    if (reset)
      metric_valid <= 1'b0;
    else
      metric_valid <= error_valid;
  end

  always_ff @(posedge clk) begin
    if (error_valid) begin
      metric_keep <= error_keep;
      metric_pinned <= error_pinned;
      metric_pin_value <= error_pin_value;
    end
  end

  // a square is 0 or 1 modulo 4, so the two low bits never carry and each square is shifted alone
  always_ff @(posedge clk) begin
    if (error_valid) begin
      for (int u = 0; u < 16; u++) begin
        logic [11:0] square0;
        logic [11:0] square1;
        logic [10:0] sum;
        square0 = error_magnitude0[u] * error_magnitude0[u];
        square1 = error_magnitude1[u] * error_magnitude1[u];
        sum = 11'(square0 >> 2) + 11'(square1 >> 2);
        if (error_flush)
          branch_metric[u] <= 10'd0;
        else if (error_pinned && (u >= 8) != error_pin_value)
          branch_metric[u] <= 10'd1023;
        else if (error_saturated[u] || sum[10])
          branch_metric[u] <= 10'd1023;
        else
          branch_metric[u] <= sum[9:0];
      end
    end
  end

  // add, compare, select
  logic compare_valid;
  logic compare_keep;
  logic compare_pinned;
  logic compare_pin_value;
  logic [13:0] path_metric [8];
  logic [7:0] compare_select;
  logic [5:0] compare_rel [8];

  always_ff @(posedge clk) begin
    if (reset)
      compare_valid <= 1'b0;
    else
      compare_valid <= metric_valid;
  end

  always_ff @(posedge clk) begin
    if (metric_valid) begin
      compare_keep <= metric_keep;
      compare_pinned <= metric_pinned;
      compare_pin_value <= metric_pin_value;
    end
  end

  // the difference is summed from the four terms directly so that it does not wait for both candidates
  always_ff @(posedge clk) begin
    if (clear) begin
      for (int s = 0; s < 8; s++)
        path_metric[s] <= 14'd0;
    end else if (metric_valid) begin
      for (int s = 0; s < 8; s++) begin
        logic [13:0] candidate_a;
        logic [13:0] candidate_b;
        logic [13:0] difference;
        logic [13:0] shifted;
        int a;
        int u;
        a = 2 * (s % 4);
        u = 8 * (s / 4) + a;
        candidate_a = path_metric[a] + {4'd0, branch_metric[u]};
        candidate_b = path_metric[a+1] + {4'd0, branch_metric[u+1]};
        difference = path_metric[a+1] + {4'd0, branch_metric[u+1]} - path_metric[a] - {4'd0, branch_metric[u]};
        shifted = (difference[13] ? -difference : difference) >> rel_shift;
        path_metric[s] <= difference[13] ? candidate_b : candidate_a;
        compare_select[s] <= difference[13];
        compare_rel[s] <= shifted[13:6] != 8'd0 ? 6'd63 : shifted[5:0];
      end
    end
  end

  // register exchange
  logic [28:0] decision [8];
  logic [5:0] reliability [8][28:0];
  logic [31:0] pinned_history;
  logic [31:0] pin_value_history;

  // Index j holds the decision of 3 + j steps back. Steps 0 to 2 of a state are its own bits at full
  // reliability, so they are not stored, and step 3 (index 0) always differs between the two predecessors.
  always_ff @(posedge clk) begin
    if (compare_valid) begin
      for (int s = 0; s < 8; s++) begin
        int a;
        a = 2 * (s % 4);
        decision[s][0] <= compare_select[s];
        reliability[s][0] <= compare_rel[s];
        for (int k = 1; k < 29; k++) begin
          decision[s][k] <= compare_select[s] ? decision[a+1][k-1] : decision[a][k-1];
          reliability[s][k] <= min_reliability(compare_select[s] ? reliability[a+1][k-1] : reliability[a][k-1],
                                               decision[a][k-1] ^ decision[a+1][k-1], compare_rel[s]);
        end
      end
      pinned_history <= {pinned_history[30:0], compare_pinned};
      pin_value_history <= {pin_value_history[30:0], compare_pin_value};
    end
  end

  // output from state 0, for the position 32 steps back
  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= compare_valid;
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      out_keep <= compare_keep;
      out_decision <= compare_select[0] ? decision[1][28] : decision[0][28];
      out_reliability <= min_reliability(compare_select[0] ? reliability[1][28] : reliability[0][28],
                                         decision[0][28] ^ decision[1][28], compare_rel[0]);
      out_pinned <= pinned_history[31];
      out_pin_value <= pin_value_history[31];
    end
  end

endmodule
