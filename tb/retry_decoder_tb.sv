`timescale 1ns/1ps

module retry_decoder_tb;

  // case files
  localparam int SAMPLE_BEATS = 4608;
  localparam int DECODED_BEATS = 256;
  localparam int RESULT_WORDS = 72;
  localparam int CASE_COUNT = 10;

  localparam int CLEAN = 0;
  localparam int CLEAN2 = 1;
  localparam int RETRY = 2;
  localparam int RETRY6 = 3;
  localparam int LATE = 4;
  localparam int NEVER = 5;
  localparam int STALE = 6;
  localparam int CUSTOM = 7;
  localparam int PLAIN = 8;
  localparam int FLIPS = 9;

  function automatic string case_name(input int id);
    case (id)
      CLEAN: return "clean";
      CLEAN2: return "clean2";
      RETRY: return "retry";
      RETRY6: return "retry6";
      LATE: return "late";
      NEVER: return "never";
      STALE: return "stale";
      PLAIN: return "plain";
      FLIPS: return "flips";
      default: return "custom";
    endcase
  endfunction

  // limits
  localparam int DETECTION_BOUND = 9300;
  localparam int ITERATION_BOUND = 1600;
  localparam int TRIAL_BOUND = DETECTION_BOUND + 5 * ITERATION_BOUND;
  localparam int PORT_ALLOWANCE = 64;
  localparam int GUARD_CYCLES = 9000;
  localparam int ABORT_LATENCY = 400;
  localparam int ABORT_IN_DECODING = 10000;
  localparam int AXI_TIMEOUT = 20000;
  localparam int CROSSING_WAIT = 24;

  // the stop layer's last write lands 7 cycles before the bound in word 6,
  // and its zero test falls between the two
  localparam int DECISION_WINDOW = 7;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_TARGET0 = 12'h008;
  localparam logic [11:0] REG_TARGET1 = 12'h00C;
  localparam logic [11:0] REG_COMMAND = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_RESULT = 12'h020;
  localparam logic [11:0] REG_TRIAL_CYCLES = 12'h024;
  localparam logic [11:0] REG_DECODED_COUNT = 12'h028;
  localparam logic [11:0] REG_FAILED_COUNT = 12'h02C;
  localparam logic [11:0] REG_FRAMING_COUNT = 12'h030;
  localparam logic [11:0] REG_RANK = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h5244_0100;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_1253;
  localparam logic [31:0] TARGET0_RESET = 32'h0206_0C06;
  localparam logic [31:0] TARGET1_RESET = 32'h0307_0B05;
  localparam logic [31:0] CONFIG_MASK = 32'h0000_F7F7;
  localparam logic [31:0] TARGET_MASK = 32'h3F3F_3F3F;

  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_FAILED = 32'h2;
  localparam logic [31:0] IRQ_FRAMING = 32'h4;

  localparam logic [31:0] COMMAND_ABORT = 32'h1;
  localparam logic [31:0] COMMAND_CLEAR_COUNTS = 32'h2;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [47:0] smp_data = '0;
  logic smp_last = 1'b0;

  logic dec_valid;
  logic dec_ready = 1'b0;
  logic [63:0] dec_data;
  logic dec_last;
  logic dec_fail;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  retry_decoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_last(smp_last),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .dec_fail(dec_fail),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string case_dir;
  real period_ns;
  int period_ps;
  real high_ns;
  real low_ns;
  real drive_ns;
  real sample_ns;
  real act_ns;
  real axi_sample_ns;
  longint run_limit = 100000;

  // clocks
  // both clocks change in one statement block, so their rising edges fall in
  // one time step and neither domain sees the other's update first
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    drive_ns = $rtoi(period_ps * 0.225) / 1000.0;
    act_ns = $rtoi(period_ps * 0.3) / 1000.0;
    sample_ns = $rtoi(period_ps * 0.73) / 1000.0;
    axi_sample_ns = sample_ns + period_ps / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // case data
  logic [47:0] samples [CASE_COUNT * SAMPLE_BEATS];
  logic [63:0] decoded [CASE_COUNT * DECODED_BEATS];
  logic [31:0] results [CASE_COUNT * RESULT_WORDS];
  bit case_loaded [CASE_COUNT] = '{default: 1'b0};

  function automatic logic [31:0] result_word(input int id, input int index);
    return results[id * RESULT_WORDS + index];
  endfunction

  function automatic int case_trials(input int id);
    return int'(result_word(id, 3));
  endfunction

  function automatic bit case_fail(input int id);
    return result_word(id, 5) != 0;
  endfunction

  // the bound scales with the iteration cap that the case programs
  function automatic int trial_bound(input int id);
    return DETECTION_BOUND + ITERATION_BOUND * int'(result_word(id, 0) >> 4 & 32'hF);
  endfunction

  // failure and pass
  longint core_cycle = 0;

  bit failed = 1'b0;

  // the process that failed is parked, because $finish only ends the run at
  // the end of the time step and later checks would otherwise still print
  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s: %s (clk cycle %0d)", test_name, reason, core_cycle);
    failed = 1'b1;
    $finish;
    wait (!failed);
  endtask

  task automatic pass();
    if (failed)
      return;
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic int count_lines(input string path);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while ($fgets(line, fd) != 0)
      if (line.len() > 1 && line.substr(0, 1) != "//")
        count++;
    $fclose(fd);
    return count;
  endfunction

  task automatic check_file(input string path, input int lines);
    int found;
    found = count_lines(path);
    if (found < 0)
      fail($sformatf("case file %s is missing", path));
    if (found != lines)
      fail($sformatf("case file %s has %0d lines, not %0d", path, found, lines));
  endtask

  task automatic load_case(input int id);
    string base;
    if (case_loaded[id])
      return;
    base = {case_dir, "/", case_name(id)};
    check_file({base, ".samples.hex"}, SAMPLE_BEATS);
    check_file({base, ".decoded.hex"}, DECODED_BEATS);
    check_file({base, ".result.hex"}, RESULT_WORDS);
    $readmemh({base, ".samples.hex"}, samples, id * SAMPLE_BEATS, id * SAMPLE_BEATS + SAMPLE_BEATS - 1);
    $readmemh({base, ".decoded.hex"}, decoded, id * DECODED_BEATS, id * DECODED_BEATS + DECODED_BEATS - 1);
    $readmemh({base, ".result.hex"}, results, id * RESULT_WORDS, id * RESULT_WORDS + RESULT_WORDS - 1);
    if (case_trials(id) < 1 || case_trials(id) > 64)
      fail($sformatf("case %s gives %0d trials", case_name(id), case_trials(id)));
    if (result_word(id, 4) < 1 || result_word(id, 4) > 15)
      fail($sformatf("case %s gives %0d iterations", case_name(id), result_word(id, 4)));
    if (result_word(id, 5) > 1)
      fail($sformatf("case %s gives fail %0d", case_name(id), result_word(id, 5)));
    case_loaded[id] = 1'b1;
    $display("case %s: CONFIG 0x%08h, %0d trials, %0d iterations, fail %0d, longest trial %0d cycles",
             case_name(id), result_word(id, 0), case_trials(id), result_word(id, 4), result_word(id, 5),
             result_word(id, 6));
  endtask

  // reset tracking, counted in edges since the pin last changed
  int core_low_edges = 0;
  int core_high_edges = 0;
  int axi_low_edges = 0;
  int axi_high_edges = 0;
  bit checks_armed = 1'b0;

  // sample source
  typedef struct packed {
    int case_id;
    int first;
    int beats;
    int last_beat;
    bit codeword;
    bit aborted;
    bit aborted_known;
  } frame_t;

  frame_t frame_queue [$];
  frame_t frame;
  bit frame_active = 1'b0;
  int frame_beat = 0;
  longint beats_accepted = 0;
  int source_gap_percent = 0;
  longint source_pause_at = -1;
  int source_pause_cycles = 0;
  int source_pause_left = 0;
  bit smp_fire = 1'b0;
  longint guard_until = 0;

  // decoded sink
  typedef struct packed {
    int case_id;
    bit check_data;
    bit fail;
    bit bound;
    longint end_cycle;
  } codeword_t;

  codeword_t expected [$];
  int sink_beat = 0;
  longint decoded_beats = 0;
  int codewords_received = 0;
  int frames_cut = 0;
  int sink_ready_percent = 100;
  bit sink_hold = 1'b0;
  longint sink_stall_at = -1;
  int sink_stall_cycles = 0;
  int sink_stall_left = 0;
  bit bound_checks = 1'b1;
  bit bound_seen = 1'b0;
  bit dec_fire = 1'b0;
  logic [65:0] fire_beat;
  bit beat_held = 1'b0;
  logic [65:0] held_beat;
  longint last_bound_cycles = 0;

  // source steps
  task automatic source_edge();
    if (!smp_fire)
      return;
    if (!frame_active)
      fail("sample beat accepted while the bench offered none");
    beats_accepted++;
    if (core_cycle <= guard_until)
      fail($sformatf("sample beat accepted %0d cycles after a codeword ended, during its trials",
                     core_cycle - (guard_until - GUARD_CYCLES)));
    frame_beat++;
    if (frame_beat == frame.beats) begin
      frame_active = 1'b0;
      if (frame.codeword) begin
        codeword_t entry;
        entry.case_id = frame.case_id;
        entry.check_data = !frame.aborted || frame.aborted_known;
        entry.fail = frame.aborted || case_fail(frame.case_id);
        entry.bound = bound_checks && !frame.aborted;
        entry.end_cycle = core_cycle;
        expected.push_back(entry);
        guard_until = core_cycle + GUARD_CYCLES;
      end
    end
  endtask

  task automatic source_drive();
    if (smp_valid && !smp_fire)
      return;
    if (!frame_active && frame_queue.size() > 0) begin
      frame = frame_queue.pop_front();
      frame_active = 1'b1;
      frame_beat = 0;
    end
    if (source_pause_at >= 0 && beats_accepted >= source_pause_at) begin
      source_pause_left = source_pause_cycles;
      source_pause_at = -1;
    end
    if (!frame_active || source_pause_left > 0 ||
        (source_gap_percent > 0 && $urandom_range(99) < source_gap_percent)) begin
      if (source_pause_left > 0)
        source_pause_left--;
      smp_valid = 1'b0;
      smp_data = {$urandom, $urandom};
      smp_last = $urandom_range(1);
      return;
    end
    smp_valid = 1'b1;
    smp_data = samples[frame.case_id * SAMPLE_BEATS + (frame.first + frame_beat) % SAMPLE_BEATS];
    smp_last = (frame_beat == frame.last_beat);
  endtask

  // sink steps
  task automatic sink_edge();
    codeword_t head;
    if (!dec_fire)
      return;
    if (expected.size() == 0)
      fail($sformatf("decoded beat %0d sent with no codeword outstanding", sink_beat));
    head = expected[0];
    decoded_beats++;
    if (fire_beat[64] !== (sink_beat == DECODED_BEATS - 1))
      fail($sformatf("%s beat %0d has dec_last %0b", case_name(head.case_id), sink_beat, fire_beat[64]));
    if (fire_beat[65] !== head.fail)
      fail($sformatf("%s beat %0d has dec_fail %0b, expected %0b", case_name(head.case_id), sink_beat,
                     fire_beat[65], head.fail));
    if (head.check_data && fire_beat[63:0] !== decoded[head.case_id * DECODED_BEATS + sink_beat])
      fail($sformatf("%s beat %0d is %016h, expected %016h", case_name(head.case_id), sink_beat,
                     fire_beat[63:0], decoded[head.case_id * DECODED_BEATS + sink_beat]));
    sink_beat++;
    if (sink_beat == DECODED_BEATS) begin
      void'(expected.pop_front());
      codewords_received++;
      sink_beat = 0;
      bound_seen = 1'b0;
      $display("codeword %0d (%s) received at clk cycle %0d", codewords_received, case_name(head.case_id),
               core_cycle);
    end
  endtask

  task automatic sink_drive();
    if (sink_stall_at >= 0 && decoded_beats >= sink_stall_at) begin
      sink_stall_left = sink_stall_cycles;
      sink_stall_at = -1;
    end
    if (!checks_armed || sink_hold) begin
      dec_ready = 1'b0;
    end else if (sink_stall_left > 0) begin
      sink_stall_left--;
      dec_ready = 1'b0;
    end else begin
      dec_ready = $urandom_range(99) < sink_ready_percent;
    end
  endtask

  task automatic core_sample();
    bit quiet;
    if (core_low_edges >= 2) begin
      if (smp_ready !== 1'b0)
        fail("smp_ready high during the core reset");
      if (dec_valid !== 1'b0)
        fail("dec_valid high during the core reset");
    end
    quiet = !checks_armed || !rst_n || core_high_edges < 4;
    smp_fire = checks_armed && smp_valid && smp_ready === 1'b1;
    if (!quiet && beat_held) begin
      if (dec_valid !== 1'b1)
        fail($sformatf("dec_valid dropped before beat %0d was accepted", sink_beat));
      if ({dec_fail, dec_last, dec_data} !== held_beat)
        fail($sformatf("decoded beat %0d changed while dec_ready was low", sink_beat));
    end
    if (!quiet && dec_valid && sink_beat == 0 && !bound_seen && expected.size() > 0) begin
      codeword_t head;
      longint bound;
      head = expected[0];
      bound_seen = 1'b1;
      last_bound_cycles = core_cycle - head.end_cycle;
      bound = longint'(case_trials(head.case_id)) * trial_bound(head.case_id) + PORT_ALLOWANCE;
      if (head.bound && last_bound_cycles > bound)
        fail($sformatf("%s took %0d cycles from its last sample beat to its first decoded beat, bound %0d",
                       case_name(head.case_id), last_bound_cycles, bound));
    end
    dec_fire = checks_armed && dec_valid === 1'b1 && dec_ready;
    fire_beat = {dec_fail, dec_last, dec_data};
    beat_held = !quiet && dec_valid === 1'b1 && !dec_ready;
    held_beat = {dec_fail, dec_last, dec_data};
  endtask

  // core domain agent
  always begin
    @(posedge clk);
    #(drive_ns);
    core_cycle++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (core_cycle > run_limit)
      fail($sformatf("watchdog: run longer than %0d clk cycles", run_limit));
    source_edge();
    sink_edge();
    source_drive();
    sink_drive();
    #(sample_ns - drive_ns);
    core_sample();
  end

  // axi domain checks
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;

  always begin
    @(posedge axi_clk);
    #(drive_ns);
    if (!axi_rst_n) begin
      axi_low_edges++;
      axi_high_edges = 0;
    end else begin
      axi_high_edges++;
      axi_low_edges = 0;
    end
    #(axi_sample_ns - drive_ns);
    if (axi_low_edges >= 2) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("an AXI ready is high during the AXI reset");
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("an AXI response is valid during the AXI reset");
      if (irq !== 1'b0)
        fail("irq is high during the AXI reset");
    end
    if (checks_armed && axi_rst_n && axi_high_edges >= 3) begin
      if (s_axi_bvalid && !write_outstanding)
        fail("s_axi_bvalid with no write outstanding");
      if (s_axi_rvalid && !read_outstanding)
        fail("s_axi_rvalid with no read outstanding");
    end
  end

  // waits
  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk);
    #(act_ns);
  endtask

  task automatic axi_step();
    @(posedge axi_clk);
    #(drive_ns);
  endtask

  task automatic wait_beats(input longint count, input int limit = 60000);
    int waited;
    waited = 0;
    while (beats_accepted < count) begin
      core_wait(1);
      if (++waited > limit)
        fail($sformatf("timed out waiting for sample beat %0d (at %0d)", count, beats_accepted));
    end
  endtask

  task automatic wait_source_idle(input int limit = 60000);
    int waited;
    waited = 0;
    while (frame_active || frame_queue.size() > 0) begin
      core_wait(1);
      if (++waited > limit)
        fail($sformatf("timed out sending samples (at beat %0d)", beats_accepted));
    end
  endtask

  task automatic wait_decoded(input longint count, input int limit = 60000);
    int waited;
    waited = 0;
    while (decoded_beats < count) begin
      core_wait(1);
      if (++waited > limit)
        fail($sformatf("timed out waiting for decoded beat %0d (at %0d)", count, decoded_beats));
    end
  endtask

  task automatic wait_codewords(input int count, input int limit = 80000);
    int waited;
    waited = 0;
    while (codewords_received < count) begin
      core_wait(1);
      if (++waited > limit)
        fail($sformatf("timed out waiting for codeword %0d (%0d received, decoded beat %0d)", count,
                       codewords_received, sink_beat));
    end
    core_wait(CROSSING_WAIT);
  endtask

  // axi master
  // one process serves writes and one reads, and the test sequence hands them
  // requests, so the access code stands once in the compiled bench
  bit write_request = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_address_delay;
  int write_data_delay;
  logic [1:0] write_response;
  bit write_lost;
  bit write_checked;
  logic [1:0] write_expected;

  bit read_request = 1'b0;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit read_lost;
  bit read_checked;
  logic [1:0] read_expected;
  logic [31:0] read_value;
  logic [31:0] read_mask;

  always begin
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    bit started_out_of_reset;
    logic [1:0] sampled_response;
    int cycles;
    wait (write_request);
    axi_step();
    started_out_of_reset = axi_rst_n;
    address_done = 1'b0;
    data_done = 1'b0;
    write_lost = 1'b0;
    write_response = 2'bxx;
    write_outstanding = 1'b1;
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = write_strobe;
    s_axi_bready = 1'b1;
    cycles = 0;
    forever begin
      s_axi_awvalid = !address_done && cycles >= write_address_delay;
      s_axi_wvalid = !data_done && cycles >= write_data_delay;
      #(axi_sample_ns - drive_ns);
      address_fire = s_axi_awvalid && s_axi_awready;
      data_fire = s_axi_wvalid && s_axi_wready;
      response_fire = s_axi_bvalid && s_axi_bready;
      sampled_response = s_axi_bresp;
      if (response_fire && !(address_done && data_done))
        fail($sformatf("write response to 0x%03h before its address and data were taken", write_address));
      axi_step();
      if (started_out_of_reset && !axi_rst_n) begin
        write_lost = 1'b1;
        break;
      end
      if (address_fire)
        address_done = 1'b1;
      if (data_fire)
        data_done = 1'b1;
      if (response_fire) begin
        write_response = sampled_response;
        break;
      end
      if (++cycles > AXI_TIMEOUT)
        fail($sformatf("AXI write to 0x%03h got no response", write_address));
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    write_outstanding = 1'b0;
    if (write_checked && write_lost)
      fail($sformatf("write to 0x%03h lost with no AXI reset", write_address));
    if (write_checked && write_response !== write_expected)
      fail($sformatf("write of 0x%08h to 0x%03h (strobes %04b) got response %02b, expected %02b", write_data,
                     write_address, write_strobe, write_response, write_expected));
    write_request = 1'b0;
  end

  always begin
    bit address_done;
    bit address_fire;
    bit data_fire;
    bit started_out_of_reset;
    logic [31:0] sampled_data;
    logic [1:0] sampled_response;
    int cycles;
    wait (read_request);
    axi_step();
    started_out_of_reset = axi_rst_n;
    address_done = 1'b0;
    read_lost = 1'b0;
    read_data = 'x;
    read_response = 2'bxx;
    read_outstanding = 1'b1;
    s_axi_araddr = read_address;
    s_axi_rready = 1'b1;
    cycles = 0;
    forever begin
      s_axi_arvalid = !address_done;
      #(axi_sample_ns - drive_ns);
      address_fire = s_axi_arvalid && s_axi_arready;
      data_fire = s_axi_rvalid && s_axi_rready;
      sampled_data = s_axi_rdata;
      sampled_response = s_axi_rresp;
      if (data_fire && !address_done)
        fail($sformatf("read data for 0x%03h before its address was taken", read_address));
      axi_step();
      if (started_out_of_reset && !axi_rst_n) begin
        read_lost = 1'b1;
        break;
      end
      if (address_fire)
        address_done = 1'b1;
      if (data_fire) begin
        read_data = sampled_data;
        read_response = sampled_response;
        break;
      end
      if (++cycles > AXI_TIMEOUT)
        fail($sformatf("AXI read of 0x%03h got no response", read_address));
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    read_outstanding = 1'b0;
    if (read_checked && read_lost)
      fail($sformatf("read of 0x%03h lost with no AXI reset", read_address));
    if (read_checked && read_response !== read_expected)
      fail($sformatf("read of 0x%03h got response %02b, expected %02b", read_address, read_response, read_expected));
    if (read_checked && read_response == SLVERR && read_data !== 32'h0)
      fail($sformatf("read of 0x%03h with SLVERR returned 0x%08h, not 0", read_address, read_data));
    if (read_checked && (read_data & read_mask) !== (read_value & read_mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", read_address, read_data,
                     read_value, read_mask));
    read_request = 1'b0;
  end

  task automatic axi_write_access(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input int address_delay, input int data_delay,
                                  output logic [1:0] response, output bit lost);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    write_checked = 1'b0;
    write_request = 1'b1;
    wait (!write_request);
    response = write_response;
    lost = write_lost;
  endtask

  task automatic axi_read_access(input logic [11:0] address, output logic [31:0] data,
                                 output logic [1:0] response, output bit lost);
    read_address = address;
    read_checked = 1'b0;
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    response = read_response;
    lost = read_lost;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected_response = OKAY, input logic [3:0] strobe = 4'hF,
                                input int address_delay = 0, input int data_delay = 0);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    write_expected = expected_response;
    write_checked = 1'b1;
    write_request = 1'b1;
    wait (!write_request);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value,
                                 input logic [31:0] mask = 32'hFFFF_FFFF,
                                 input logic [1:0] expected_response = OKAY);
    read_address = address;
    read_value = value;
    read_mask = mask;
    read_expected = expected_response;
    read_checked = 1'b1;
    read_request = 1'b1;
    wait (!read_request);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    expect_register(address, 0, 0);
    data = read_data;
  endtask

  task automatic expect_slverr_read(input logic [11:0] address);
    expect_register(address, 0, 0, SLVERR);
  endtask

  // both accesses are offered in the same cycle and may be served in either order
  task automatic write_and_read(input logic [11:0] target, input logic [31:0] value, input logic [11:0] source,
                                output logic [31:0] data);
    logic [1:0] target_response;
    logic [1:0] source_response;
    bit target_lost;
    bit source_lost;
    fork
      axi_write_access(target, value, 4'hF, 0, 0, target_response, target_lost);
      axi_read_access(source, data, source_response, source_lost);
    join
    if (target_lost || source_lost || target_response !== OKAY || source_response !== OKAY)
      fail($sformatf("write of 0x%03h and read of 0x%03h together got %02b and %02b", target, source,
                     target_response, source_response));
  endtask

  // resets
  // the pins change at the act point, clear of the agents' own step, so that
  // the edges counted in reset are exactly those that the block sees
  task automatic sink_flush();
    if (sink_beat > 0)
      frames_cut++;
    expected.delete();
    sink_beat = 0;
    bound_seen = 1'b0;
    beat_held = 1'b0;
    guard_until = 0;
  endtask

  task automatic core_reset_assert();
    core_wait(1);
    rst_n = 1'b0;
    core_wait(4);
  endtask

  task automatic core_reset_release();
    core_wait(1);
    rst_n = 1'b1;
    sink_flush();
  endtask

  task automatic axi_reset_assert();
    @(posedge axi_clk);
    #(act_ns);
    axi_rst_n = 1'b0;
    repeat (3) axi_step();
  endtask

  // leaves the bench one AXI edge after the release, so the next access is
  // offered in the first cycle after the domain leaves reset
  task automatic axi_reset_release();
    @(posedge axi_clk);
    #(act_ns);
    axi_rst_n = 1'b1;
    @(posedge axi_clk);
  endtask

  task automatic start_up();
    core_wait(8);
    @(posedge axi_clk);
    #(act_ns);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_wait(8);
    checks_armed = 1'b1;
  endtask

  // stimulus helpers
  task automatic send_frame(input int id, input int first, input int beats, input int last_beat,
                            input bit codeword, input bit aborted = 1'b0, input bit aborted_known = 1'b0);
    frame_t entry;
    entry.case_id = id;
    entry.first = first;
    entry.beats = beats;
    entry.last_beat = last_beat;
    entry.codeword = codeword;
    entry.aborted = aborted;
    entry.aborted_known = aborted_known;
    frame_queue.push_back(entry);
  endtask

  task automatic send_codeword(input int id, input bit aborted = 1'b0, input bit aborted_known = 1'b0);
    send_frame(id, 0, SAMPLE_BEATS, SAMPLE_BEATS - 1, 1'b1, aborted, aborted_known);
  endtask

  task automatic program_case(input int id);
    write_register(REG_CONFIG, result_word(id, 0));
    write_register(REG_TARGET0, result_word(id, 1));
    write_register(REG_TARGET1, result_word(id, 2));
  endtask

  function automatic bit case_uses_defaults(input int id);
    return result_word(id, 0) == CONFIG_RESET && result_word(id, 1) == TARGET0_RESET &&
           result_word(id, 2) == TARGET1_RESET;
  endfunction

  int least_slack = TRIAL_BOUND;

  // reads back the outcome of the codeword sent last
  task automatic check_result(input int id);
    logic [31:0] data;
    logic [31:0] expected_result;
    int slack;
    expected_result = (result_word(id, 5) << 16) | (result_word(id, 4) << 8) | result_word(id, 3);
    read_register(REG_RESULT, data);
    if (data !== expected_result)
      fail($sformatf("%s: RESULT reads 0x%08h (trials %0d, iterations %0d, fail %0d), expected 0x%08h", case_name(id),
                     data, data[6:0], data[11:8], data[16], expected_result));
    read_register(REG_TRIAL_CYCLES, data);
    if (data[15:0] == 0 || data[15:0] > trial_bound(id) || data[31:16] != 0)
      fail($sformatf("%s: TRIAL_CYCLES reads %0d, bound %0d", case_name(id), data, trial_bound(id)));
    if (data > result_word(id, 6))
      fail($sformatf("%s: TRIAL_CYCLES reads %0d, beyond the %0d cycles of its last layer", case_name(id), data,
                     result_word(id, 6)));
    if (data + DECISION_WINDOW < result_word(id, 6))
      fail($sformatf("%s: TRIAL_CYCLES reads %0d, before the last write of the layer that ends at %0d", case_name(id),
                     data, result_word(id, 6)));
    slack = trial_bound(id) - int'(data[15:0]);
    if (slack < least_slack)
      least_slack = slack;
    $display("%s: RESULT 0x%08h, longest trial %0d cycles (bound of its last layer %0d), %0d cycles port to port",
             case_name(id), expected_result, data[15:0], result_word(id, 6), last_bound_cycles);
  endtask

  task automatic check_rank(input int id);
    logic [31:0] data;
    for (int i = 0; i < 64; i++) begin
      read_register(REG_RANK + 12'(4 * i), data);
      if (data !== result_word(id, 8 + i))
        fail($sformatf("%s: RANK[%0d] reads 0x%08h, expected 0x%08h", case_name(id), i, data, result_word(id, 8 + i)));
    end
  endtask

  task automatic expect_counts(input int decoded_count, input int failed_count, input int framing_count);
    expect_register(REG_DECODED_COUNT, decoded_count);
    expect_register(REG_FAILED_COUNT, failed_count);
    expect_register(REG_FRAMING_COUNT, framing_count);
  endtask

  // irq must follow IRQ_STATUS and IRQ_ENABLE
  task automatic check_irq(input logic [31:0] status);
    logic [31:0] enable;
    expect_register(REG_IRQ_STATUS, status, 32'h7);
    read_register(REG_IRQ_ENABLE, enable);
    repeat (2) axi_step();
    if (irq !== |(status & enable & 32'h7))
      fail($sformatf("irq is %0b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", irq, status, enable));
  endtask

  task automatic wait_framing(input int count);
    logic [31:0] data;
    int waited;
    waited = 0;
    forever begin
      read_register(REG_FRAMING_COUNT, data);
      if (data == count)
        break;
      if (data > count)
        fail($sformatf("FRAMING_COUNT reads %0d, expected %0d", data, count));
      if (++waited > 4000)
        fail($sformatf("FRAMING_COUNT stays at %0d, expected %0d", data, count));
    end
  endtask

  // trial 0 runs all five iterations and fails, and trial 1 recovers, while
  // the status is polled as a driver would
  task automatic run_workload();
    logic [31:0] status;
    run_limit = 50000;
    load_case(RETRY);
    start_up();
    write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_FAILED);
    program_case(RETRY);
    send_codeword(RETRY);
    wait_source_idle();
    core_wait(50);
    while (codewords_received == 0) begin
      read_register(REG_STATUS, status);
      if (codewords_received == 0 && status[0] !== 1'b1)
        fail($sformatf("STATUS reads 0x%08h while the codeword is decoded", status));
      core_wait(1000);
    end
    core_wait(CROSSING_WAIT);
    check_result(RETRY);
    expect_counts(1, 0, 0);
    check_irq(IRQ_DONE);
    expect_register(REG_STATUS, 32'h0, 32'h3);
    $display("FIGURE cycles %0d", core_cycle);
    $display("FIGURE trial_slack_cycles %0d", least_slack);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    run_limit = 60000;
    load_case(CLEAN);
    load_case(PLAIN);
    start_up();

    // reset values
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CONFIG, CONFIG_RESET);
    expect_register(REG_TARGET0, TARGET0_RESET);
    expect_register(REG_TARGET1, TARGET1_RESET);
    expect_register(REG_COMMAND, 0);
    expect_register(REG_STATUS, 0, 32'h3);
    expect_register(REG_IRQ_STATUS, 0);
    expect_register(REG_IRQ_ENABLE, 0, 32'h7);
    expect_register(REG_RESULT, 0);
    expect_register(REG_TRIAL_CYCLES, 0);
    expect_counts(0, 0, 0);

    // CONFIG fields, strobes and refused values
    write_register(REG_CONFIG, 32'hFFFF_FFF6);
    expect_register(REG_CONFIG, CONFIG_MASK & 32'hFFFF_FFF6);
    write_register(REG_CONFIG, 32'h0000_0011);
    expect_register(REG_CONFIG, 32'h0000_0011);
    write_register(REG_CONFIG, 32'h0000_1250, SLVERR);
    write_register(REG_CONFIG, 32'h0000_1257, SLVERR);
    write_register(REG_CONFIG, 32'h0000_1203, SLVERR);
    expect_register(REG_CONFIG, 32'h0000_0011);
    write_register(REG_CONFIG, 32'h0000_0077, SLVERR, 4'b0001);
    write_register(REG_CONFIG, 32'h0000_0002, SLVERR, 4'b0001);
    write_register(REG_CONFIG, 32'hABCD_2E00, OKAY, 4'b0010);
    expect_register(REG_CONFIG, 32'h0000_2611);
    write_register(REG_CONFIG, 32'h0000_0036, OKAY, 4'b0001);
    expect_register(REG_CONFIG, 32'h0000_2636);
    write_register(REG_CONFIG, 32'h0000_0016, OKAY, 4'b1111, 3, 0);
    expect_register(REG_CONFIG, 32'h0000_0016);
    write_register(REG_CONFIG, 32'h0000_1253, OKAY, 4'b1111, 0, 3);
    expect_register(REG_CONFIG, CONFIG_RESET);
    write_register(REG_CONFIG, 32'h0000_0000, OKAY, 4'b0000);
    expect_register(REG_CONFIG, CONFIG_RESET);

    // targets
    write_register(REG_TARGET0, 32'hFFFF_FFFF);
    expect_register(REG_TARGET0, TARGET_MASK);
    write_register(REG_TARGET0, 32'h1234_5678, OKAY, 4'b0101);
    expect_register(REG_TARGET0, 32'h3F34_3F38);
    write_register(REG_TARGET1, 32'hA5A5_A5A5);
    expect_register(REG_TARGET1, 32'h2525_2525);
    write_register(REG_TARGET1, 32'h0000_0000, OKAY, 4'b1000);
    expect_register(REG_TARGET1, 32'h0025_2525);

    // enables, command and read-only registers
    write_register(REG_IRQ_ENABLE, 32'h0000_0005);
    expect_register(REG_IRQ_ENABLE, 32'h5, 32'h7);
    write_register(REG_IRQ_ENABLE, 32'h0000_0002, OKAY, 4'b0001);
    expect_register(REG_IRQ_ENABLE, 32'h2, 32'h7);
    write_register(REG_COMMAND, 32'h0);
    expect_register(REG_COMMAND, 0);
    axi_write_access(REG_ID, 32'h0, 4'hF, 0, 0, response, lost);
    if (lost)
      fail("write to ID lost with no AXI reset");
    expect_register(REG_ID, ID_VALUE);

    // offsets that are not listed
    expect_slverr_read(12'h034);
    expect_slverr_read(12'h0FC);
    expect_slverr_read(12'h200);
    expect_slverr_read(12'hFFC);
    write_register(12'h034, 32'hFFFF_FFFF, SLVERR);
    write_register(12'h200, 32'hFFFF_FFFF, SLVERR);

    // a write and a read offered together
    write_and_read(REG_TARGET0, TARGET0_RESET, REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID read beside a write returned 0x%08h", data));
    write_register(REG_TARGET1, TARGET1_RESET);
    write_and_read(REG_TARGET0, 32'h0102_0304, REG_TARGET0, data);
    if (data !== TARGET0_RESET && data !== 32'h0102_0304)
      fail($sformatf("TARGET0 read beside a write to it returned 0x%08h", data));
    expect_register(REG_TARGET0, 32'h0102_0304);
    expect_register(REG_TARGET1, TARGET1_RESET);

    // IRQ_STATUS is write-one-to-clear
    program_case(CLEAN);
    write_register(REG_IRQ_ENABLE, IRQ_DONE);
    send_frame(CLEAN, 0, 8, 7, 1'b0);
    wait_framing(1);
    check_irq(IRQ_FRAMING);
    write_register(REG_IRQ_STATUS, 32'hFFFF_FFF8);
    check_irq(IRQ_FRAMING);
    write_register(REG_IRQ_STATUS, IRQ_FRAMING, OKAY, 4'b0001);
    check_irq(0);

    // a codeword sets DONE, the counters, RESULT and the rank table
    send_codeword(CLEAN);
    wait_source_idle();
    core_wait(200);
    expect_register(REG_STATUS, 32'h1, 32'h3);
    wait_codewords(1);
    check_result(CLEAN);
    expect_counts(1, 0, 1);
    check_irq(IRQ_DONE);
    check_rank(CLEAN);
    expect_register(REG_STATUS, 32'h0, 32'h3);
    write_register(REG_IRQ_STATUS, IRQ_FAILED | IRQ_FRAMING);
    check_irq(IRQ_DONE);
    write_register(REG_IRQ_STATUS, IRQ_DONE);
    check_irq(0);

    // OFFSET 0 decodes as plain min-sum
    if (((result_word(PLAIN, 0) >> 12) & 32'hF) != 0)
      fail("case plain does not set OFFSET 0");
    program_case(PLAIN);
    expect_register(REG_CONFIG, result_word(PLAIN, 0));
    send_codeword(PLAIN);
    wait_codewords(2);
    check_result(PLAIN);
    expect_counts(2, 0, 1);
    check_irq(IRQ_DONE);
    check_rank(PLAIN);
  endtask

  // core reset while the samples of a codeword arrive
  task automatic run_reset_core_samples();
    run_limit = 40000;
    load_case(CLEAN);
    load_case(CLEAN2);
    start_up();
    write_register(REG_IRQ_ENABLE, IRQ_FRAMING);
    program_case(CLEAN);
    send_frame(CLEAN, 0, 8, 7, 1'b0);
    wait_framing(1);

    send_frame(CLEAN, 0, SAMPLE_BEATS, SAMPLE_BEATS - 1, 1'b0);
    wait_beats(8 + 2000);
    core_reset_assert();
    expect_register(REG_STATUS, 32'h2, 32'h2);
    expect_slverr_read(REG_RESULT);
    expect_slverr_read(REG_FRAMING_COUNT);
    expect_slverr_read(REG_RANK);
    expect_register(REG_CONFIG, result_word(CLEAN, 0));
    expect_register(REG_TARGET0, result_word(CLEAN, 1));
    check_irq(IRQ_FRAMING);
    core_wait(40);
    core_reset_release();
    core_wait(2);
    expect_register(REG_RESULT, 0);
    expect_register(REG_STATUS, 32'h0, 32'h2);
    expect_counts(0, 0, 0);
    expect_register(REG_TRIAL_CYCLES, 0);

    // the rest of the cut frame ends early, which is a framing error
    wait_source_idle();
    wait_framing(1);
    program_case(CLEAN2);
    send_codeword(CLEAN2);
    wait_codewords(1);
    check_result(CLEAN2);
    check_rank(CLEAN2);
    expect_counts(1, 0, 1);
    if (frames_cut != 0)
      fail("a decoded frame was cut");
  endtask

  // core reset at decoded beat 100, with dec_ready low
  task automatic run_reset_core_decoded();
    run_limit = 45000;
    load_case(CLEAN);
    load_case(CLEAN2);
    start_up();
    write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_FAILED | IRQ_FRAMING);
    program_case(CLEAN);
    send_frame(CLEAN, 0, 8, 7, 1'b0);
    wait_framing(1);
    write_register(REG_IRQ_STATUS, IRQ_FRAMING);

    send_codeword(CLEAN);
    wait_decoded(100);
    sink_hold = 1'b1;

    // one rank read, an odd number of commands, before the core reset alone
    expect_register(REG_RANK + 12'd20, result_word(CLEAN, 13));
    core_wait(20);
    core_reset_assert();
    expect_register(REG_STATUS, 32'h2, 32'h2);
    expect_slverr_read(REG_DECODED_COUNT);
    expect_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_FAILED | IRQ_FRAMING, 32'h7);
    expect_register(REG_CONFIG, result_word(CLEAN, 0));
    program_case(CLEAN2);
    core_wait(20);
    send_codeword(CLEAN2);
    core_reset_release();
    sink_hold = 1'b0;
    core_wait(2);
    expect_register(REG_FRAMING_COUNT, 0);
    expect_register(REG_RESULT, 0);
    if (frames_cut != 1)
      fail("the decoded frame in progress was not cut by the core reset");
    check_irq(0);
    wait_codewords(1);
    check_result(CLEAN2);
    check_rank(CLEAN2);
    expect_counts(1, 0, 0);
    check_irq(IRQ_DONE);
  endtask

  // axi reset in mid-transaction and in mid-codeword, on a case whose
  // configuration differs from the reset values, so that a lost one shows
  task automatic run_reset_axi();
    logic [1:0] response;
    bit lost;
    bit taken;
    int waited;
    load_case(CUSTOM);
    run_limit = SAMPLE_BEATS + trial_bound(CUSTOM) + 8000;
    start_up();
    if (case_uses_defaults(CUSTOM))
      fail("case custom uses the reset configuration");
    write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_FRAMING);

    // one CLEAR_COUNTS, an odd number of commands, before the AXI resets alone
    write_register(REG_COMMAND, COMMAND_CLEAR_COUNTS);
    program_case(CUSTOM);
    send_frame(CUSTOM, 0, 8, 7, 1'b0);
    wait_framing(1);
    send_codeword(CUSTOM);
    wait_source_idle();
    core_wait(1000);

    // a read whose response waits on rready
    axi_step();
    read_outstanding = 1'b1;
    s_axi_araddr = REG_CONFIG;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    waited = 0;
    do begin
      #(axi_sample_ns - drive_ns);
      taken = s_axi_arready;
      axi_step();
      if (++waited > 100)
        fail("read address not taken");
    end while (!taken);
    s_axi_arvalid = 1'b0;
    repeat (4) axi_step();
    #(axi_sample_ns - drive_ns);
    if (s_axi_rvalid !== 1'b1)
      fail("read response not waiting on rready");
    axi_step();
    axi_reset_assert();
    repeat (4) axi_step();
    read_outstanding = 1'b0;
    axi_reset_release();
    expect_register(REG_CONFIG, CONFIG_RESET);
    expect_register(REG_TARGET0, TARGET0_RESET);
    expect_register(REG_TARGET1, TARGET1_RESET);
    expect_register(REG_IRQ_ENABLE, 0, 32'h7);
    expect_register(REG_IRQ_STATUS, 0);
    expect_counts(0, 0, 1);

    // a write whose data never comes
    core_wait(2000);
    axi_step();
    write_outstanding = 1'b1;
    s_axi_awaddr = REG_TARGET0;
    s_axi_awvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      #(axi_sample_ns - drive_ns);
      taken = s_axi_awready;
      axi_step();
      if (++waited > 100)
        fail("write address not taken");
    end while (!taken);
    s_axi_awvalid = 1'b0;
    repeat (4) axi_step();
    axi_reset_assert();
    s_axi_bready = 1'b0;
    write_outstanding = 1'b0;
    repeat (4) axi_step();
    axi_reset_release();
    axi_write_access(REG_IRQ_ENABLE, IRQ_DONE, 4'hF, 0, 0, response, lost);
    if (lost || response !== OKAY)
      fail("write in the first cycle after the AXI reset failed");
    expect_register(REG_TARGET0, TARGET0_RESET);
    expect_counts(0, 0, 1);

    wait_codewords(1, 2 * trial_bound(CUSTOM));
    check_result(CUSTOM);
    check_rank(CUSTOM);
    expect_counts(1, 0, 1);
    check_irq(IRQ_DONE);
  endtask

  // no trial converges, so the codeword leaves with dec_fail
  task automatic run_never();
    load_case(NEVER);
    run_limit = SAMPLE_BEATS + case_trials(NEVER) * trial_bound(NEVER) + 4000;
    start_up();
    write_register(REG_IRQ_ENABLE, IRQ_FAILED);
    program_case(NEVER);
    send_codeword(NEVER);
    wait_codewords(1, 2 * case_trials(NEVER) * trial_bound(NEVER));
    check_result(NEVER);
    check_rank(NEVER);
    expect_counts(0, 1, 0);
    check_irq(IRQ_FAILED);
    write_register(REG_IRQ_STATUS, IRQ_FAILED);
    check_irq(0);
  endtask

  // both resets in the trials of a codeword
  task automatic run_reset_both();
    run_limit = 40000;
    load_case(CLEAN);
    load_case(CLEAN2);
    start_up();
    write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_FRAMING);
    program_case(CLEAN);
    send_frame(CLEAN, 0, 8, 7, 1'b0);
    wait_framing(1);
    send_codeword(CLEAN);
    wait_source_idle();
    core_wait(2000);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_wait(40);
    if (case_uses_defaults(CLEAN2))
      send_codeword(CLEAN2);
    @(posedge axi_clk);
    #(act_ns);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    sink_flush();
    @(posedge axi_clk);
    expect_register(REG_RESULT, 0);
    expect_register(REG_CONFIG, CONFIG_RESET);
    expect_register(REG_IRQ_ENABLE, 0, 32'h7);
    expect_register(REG_IRQ_STATUS, 0);
    expect_counts(0, 0, 0);
    if (!case_uses_defaults(CLEAN2)) begin
      program_case(CLEAN2);
      send_codeword(CLEAN2);
    end
    write_register(REG_IRQ_ENABLE, IRQ_DONE);
    wait_codewords(1);
    check_result(CLEAN2);
    check_rank(CLEAN2);
    expect_counts(1, 0, 0);
    check_irq(IRQ_DONE);
  endtask

  // early and missing smp_last
  task automatic run_framing();
    run_limit = 50000;
    load_case(CLEAN);
    load_case(CLEAN2);
    start_up();
    write_register(REG_IRQ_ENABLE, IRQ_FRAMING);
    program_case(CLEAN);
    send_frame(CLEAN, 0, 1000, 999, 1'b0);
    send_codeword(CLEAN);
    wait_codewords(1);
    check_result(CLEAN);
    check_rank(CLEAN);
    expect_counts(1, 0, 1);
    check_irq(IRQ_DONE | IRQ_FRAMING);
    write_register(REG_IRQ_STATUS, IRQ_DONE | IRQ_FRAMING);
    check_irq(0);

    program_case(CLEAN2);
    send_frame(CLEAN2, 0, SAMPLE_BEATS, -1, 1'b0);
    send_frame(CLEAN2, 100, 1, 0, 1'b0);
    send_codeword(CLEAN2);
    wait_codewords(2);
    check_result(CLEAN2);
    check_rank(CLEAN2);
    expect_counts(2, 0, 2);
    check_irq(IRQ_DONE | IRQ_FRAMING);
  endtask

  // long stalls on both streams
  task automatic run_backpressure();
    run_limit = 90000;
    load_case(CLEAN);
    load_case(CLEAN2);
    load_case(FLIPS);
    bound_checks = 1'b0;
    start_up();
    for (int index = 0; index < 3; index++)
      if (result_word(CLEAN2, index) != result_word(CLEAN, index) ||
          result_word(FLIPS, index) != result_word(CLEAN, index))
        fail("cases clean, clean2 and flips differ in configuration, so they cannot follow each other here");
    program_case(CLEAN);
    source_gap_percent = 30;
    source_pause_at = 1500;
    source_pause_cycles = 3000;
    sink_ready_percent = 40;
    sink_stall_at = 10;
    sink_stall_cycles = 6000;
    send_codeword(CLEAN);
    send_codeword(CLEAN2);
    send_codeword(FLIPS);
    wait_codewords(1);
    check_result(CLEAN);
    source_gap_percent = 0;
    wait_codewords(2);
    check_result(CLEAN2);
    check_rank(CLEAN2);
    expect_counts(2, 0, 0);
    wait_codewords(3);
    check_result(FLIPS);
    check_rank(FLIPS);
    expect_counts(3, 0, 0);
  endtask

  // six pins and the rank table of a retried codeword
  task automatic run_pins();
    load_case(RETRY6);
    run_limit = SAMPLE_BEATS + case_trials(RETRY6) * trial_bound(RETRY6) + 4000;
    start_up();
    write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_FAILED);
    program_case(RETRY6);
    send_codeword(RETRY6);
    wait_codewords(1, 2 * case_trials(RETRY6) * trial_bound(RETRY6));
    check_result(RETRY6);
    check_rank(RETRY6);
    if (case_fail(RETRY6))
      expect_counts(0, 1, 0);
    else
      expect_counts(1, 0, 0);
    check_irq(case_fail(RETRY6) ? IRQ_FAILED : IRQ_DONE);
  endtask

  // events and commands across the two clocks
  task automatic run_events();
    logic [31:0] mixed;
    run_limit = 110000;
    load_case(CLEAN);
    load_case(CLEAN2);
    load_case(STALE);
    load_case(LATE);
    start_up();
    write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_FAILED | IRQ_FRAMING);
    program_case(CLEAN);

    // commands while idle
    write_register(REG_COMMAND, COMMAND_ABORT);
    write_register(REG_COMMAND, COMMAND_CLEAR_COUNTS);
    core_wait(50);

    // one DONE and one count a codeword, with stale right after a recovered one
    send_codeword(CLEAN);
    send_codeword(STALE);
    wait_beats(1);
    program_case(STALE);
    wait_codewords(1);
    check_result(CLEAN);
    expect_counts(1, 0, 0);
    check_irq(IRQ_DONE);
    write_register(REG_IRQ_STATUS, IRQ_DONE);
    check_irq(0);
    core_wait(500);
    check_irq(0);
    wait_codewords(2);
    check_result(STALE);
    check_rank(STALE);
    expect_counts(2, 0, 0);
    check_irq(IRQ_DONE);
    write_register(REG_IRQ_STATUS, IRQ_DONE);

    // CLEAR_COUNTS acts once
    write_register(REG_COMMAND, COMMAND_CLEAR_COUNTS);
    core_wait(CROSSING_WAIT);
    expect_counts(0, 0, 0);
    send_frame(CLEAN, 0, 8, 7, 1'b0);
    wait_framing(1);
    core_wait(200);
    expect_counts(0, 0, 1);
    check_irq(IRQ_FRAMING);
    write_register(REG_IRQ_STATUS, IRQ_FRAMING);

    // ABORT in trial 0 sends the codeword at once with dec_fail
    program_case(CLEAN);
    send_codeword(CLEAN, 1'b1);
    wait_source_idle();
    core_wait(3000);
    write_register(REG_COMMAND, COMMAND_ABORT);
    guard_until = 0;
    wait_codewords(3, ABORT_LATENCY + DECODED_BEATS);
    expect_register(REG_RESULT, 32'h0001_0000, 32'h0001_0000);
    expect_counts(0, 1, 1);
    check_irq(IRQ_FAILED);
    write_register(REG_IRQ_STATUS, IRQ_FAILED);

    // the aborted trial 0 never finished its detection, so the table is still stale's
    check_rank(STALE);

    // configuration written in mid-codeword applies from the next one
    program_case(LATE);
    send_codeword(LATE);
    wait_beats(beats_accepted + 100);
    mixed = (result_word(LATE, 0) & ~32'h0000_00F7) | 32'h0000_0016;
    write_register(REG_CONFIG, mixed);
    wait_beats(beats_accepted + 1900);
    write_register(REG_TARGET0, 32'h0000_0000);
    write_register(REG_TARGET1, TARGET_MASK);
    wait_source_idle();
    core_wait(5000);
    write_register(REG_CONFIG, (mixed & ~32'h0000_00F0) | 32'h0000_0020);

    // ABORT while the codeword is being sent has no effect
    wait_decoded(decoded_beats + 5);
    sink_hold = 1'b1;
    core_wait(10);
    write_register(REG_COMMAND, COMMAND_ABORT);
    core_wait(300);
    sink_hold = 1'b0;
    wait_codewords(4);
    check_result(LATE);
    check_rank(LATE);
    expect_counts(1, 1, 1);
    check_irq(IRQ_DONE);
    write_register(REG_IRQ_STATUS, IRQ_DONE);

    // ABORT in the decoding of trial 0 of clean2. Its detector output has no
    // errors, so no posterior changes sign in the first iteration, and the
    // hard decisions sent are its payload at any point after the last
    // detection write
    program_case(CLEAN2);
    send_codeword(CLEAN2, 1'b1, 1'b1);
    wait_source_idle();
    core_wait(ABORT_IN_DECODING);
    write_register(REG_COMMAND, COMMAND_ABORT);
    guard_until = 0;
    wait_codewords(5, ABORT_LATENCY + DECODED_BEATS);
    expect_register(REG_RESULT, 32'h0001_0001, 32'h0001_007F);
    expect_counts(1, 2, 1);
    check_irq(IRQ_FAILED);
    check_rank(CLEAN2);
  endtask

  // test selection
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    void'($urandom(test_name.len() * 7919 + 17));
  end

  task automatic finish_run();
    if (expected.size() != 0 || sink_beat != 0)
      fail($sformatf("%0d codewords still outstanding", expected.size()));
    pass();
  endtask

  initial begin
    @(posedge clk);
    case (test_name)
      "workload": ;
      "registers": ;
      "reset_core_samples": ;
      "reset_core_decoded": ;
      "reset_axi": ;
      "reset_both": ;
      "framing": ;
      "backpressure": ;
      "pins": ;
      "never": ;
      "events": ;
      default: fail("unknown test");
    endcase
  end

  // every run is a process of its own, which keeps each compiled process small
  initial begin
    @(posedge clk);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    @(posedge clk);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    @(posedge clk);
    if (test_name == "reset_core_samples") begin
      run_reset_core_samples();
      finish_run();
    end
  end

  initial begin
    @(posedge clk);
    if (test_name == "reset_core_decoded") begin
      run_reset_core_decoded();
      finish_run();
    end
  end

  initial begin
    @(posedge clk);
    if (test_name == "reset_axi") begin
      run_reset_axi();
      finish_run();
    end
  end

  initial begin
    @(posedge clk);
    if (test_name == "reset_both") begin
      run_reset_both();
      finish_run();
    end
  end

  initial begin
    @(posedge clk);
    if (test_name == "framing") begin
      run_framing();
      finish_run();
    end
  end

  initial begin
    @(posedge clk);
    if (test_name == "backpressure") begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    @(posedge clk);
    if (test_name == "pins") begin
      run_pins();
      finish_run();
    end
  end

  initial begin
    @(posedge clk);
    if (test_name == "never") begin
      run_never();
      finish_run();
    end
  end

  initial begin
    @(posedge clk);
    if (test_name == "events") begin
      run_events();
      finish_run();
    end
  end

endmodule
