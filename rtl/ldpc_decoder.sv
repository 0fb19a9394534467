module ldpc_decoder (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,
  input  logic          start,
  input  logic          abort,
  input  logic [3:0]    iteration_cap,
  input  logic [3:0]    offset,
  input  logic          detect_write_valid,
  input  logic [7:0]    detect_write_pair,
  input  logic [1023:0] detect_write_data,
  output logic          done,
  output logic          converged,
  output logic [3:0]    iterations,
  input  logic          read_enable,
  input  logic [7:0]    read_pair,
  output logic [127:0]  read_signs
);

  // phase_q counts the edge that ends the current cycle, 0 to 49 in a layer's
  // slot. pass two, the writes and the syndrome of the prior layer run in the
  // slot after its own

  logic       running_q;
  logic [5:0] phase_q;
  logic [4:0] layer_q;
  logic [3:0] iteration_q;
  logic       prior_valid_q;
  logic [4:0] prior_layer_q;
  logic [3:0] prior_iteration_q;
  logic       done_q;
  logic       converged_q;
  logic [3:0] iterations_q;

  logic active;
  logic prior_active;
  logic phase_odd;
  logic syndrome_zero;
  logic decide;
  logic converge_now;
  logic last_layer;
  logic stop;

  assign active = (running_q || start) && !abort;
  assign prior_active = active && prior_valid_q;
  assign phase_odd = phase_q[0];

  // zero test and stop. until layer 31 of the first iteration some check bits
  // still belong to the last codeword
  assign decide = prior_active && (phase_q == 6'd49);
  assign last_layer = (prior_layer_q == 5'd31) && (prior_iteration_q == iteration_cap - 4'd1);
  assign converge_now = decide && syndrome_zero && ((prior_iteration_q != 4'd0) || (prior_layer_q == 5'd31));
  assign stop = decide && (converge_now || last_layer);

  always_ff @(posedge clk) begin
    if (reset || abort || stop) begin
      running_q <= 1'b0;
      phase_q <= '0;
      layer_q <= '0;
      iteration_q <= '0;
      prior_valid_q <= 1'b0;
      prior_layer_q <= '0;
      prior_iteration_q <= '0;
    end else if (active) begin
      running_q <= 1'b1;
      if (phase_q == 6'd49) begin
        phase_q <= '0;
        layer_q <= layer_q + 5'd1;
        if (layer_q == 5'd31) begin
          iteration_q <= iteration_q + 4'd1;
        end
        prior_valid_q <= 1'b1;
        prior_layer_q <= layer_q;
        prior_iteration_q <= iteration_q;
      end else begin
        phase_q <= phase_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_q <= 1'b0;
      converged_q <= 1'b0;
      iterations_q <= '0;
    end else begin
      done_q <= stop;
      if (stop) begin
        converged_q <= converge_now;
        iterations_q <= prior_iteration_q + 4'd1;
      end
    end
  end

  assign done = done_q;
  assign converged = converged_q;
  assign iterations = iterations_q;

  // phase windows
  function automatic logic in_window(input logic [5:0] phase, input int first, input int last);
    return (int'(phase) >= first) && (int'(phase) <= last);
  endfunction

  logic read_launch;
  logic write_launch;
  logic write_shift;

  assign read_launch = active && !phase_odd && in_window(phase_q, 0, 34);
  assign write_launch = prior_active && phase_odd && in_window(phase_q, 9, 43);
  assign write_shift = prior_active && phase_odd && in_window(phase_q, 5, 45);

  // these controls are decoded a cycle ahead from next_phase. no window starts
  // at phase 0, so the layers of the current slot apply
  logic [5:0] next_phase;

  assign next_phase = phase_q + 6'd1;

  logic       input_load_q;
  logic       forward_odd_q;
  logic [5:0] forward_amount_q;
  logic       one_compute_q;
  logic [5:0] one_edge_ahead_q;
  logic       one_first_iteration_q;
  logic       minimum_update_q;
  logic       minimum_first_q;
  logic [5:0] minimum_edge_q;
  logic       record_load_q;
  logic       check_load_q;
  logic [1:0] check_write_select_q;
  logic       buffer_load_q;
  logic       buffer_select_q;
  logic       two_compute_q;
  logic [5:0] two_edge_ahead_q;
  logic [6:0] offset_negative_q;
  logic [5:0] offset_cap_q;
  logic       own_update_q;
  logic       own_first_q;
  logic       read_capture_q;
  logic       inverse_load_q;
  logic [2:0] inverse_fine_q;
  logic [2:0] inverse_coarse_q;
  logic       write_even_load_q;
  logic       write_odd_load_q;
  logic       new_sign_load_q;
  logic       old_sign_load_q;
  logic       change_load_q;

  // shifts in flight
  logic [11:0] read_shift_q;
  logic [5:0]  read_shift_hold_q;
  logic [19:0] write_stage_q [4];

  // inverse shift amounts
  logic [2:0] fine_shift;
  logic [5:0] coarse_shift;
  logic [2:0] fine_minus;
  logic [2:0] coarse_minus;

  assign fine_shift = phase_odd ? write_stage_q[0][2:0] : write_stage_q[0][8:6];
  assign coarse_shift = phase_odd ? write_stage_q[0][11:6] : write_stage_q[1][5:0];
  assign fine_minus = 3'd0 - fine_shift;
  assign coarse_minus = 3'd0 - coarse_shift[5:3] - 3'(coarse_shift[2:0] != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      input_load_q <= 1'b0;
      one_compute_q <= 1'b0;
      minimum_update_q <= 1'b0;
      minimum_first_q <= 1'b0;
      record_load_q <= 1'b0;
      check_load_q <= 1'b0;
      check_write_select_q <= '0;
      buffer_load_q <= 1'b0;
      two_compute_q <= 1'b0;
      own_update_q <= 1'b0;
      own_first_q <= 1'b0;
      read_capture_q <= 1'b0;
      inverse_load_q <= 1'b0;
      write_even_load_q <= 1'b0;
      write_odd_load_q <= 1'b0;
      new_sign_load_q <= 1'b0;
      old_sign_load_q <= 1'b0;
      change_load_q <= 1'b0;
    end else begin
      // pass one
      input_load_q <= active && in_window(next_phase, 3, 38);
      one_compute_q <= active && in_window(next_phase, 4, 39);
      minimum_update_q <= active && in_window(next_phase, 6, 41);
      minimum_first_q <= active && (next_phase == 6'd6);
      record_load_q <= active && (next_phase == 6'd42);
      check_load_q <= active && in_window(next_phase, 42, 48);
      read_capture_q <= active && !next_phase[0] && in_window(next_phase, 2, 36);

      // pass two and write back
      check_write_select_q <= (prior_active && in_window(next_phase, 2, 4)) ? 2'(next_phase - 6'd1) : 2'd0;
      buffer_load_q <= prior_active && in_window(next_phase, 5, 40);
      two_compute_q <= prior_active && in_window(next_phase, 6, 41);
      own_update_q <= prior_active && in_window(next_phase, 7, 42);
      own_first_q <= prior_active && (next_phase == 6'd7);
      inverse_load_q <= prior_active && in_window(next_phase, 7, 42);
      write_even_load_q <= prior_active && !next_phase[0] && in_window(next_phase, 8, 42);
      write_odd_load_q <= prior_active && next_phase[0] && in_window(next_phase, 9, 43);
      new_sign_load_q <= prior_active && !next_phase[0] && in_window(next_phase, 10, 44);
      old_sign_load_q <= prior_active && next_phase[0] && in_window(next_phase, 11, 45);
      change_load_q <= prior_active && !next_phase[0] && in_window(next_phase, 12, 46);
    end
  end

  // edge numbers and shift amounts
  always_ff @(posedge clk) begin
    one_edge_ahead_q <= next_phase - 6'd3;
    minimum_edge_q <= next_phase - 6'd6;
    two_edge_ahead_q <= next_phase - 6'd5;
    offset_negative_q <= 7'd0 - {3'b000, offset};
    offset_cap_q <= 6'd63 - {2'b00, offset};
    one_first_iteration_q <= (iteration_q == 4'd0);
    buffer_select_q <= prior_layer_q[0];
    forward_odd_q <= phase_odd;
    forward_amount_q <= phase_odd ? read_shift_hold_q : read_shift_q[11:6];
    inverse_fine_q <= fine_minus;
    inverse_coarse_q <= coarse_minus;
  end

  // schedule lookups a cycle before use, reads in odd phases and writes in
  // even phases. idle looks up slot 0 of layer 0 for the first read
  logic       table_read_side;
  logic [4:0] table_layer;
  logic [4:0] table_slot;
  logic [7:0] table_pair;
  logic [5:0] table_shift_even;
  logic [5:0] table_shift_odd;
  logic [19:0] table_q;

  assign table_read_side = !running_q || phase_odd;

  always_comb begin
    if (!table_read_side) begin
      table_layer = prior_layer_q;
      table_slot = 5'((phase_q - 6'd4) >> 1);
    end else if (phase_q == 6'd49) begin
      table_layer = layer_q + 5'd1;
      table_slot = 5'd0;
    end else begin
      table_layer = layer_q;
      table_slot = 5'((phase_q + 6'd1) >> 1);
    end
  end

  schedule_table u_schedule (
    .layer(table_layer),
    .slot(table_slot),
    .pair(table_pair),
    .shift_even(table_shift_even),
    .shift_odd(table_shift_odd)
  );

  always_ff @(posedge clk) begin
    table_q <= {table_pair, table_shift_even, table_shift_odd};
  end

  // the hold copy also moves once after the last read, for the last odd column
  always_ff @(posedge clk) begin
    if (active && !phase_odd && in_window(phase_q, 0, 36)) begin
      read_shift_q <= table_q[11:0];
      read_shift_hold_q <= read_shift_q[5:0];
    end
  end

  // written pairs, one stage every two cycles
  always_ff @(posedge clk) begin
    if (write_shift) begin
      write_stage_q[0] <= table_q;
      write_stage_q[1] <= write_stage_q[0];
      write_stage_q[2] <= write_stage_q[1];
      write_stage_q[3] <= write_stage_q[2];
    end
  end

  // detection writes wait for an odd phase
  logic       detect_waiting_q;
  logic [7:0] detect_pair_q;
  logic       detect_request;
  logic       detect_slot_free;
  logic       detect_launch;
  logic [7:0] detect_address;
  logic       port_launch;

  assign detect_request = detect_write_valid || detect_waiting_q;
  assign detect_slot_free = !active || phase_odd;
  assign detect_launch = detect_request && detect_slot_free;
  assign detect_address = detect_write_valid ? detect_write_pair : detect_pair_q;
  assign port_launch = read_enable && !active && !detect_launch;

  always_ff @(posedge clk) begin
    if (reset) begin
      detect_waiting_q <= 1'b0;
    end else begin
      detect_waiting_q <= detect_request && !detect_slot_free;
    end
  end

  always_ff @(posedge clk) begin
    if (detect_write_valid) begin
      detect_pair_q <= detect_write_pair;
    end
  end

  logic       bank_launch;
  logic       bank_launch_write;
  logic [7:0] bank_launch_address;

  always_comb begin
    bank_launch = read_launch || write_launch || detect_launch || port_launch;
    bank_launch_write = write_launch || detect_launch;
    if (read_launch) begin
      bank_launch_address = table_q[19:12];
    end else if (write_launch) begin
      bank_launch_address = write_stage_q[1][19:12];
    end else if (detect_launch) begin
      bank_launch_address = detect_address;
    end else begin
      bank_launch_address = read_pair;
    end
  end

  // forward shifter
  logic [511:0] read_column;
  logic [511:0] lane_column;
  logic [511:0] write_column;
  logic [511:0] inverse_column;
  logic [511:0] lane_results;
  logic [511:0] inverse_q;
  logic [127:0] old_signs;
  logic [127:0] new_signs;

  ldpc_rotator #(.WIDTH(8)) u_forward (
    .data(read_column),
    .amount(forward_amount_q),
    .rotated(lane_column)
  );

  // inverse shifter, fine then coarse
  ldpc_rotator #(.WIDTH(8)) u_inverse_fine (
    .data(lane_results),
    .amount({3'b000, inverse_fine_q}),
    .rotated(inverse_column)
  );

  always_ff @(posedge clk) begin
    if (inverse_load_q) begin
      inverse_q <= inverse_column;
    end
  end

  ldpc_rotator #(.WIDTH(8)) u_inverse_coarse (
    .data(inverse_q),
    .amount({inverse_coarse_q, 3'b000}),
    .rotated(write_column)
  );

  // posterior banks
  for (genvar bank = 0; bank < 8; bank++) begin : u_bank
    logic         bank_enable_q;
    logic         bank_write_q;
    logic [7:0]   bank_address_q;
    logic [127:0] bank_write_data_q;
    logic [127:0] bank_read_data_q;
    logic [15:0]  bank_new_sign_q;
    logic [15:0]  bank_old_sign_q;
    logic [127:0] bank_read_data;

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable_q <= 1'b0;
        bank_write_q <= 1'b0;
      end else begin
        bank_enable_q <= bank_launch;
        bank_write_q <= bank_launch_write;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_launch) begin
        bank_address_q <= bank_launch_address;
      end
    end

    always_ff @(posedge clk) begin
      if (detect_write_valid) begin
        bank_write_data_q <= detect_write_data[128*bank +: 128];
      end else begin
        if (write_even_load_q) begin
          bank_write_data_q[63:0] <= write_column[64*bank +: 64];
        end
        if (write_odd_load_q) begin
          bank_write_data_q[127:64] <= write_column[64*bank +: 64];
        end
      end
    end

    sram_256x128 u_memory (
      .clk(clk),
      .test_enable(test_enable),
      .enable(bank_enable_q),
      .write(bank_write_q),
      .address(bank_address_q),
      .write_data(bank_write_data_q),
      .read_data(bank_read_data)
    );

    // the read register holds the odd column for one more cycle
    always_ff @(posedge clk) begin
      if (read_capture_q) begin
        bank_read_data_q <= bank_read_data;
      end
    end

    assign read_column[64*bank +: 64] = forward_odd_q ? bank_read_data_q[127:64] : bank_read_data_q[63:0];

    // signs before and after each decoder write, from the old word that the write returns
    always_ff @(posedge clk) begin
      if (new_sign_load_q) begin
        for (int row = 0; row < 16; row++) begin
          bank_new_sign_q[row] <= bank_write_data_q[8*row+7];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (old_sign_load_q) begin
        for (int row = 0; row < 16; row++) begin
          bank_old_sign_q[row] <= bank_read_data[8*row+7];
        end
      end
    end

    for (genvar row = 0; row < 8; row++) begin : u_row
      assign read_signs[8*bank + row] = bank_read_data[8*row+7];
      assign read_signs[64 + 8*bank + row] = bank_read_data[64+8*row+7];
      assign old_signs[8*bank + row] = bank_old_sign_q[row];
      assign old_signs[64 + 8*bank + row] = bank_old_sign_q[8+row];
      assign new_signs[8*bank + row] = bank_new_sign_q[row];
      assign new_signs[64 + 8*bank + row] = bank_new_sign_q[8+row];
    end
  end

  // lanes
  logic [511:0] check_read_data;
  logic [511:0] check_write_data;
  logic [511:0] buffer_write_data;
  logic [511:0] buffer_read_data_0;
  logic [511:0] buffer_read_data_1;
  logic [63:0]  own_checks;

  for (genvar lane = 0; lane < 64; lane++) begin : u_lane
    ldpc_lane u_core (
      .clk(clk),
      .input_load(input_load_q),
      .input_value(lane_column[8*lane +: 8]),
      .one_compute(one_compute_q),
      .one_edge_ahead(one_edge_ahead_q),
      .one_first_iteration(one_first_iteration_q),
      .minimum_update(minimum_update_q),
      .minimum_first(minimum_first_q),
      .minimum_edge(minimum_edge_q),
      .offset_negative(offset_negative_q),
      .offset_cap(offset_cap_q),
      .record_load(record_load_q),
      .check_load(check_load_q),
      .check_read_byte(check_read_data[8*lane +: 8]),
      .check_write_select(check_write_select_q),
      .check_write_byte(check_write_data[8*lane +: 8]),
      .buffer_write_byte(buffer_write_data[8*lane +: 8]),
      .buffer_load(buffer_load_q),
      .buffer_select(buffer_select_q),
      .buffer_read_byte_0(buffer_read_data_0[8*lane +: 8]),
      .buffer_read_byte_1(buffer_read_data_1[8*lane +: 8]),
      .two_compute(two_compute_q),
      .two_edge_ahead(two_edge_ahead_q),
      .lane_output(lane_results[8*lane +: 8]),
      .own_update(own_update_q),
      .own_first(own_first_q),
      .own_check(own_checks[lane])
    );
  end

  // check store
  logic       check_write_low;
  logic       check_read;
  logic       check_write_high;
  logic       check_launch;
  logic [7:0] check_address;

  assign check_write_low = active && ((phase_q == 6'd11) || (phase_q == 6'd19) || (phase_q == 6'd27) || (phase_q == 6'd35));
  assign check_read = active && in_window(phase_q, 40, 46);
  assign check_write_high = prior_active && in_window(phase_q, 1, 3);
  assign check_launch = check_write_low || check_read || check_write_high;

  always_comb begin
    if (check_write_high) begin
      check_address = {prior_layer_q, 3'(phase_q + 6'd3)};
    end else if (check_read) begin
      check_address = {layer_q + 5'd1, 3'(phase_q - 6'd40)};
    end else begin
      check_address = {layer_q, 3'((phase_q - 6'd11) >> 3)};
    end
  end

  ldpc_check_store u_check_store (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .launch(check_launch),
    .launch_write(!check_read),
    .launch_address(check_address),
    .write_data(check_write_data),
    .read_data(check_read_data)
  );

  // lane buffers
  ldpc_lane_buffer u_lane_buffer (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .write_launch(active && in_window(phase_q, 4, 39)),
    .write_buffer(layer_q[0]),
    .write_address(phase_q - 6'd4),
    .read_launch(prior_active && in_window(phase_q, 3, 38)),
    .read_buffer(prior_layer_q[0]),
    .read_address(phase_q - 6'd3),
    .write_data(buffer_write_data),
    .read_data_0(buffer_read_data_0),
    .read_data_1(buffer_read_data_1)
  );

  // running syndrome
  logic [127:0] change_q;

  always_ff @(posedge clk) begin
    if (change_load_q) begin
      change_q <= old_signs ^ new_signs;
    end
  end

  // other layers of the written pair
  logic [3:0]  other_valid;
  logic [19:0] other_layer;
  logic [23:0] other_rotation;
  logic [47:0] other_even_q;
  logic [47:0] other_odd_q;

  syndrome_table u_other_layers (
    .layer(prior_layer_q),
    .edge_index(phase_q - 6'd10),
    .other_valid(other_valid),
    .other_layer(other_layer),
    .other_rotation(other_rotation)
  );

  always_ff @(posedge clk) begin
    if (prior_active && !phase_odd && in_window(phase_q, 10, 44)) begin
      other_even_q <= {other_valid, other_layer, other_rotation};
    end
    if (prior_active && phase_odd && in_window(phase_q, 11, 45)) begin
      other_odd_q <= {other_valid, other_layer, other_rotation};
    end
  end

  // entries 0 and 1, then 2 and 3, with the target layers decoded one-hot
  logic        flip_load;
  logic [5:0]  flip_even_amount [4];
  logic [5:0]  flip_odd_amount [4];
  logic [31:0] flip_hit_q [2];
  logic [5:0]  flip_even_q [2];
  logic [5:0]  flip_odd_q [2];
  logic [1:0]  hold_valid_q;
  logic [4:0]  hold_layer_q [2];
  logic [5:0]  hold_even_q [2];
  logic [5:0]  hold_odd_q [2];
  logic [31:0] set_hit_q;

  assign flip_load = prior_active && !phase_odd && in_window(phase_q, 12, 46);

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      flip_even_amount[entry] = other_even_q[6*entry +: 6] + write_stage_q[3][11:6];
      flip_odd_amount[entry] = other_odd_q[6*entry +: 6] + write_stage_q[3][5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flip_hit_q[0] <= '0;
      flip_hit_q[1] <= '0;
      hold_valid_q <= '0;
      set_hit_q <= '0;
    end else begin
      for (int bus = 0; bus < 2; bus++) begin
        for (int layer = 0; layer < 32; layer++) begin
          if (flip_load) begin
            flip_hit_q[bus][layer] <= other_even_q[44+bus] && (other_even_q[24 + 5*bus +: 5] == 5'(layer));
          end else begin
            flip_hit_q[bus][layer] <= hold_valid_q[bus] && (hold_layer_q[bus] == 5'(layer));
          end
        end
      end
      hold_valid_q <= flip_load ? other_even_q[47:46] : 2'b00;
      for (int layer = 0; layer < 32; layer++) begin
        set_hit_q[layer] <= prior_active && (next_phase == 6'd43) && (prior_layer_q == 5'(layer));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flip_load) begin
      for (int bus = 0; bus < 2; bus++) begin
        flip_even_q[bus] <= flip_even_amount[bus];
        flip_odd_q[bus] <= flip_odd_amount[bus];
        hold_layer_q[bus] <= other_even_q[34 + 5*bus +: 5];
        hold_even_q[bus] <= flip_even_amount[2+bus];
        hold_odd_q[bus] <= flip_odd_amount[2+bus];
      end
    end else begin
      flip_even_q <= hold_even_q;
      flip_odd_q <= hold_odd_q;
    end
  end

  ldpc_syndrome u_syndrome (
    .clk(clk),
    .change(change_q),
    .flip_a_hit(flip_hit_q[0]),
    .flip_a_even_amount(flip_even_q[0]),
    .flip_a_odd_amount(flip_odd_q[0]),
    .flip_b_hit(flip_hit_q[1]),
    .flip_b_even_amount(flip_even_q[1]),
    .flip_b_odd_amount(flip_odd_q[1]),
    .set_hit(set_hit_q),
    .set_bits(own_checks),
    .zero(syndrome_zero)
  );

  // hazard checks, pending_q feeds only the assertions
  logic [255:0] pending_q;

  always_ff @(posedge clk) begin
    if (reset || abort || stop) begin
      pending_q <= '0;
    end else begin
      if (read_launch) begin
        pending_q[table_q[19:12]] <= 1'b1;
      end
      if (detect_write_valid) begin
        pending_q[detect_write_pair] <= 1'b1;
      end
      if (write_launch) begin
        pending_q[write_stage_q[1][19:12]] <= 1'b0;
      end
      if (detect_launch) begin
        pending_q[detect_address] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      read_after_write: assert (!(read_launch && pending_q[table_q[19:12]]));
      port_after_write: assert (!(port_launch && pending_q[read_pair]));
      detect_after_read: assert (!(detect_write_valid && pending_q[detect_write_pair]));
      detect_write_slot: assert (!(detect_write_valid && prior_active && in_window(phase_q, 8, 43)));
      detect_spacing: assert (!(detect_write_valid && detect_waiting_q));
      port_while_busy: assert (!(read_enable && (active || detect_launch)));
      same_other_layers: assert (!(flip_load && (other_even_q[47:24] != other_odd_q[47:24])));
    end
  end

endmodule
