module control_registers (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        clk,
  input  logic        reset,

  // register access from the slave
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_write_data,
  input  logic [3:0]  access_strobe,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_read_data,
  output logic        irq,

  // configuration, read by the core when a codeword starts
  output logic [2:0]  pin_count,
  output logic [3:0]  iteration_cap,
  output logic [2:0]  rel_shift,
  output logic [3:0]  offset,
  output logic [47:0] taps,

  // core side
  output logic        abort,
  output logic        clear_counts,
  input  logic        busy,
  input  logic [6:0]  result_trials,
  input  logic [3:0]  result_iterations,
  input  logic        result_fail,
  input  logic [15:0] trial_cycles,
  input  logic [31:0] decoded_count,
  input  logic [31:0] failed_count,
  input  logic [31:0] framing_count,
  input  logic        event_done,
  input  logic        event_failed,
  input  logic        event_framing,

  // rank table read port
  output logic        rank_request,
  output logic [5:0]  rank_index,
  input  logic        rank_grant,
  input  logic        rank_valid,
  input  logic [21:0] rank_data
);

  localparam logic [31:0] BLOCK_ID = 32'h5244_0100;

  // ID[7:0] is the metal revision. Each bit is read from its own tie cell, kept by synthesis and the layout,
  // which the layout places beside a spare tie of the other value: a metal-only change sets any value by moving
  // a bit's net from one tie to the other. The base layers give BLOCK_ID[7:0].
  logic [7:0] metal_revision;
  for (genvar i = 0; i < 8; i++) begin : g_revision
    if (BLOCK_ID[i]) begin : g_high
      (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_tie (.H(metal_revision[i]));
    end else begin : g_low
      (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_tie (.L(metal_revision[i]));
    end
  end

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONFIG = 10'h001;
  localparam logic [9:0] WORD_TARGET0 = 10'h002;
  localparam logic [9:0] WORD_TARGET1 = 10'h003;
  localparam logic [9:0] WORD_COMMAND = 10'h004;
  localparam logic [9:0] WORD_STATUS = 10'h005;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h006;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h007;
  localparam logic [9:0] WORD_RESULT = 10'h008;
  localparam logic [9:0] WORD_TRIAL_CYCLES = 10'h009;
  localparam logic [9:0] WORD_DECODED_COUNT = 10'h00A;
  localparam logic [9:0] WORD_FAILED_COUNT = 10'h00B;
  localparam logic [9:0] WORD_FRAMING_COUNT = 10'h00C;

  // reset of each domain as seen by the other
  logic reset_delayed;
  logic core_in_reset;
  logic either_reset_axi;
  logic either_reset_core;

  // a core reset of one cycle can fall between two AXI edges, so the AXI
  // side samples it stretched by one core cycle
  always_ff @(posedge clk)
    reset_delayed <= reset;

  assign core_in_reset = reset | reset_delayed;
  assign either_reset_axi = axi_reset | core_in_reset;
  assign either_reset_core = reset | axi_reset;

  // address decode
  logic [9:0] word;
  logic       aligned;
  logic       is_rank;
  logic       is_core;
  logic       is_listed;

  assign word = access_address[11:2];
  assign aligned = access_address[1:0] == 2'd0;
  assign is_rank = aligned & (access_address[11:8] == 4'h1);
  assign is_core = is_rank | (aligned & (word >= WORD_RESULT) & (word <= WORD_FRAMING_COUNT));
  assign is_listed = is_rank | (aligned & (word <= WORD_FRAMING_COUNT));

  // configuration with strobes applied
  logic [15:0] config_value;
  logic [15:0] config_written;
  logic        config_legal;
  logic [31:0] target0_value;
  logic [31:0] target1_value;

  assign config_value = {offset, 1'b0, rel_shift, iteration_cap, 1'b0, pin_count};
  assign target0_value = {2'b0, taps[23:18], 2'b0, taps[17:12], 2'b0, taps[11:6], 2'b0, taps[5:0]};
  assign target1_value = {2'b0, taps[47:42], 2'b0, taps[41:36], 2'b0, taps[35:30], 2'b0, taps[29:24]};

  always_comb begin
    config_written = config_value;
    if (access_strobe[0])
      config_written[7:0] = access_write_data[7:0];
    if (access_strobe[1])
      config_written[15:8] = access_write_data[15:8];
  end

  assign config_legal = (config_written[2:0] != 3'd0) & (config_written[2:0] != 3'd7) & (config_written[7:4] != 4'd0);

  logic write_config;
  logic write_target0;
  logic write_target1;
  logic write_command;
  logic write_irq_status;
  logic write_irq_enable;

  assign write_config = access_valid & access_write & aligned & (word == WORD_CONFIG) & config_legal;
  assign write_target0 = access_valid & access_write & aligned & (word == WORD_TARGET0);
  assign write_target1 = access_valid & access_write & aligned & (word == WORD_TARGET1);
  assign write_command = access_valid & access_write & aligned & (word == WORD_COMMAND) & access_strobe[0];
  assign write_irq_status = access_valid & access_write & aligned & (word == WORD_IRQ_STATUS) & access_strobe[0];
  assign write_irq_enable = access_valid & access_write & aligned & (word == WORD_IRQ_ENABLE) & access_strobe[0];

  // configuration registers
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      pin_count <= 3'd3;
      iteration_cap <= 4'd5;
      rel_shift <= 3'd2;
      offset <= 4'd1;
      taps <= {6'd3, 6'd7, 6'd11, 6'd5, 6'd2, 6'd6, 6'd12, 6'd6};
    end else begin
      if (write_config) begin
        pin_count <= config_written[2:0];
        iteration_cap <= config_written[7:4];
        rel_shift <= config_written[10:8];
        offset <= config_written[15:12];
      end
      for (int tap = 0; tap < 4; tap++) begin
        if (write_target0 & access_strobe[tap])
          taps[6 * tap +: 6] <= access_write_data[8 * tap +: 6];
        if (write_target1 & access_strobe[tap])
          taps[24 + 6 * tap +: 6] <= access_write_data[8 * tap +: 6];
      end
    end
  end

  // commands, crossing to the core as toggles
  logic [1:0] command_toggle;
  logic [1:0] command_seen;

  always_ff @(posedge axi_clk) begin
    if (either_reset_axi)
      command_toggle <= 2'b00;
    else if (write_command)
      command_toggle <= command_toggle ^ access_write_data[1:0];
  end

  always_ff @(posedge clk) begin
    if (either_reset_core) begin
      command_seen <= 2'b00;
      abort <= 1'b0;
      clear_counts <= 1'b0;
    end else begin
      command_seen <= command_toggle;
      abort <= command_toggle[0] ^ command_seen[0];
      clear_counts <= command_toggle[1] ^ command_seen[1];
    end
  end

  // core events, crossing to the AXI side as toggles
  // an event that comes while the previous toggle is unanswered waits in
  // pending, because two toggles between AXI edges would cancel
  logic [2:0] event_in;
  logic [2:0] event_pending;
  logic [2:0] event_toggle;
  logic [2:0] event_seen;
  logic [2:0] event_arrived;

  assign event_in = {event_framing, event_failed, event_done};

  always_ff @(posedge clk) begin
    if (either_reset_core) begin
      event_pending <= 3'b000;
      event_toggle <= 3'b000;
    end else begin
      for (int index = 0; index < 3; index++) begin
        if (event_pending[index] & (event_toggle[index] == event_seen[index])) begin
          event_toggle[index] <= ~event_toggle[index];
          event_pending[index] <= event_in[index];
        end else if (event_in[index]) begin
          event_pending[index] <= 1'b1;
        end
      end
    end
  end

  assign event_arrived = event_toggle ^ event_seen;

  always_ff @(posedge axi_clk) begin
    if (either_reset_axi)
      event_seen <= 3'b000;
    else
      event_seen <= event_toggle;
  end

  // interrupt status and enable
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] irq_status_next;
  logic [2:0] irq_enable_next;

  always_comb begin
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (write_irq_status)
      irq_status_next = irq_status & ~access_write_data[2:0];
    if (~core_in_reset)
      irq_status_next = irq_status_next | event_arrived;
    if (write_irq_enable)
      irq_enable_next = access_write_data[2:0];
  end

  logic irq_register;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      irq_status <= 3'b000;
      irq_enable <= 3'b000;
      irq_register <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_register <= |(irq_status_next & irq_enable_next);
    end
  end

  assign irq = irq_register & ~axi_reset;

  // rank table reads, a request toggle out and a reply toggle back
  logic rank_request_toggle;
  logic rank_reply_seen;
  logic rank_waiting;
  logic rank_start;
  logic rank_replied;

  assign rank_start = access_valid & ~access_write & is_rank & ~core_in_reset;

  always_ff @(posedge axi_clk) begin
    if (either_reset_axi) begin
      rank_request_toggle <= 1'b0;
      rank_reply_seen <= 1'b0;
      rank_waiting <= 1'b0;
    end else begin
      if (rank_start) begin
        rank_request_toggle <= ~rank_request_toggle;
        rank_waiting <= 1'b1;
      end
      if (rank_replied) begin
        rank_reply_seen <= ~rank_reply_seen;
        rank_waiting <= 1'b0;
      end
    end
  end

  // the core side finishes every ranker request it has made, because the
  // port must hold a request until granted, and an AXI reset only drops the reply
  logic       rank_request_seen;
  logic       rank_reply_toggle;
  logic       rank_wanted;
  logic       rank_busy;
  logic [21:0] rank_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      rank_busy <= 1'b0;
      rank_request <= 1'b0;
      rank_index <= 6'd0;
    end else begin
      if (~rank_busy & ~axi_reset & (rank_request_toggle != rank_request_seen)) begin
        rank_busy <= 1'b1;
        rank_request <= 1'b1;
        rank_index <= access_address[7:2];
      end
      if (rank_request & rank_grant)
        rank_request <= 1'b0;
      if (rank_valid)
        rank_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (either_reset_core) begin
      rank_request_seen <= 1'b0;
      rank_reply_toggle <= 1'b0;
      rank_wanted <= 1'b0;
    end else begin
      if (~rank_busy & (rank_request_toggle != rank_request_seen)) begin
        rank_request_seen <= rank_request_toggle;
        rank_wanted <= 1'b1;
      end
      if (rank_valid & rank_wanted) begin
        rank_reply_toggle <= ~rank_reply_toggle;
        rank_wanted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rank_valid)
      rank_entry <= rank_data;
  end

  assign rank_replied = rank_waiting & ~core_in_reset & (rank_reply_toggle != rank_reply_seen);

  // responses
  logic immediate;
  logic immediate_error;
  logic rank_failed;

  assign immediate = access_valid & ~rank_start;
  assign immediate_error = ~is_listed
                         | (is_core & core_in_reset)
                         | (access_write & aligned & (word == WORD_CONFIG) & ~config_legal);
  assign rank_failed = rank_waiting & core_in_reset;

  assign response_valid = immediate | rank_replied | rank_failed;
  assign response_error = immediate ? immediate_error : rank_failed;

  always_comb begin
    response_read_data = 32'd0;
    if (is_rank) begin
      response_read_data = {10'd0, rank_entry};
    end else begin
      case (word)
        WORD_ID:            response_read_data = {BLOCK_ID[31:8], metal_revision};
        WORD_CONFIG:        response_read_data = {16'd0, config_value};
        WORD_TARGET0:       response_read_data = target0_value;
        WORD_TARGET1:       response_read_data = target1_value;
        WORD_STATUS:        response_read_data = {30'd0, core_in_reset, busy};
        WORD_IRQ_STATUS:    response_read_data = {29'd0, irq_status};
        WORD_IRQ_ENABLE:    response_read_data = {29'd0, irq_enable};
        WORD_RESULT:        response_read_data = {15'd0, result_fail, 4'd0, result_iterations, 1'b0, result_trials};
        WORD_TRIAL_CYCLES:  response_read_data = {16'd0, trial_cycles};
        WORD_DECODED_COUNT: response_read_data = decoded_count;
        WORD_FAILED_COUNT:  response_read_data = failed_count;
        WORD_FRAMING_COUNT: response_read_data = framing_count;
        default:            response_read_data = 32'd0;
      endcase
    end
  end

endmodule
