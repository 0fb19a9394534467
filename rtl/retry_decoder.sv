module retry_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // sample stream
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [47:0] smp_data,
  input  logic        smp_last,

  // decoded stream
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,
  output logic        dec_last,
  output logic        dec_fail,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // scan, stitched by the layout flow
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // resets
  logic reset;
  logic axi_reset;

  reset_synchronizer u_core_reset_synchronizer (
    .clk    (clk),
    .reset_n(rst_n),
    .reset  (reset)
  );

  reset_synchronizer u_axi_reset_synchronizer (
    .clk    (axi_clk),
    .reset_n(axi_rst_n),
    .reset  (axi_reset)
  );

  // sample store
  logic         first_beat;
  logic         stored;
  logic         store_release;
  logic         framing_error;
  logic         store_read_enable;
  logic [10:0]  store_read_address;
  logic [116:0] store_read_data;

  sample_store u_sample_store (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .smp_last     (smp_last),
    .first_beat   (first_beat),
    .stored       (stored),
    .release_hold (store_release),
    .framing_error(framing_error),
    .read_enable  (store_read_enable),
    .read_address (store_read_address),
    .read_data    (store_read_data)
  );

  // joint detector
  logic          detect_start;
  logic          detect_abort;
  logic [47:0]   detect_taps;
  logic [2:0]    detect_rel_shift;
  logic [5:0]    pin_valid;
  logic [89:0]   pin_position;
  logic [5:0]    pin_value;
  logic [1:0]    candidate_valid;
  logic [29:0]   candidate_position;
  logic [1:0]    candidate_decision;
  logic [11:0]   candidate_reliability;
  logic          detect_write_valid;
  logic [7:0]    detect_write_pair;
  logic [1023:0] detect_write_data;
  logic          detect_done;

  joint_detector u_joint_detector (
    .clk               (clk),
    .reset             (reset),
    .start             (detect_start),
    .abort             (detect_abort),
    .taps              (detect_taps),
    .rel_shift         (detect_rel_shift),
    .pin_valid         (pin_valid),
    .pin_position      (pin_position),
    .pin_value         (pin_value),
    .store_read_enable (store_read_enable),
    .store_read_address(store_read_address),
    .store_read_data   (store_read_data),
    .rank_valid        (candidate_valid),
    .rank_position     (candidate_position),
    .rank_decision     (candidate_decision),
    .rank_reliability  (candidate_reliability),
    .write_valid       (detect_write_valid),
    .write_pair        (detect_write_pair),
    .write_data        (detect_write_data),
    .done              (detect_done)
  );

  // ranker, port a for the pins and port b for register reads
  logic        rank_clear;
  logic        rank_enable;
  logic        rank_write_start;
  logic        rank_write_done;
  logic        pin_request;
  logic [5:0]  pin_index;
  logic        pin_grant;
  logic        pin_entry_valid;
  logic [27:0] pin_entry;
  logic        register_request;
  logic [5:0]  register_index;
  logic        register_grant;
  logic        register_entry_valid;
  logic [27:0] register_entry;

  ranker u_ranker (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (scan_en),
    .clear                (rank_clear),
    .enable               (rank_enable),
    .candidate_valid      (candidate_valid),
    .candidate_position   (candidate_position),
    .candidate_decision   (candidate_decision),
    .candidate_reliability(candidate_reliability),
    .write_start          (rank_write_start),
    .write_done           (rank_write_done),
    .a_request            (pin_request),
    .a_index              (pin_index),
    .a_grant              (pin_grant),
    .a_valid              (pin_entry_valid),
    .a_data               (pin_entry),
    .b_request            (register_request),
    .b_index              (register_index),
    .b_grant              (register_grant),
    .b_valid              (register_entry_valid),
    .b_data               (register_entry)
  );

  // decoder
  logic         decode_start;
  logic         decode_abort;
  logic [3:0]   decode_iteration_cap;
  logic [3:0]   decode_offset;
  logic         decode_done;
  logic         decode_converged;
  logic [3:0]   decode_iterations;
  logic         sign_read_enable;
  logic [7:0]   sign_read_pair;
  logic [127:0] sign_read_data;

  ldpc_decoder u_ldpc_decoder (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_en),
    .start             (decode_start),
    .abort             (decode_abort),
    .iteration_cap     (decode_iteration_cap),
    .offset            (decode_offset),
    .detect_write_valid(detect_write_valid),
    .detect_write_pair (detect_write_pair),
    .detect_write_data (detect_write_data),
    .done              (decode_done),
    .converged         (decode_converged),
    .iterations        (decode_iterations),
    .read_enable       (sign_read_enable),
    .read_pair         (sign_read_pair),
    .read_signs        (sign_read_data)
  );

  // output stream
  logic send_start;
  logic send_fail;
  logic send_done;

  output_stream u_output_stream (
    .clk        (clk),
    .reset      (reset),
    .start      (send_start),
    .fail       (send_fail),
    .read_enable(sign_read_enable),
    .read_pair  (sign_read_pair),
    .read_signs (sign_read_data),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .dec_last   (dec_last),
    .dec_fail   (dec_fail),
    .done       (send_done)
  );

  // sequencer
  logic [2:0]  pin_count;
  logic [3:0]  iteration_cap;
  logic [2:0]  rel_shift;
  logic [3:0]  offset;
  logic [47:0] taps;
  logic        abort_command;
  logic        clear_counts;
  logic        busy;
  logic [6:0]  result_trials;
  logic [3:0]  result_iterations;
  logic        result_fail;
  logic [15:0] trial_cycles;
  logic [31:0] decoded_count;
  logic [31:0] failed_count;
  logic [31:0] framing_count;
  logic        event_done;
  logic        event_failed;
  logic        event_framing;

  retry_sequencer u_retry_sequencer (
    .clk                 (clk),
    .reset               (reset),
    .pin_count           (pin_count),
    .iteration_cap       (iteration_cap),
    .rel_shift           (rel_shift),
    .offset              (offset),
    .taps                (taps),
    .abort_command       (abort_command),
    .clear_counts        (clear_counts),
    .first_beat          (first_beat),
    .stored              (stored),
    .framing_error       (framing_error),
    .store_release       (store_release),
    .detect_start        (detect_start),
    .detect_abort        (detect_abort),
    .detect_taps         (detect_taps),
    .detect_rel_shift    (detect_rel_shift),
    .pin_valid           (pin_valid),
    .pin_position        (pin_position),
    .pin_value           (pin_value),
    .detect_done         (detect_done),
    .rank_clear          (rank_clear),
    .rank_enable         (rank_enable),
    .rank_write_start    (rank_write_start),
    .rank_write_done     (rank_write_done),
    .rank_request        (pin_request),
    .rank_index          (pin_index),
    .rank_grant          (pin_grant),
    .rank_valid          (pin_entry_valid),
    .rank_entry          (pin_entry[15:0]),
    .decode_start        (decode_start),
    .decode_abort        (decode_abort),
    .decode_iteration_cap(decode_iteration_cap),
    .decode_offset       (decode_offset),
    .decode_done         (decode_done),
    .decode_converged    (decode_converged),
    .decode_iterations   (decode_iterations),
    .send_start          (send_start),
    .send_fail           (send_fail),
    .send_done           (send_done),
    .busy                (busy),
    .result_trials       (result_trials),
    .result_iterations   (result_iterations),
    .result_fail         (result_fail),
    .trial_cycles        (trial_cycles),
    .decoded_count       (decoded_count),
    .failed_count        (failed_count),
    .framing_count       (framing_count),
    .event_done          (event_done),
    .event_failed        (event_failed),
    .event_framing       (event_framing)
  );

  // registers and the AXI4-Lite port
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic [3:0]  access_strobe;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_read_data;

  axi_lite_slave u_axi_lite_slave (
    .axi_clk           (axi_clk),
    .axi_reset         (axi_reset),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_strobe     (access_strobe),
    .response_valid    (response_valid),
    .response_error    (response_error),
    .response_read_data(response_read_data)
  );

  control_registers u_control_registers (
    .axi_clk           (axi_clk),
    .axi_reset         (axi_reset),
    .clk               (clk),
    .reset             (reset),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_strobe     (access_strobe),
    .response_valid    (response_valid),
    .response_error    (response_error),
    .response_read_data(response_read_data),
    .irq               (irq),
    .pin_count         (pin_count),
    .iteration_cap     (iteration_cap),
    .rel_shift         (rel_shift),
    .offset            (offset),
    .taps              (taps),
    .abort             (abort_command),
    .clear_counts      (clear_counts),
    .busy              (busy),
    .result_trials     (result_trials),
    .result_iterations (result_iterations),
    .result_fail       (result_fail),
    .trial_cycles      (trial_cycles),
    .decoded_count     (decoded_count),
    .failed_count      (failed_count),
    .framing_count     (framing_count),
    .event_done        (event_done),
    .event_failed      (event_failed),
    .event_framing     (event_framing),
    .rank_request      (register_request),
    .rank_index        (register_index),
    .rank_grant        (register_grant),
    .rank_valid        (register_entry_valid),
    .rank_data         (register_entry[21:0])
  );

endmodule
