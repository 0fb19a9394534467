`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS = 0.889;
  localparam int ENTRY_CYCLES = 8;
  localparam int RESET_CYCLES = 40;
  localparam int IDLE_CYCLES = 2000;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  logic smp_ready;
  logic dec_valid;
  logic [63:0] dec_data;
  logic dec_last;
  logic dec_fail;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic [7:0] scan_out;

  retry_decoder dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_rst_n),
    .smp_valid    (1'b0),
    .smp_ready    (smp_ready),
    .smp_data     (48'd0),
    .smp_last     (1'b0),
    .dec_valid    (dec_valid),
    .dec_ready    (1'b0),
    .dec_data     (dec_data),
    .dec_last     (dec_last),
    .dec_fail     (dec_fail),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (12'd0),
    .s_axi_awprot (3'd0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (32'd0),
    .s_axi_wstrb  (4'd0),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (1'b0),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (12'd0),
    .s_axi_arprot (3'd0),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (1'b0),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // clocks, rising edges aligned
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    axi_clk = 1'b0;
    forever #(PERIOD_NS) axi_clk = ~axi_clk;
  end

  // control outputs
  string names[12] = '{"smp_ready", "dec_valid", "dec_last", "dec_fail", "s_axi_awready", "s_axi_wready",
                       "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rresp", "irq"};
  logic [1:0] controls[12];

  always_comb begin
    controls[0] = {1'b0, smp_ready};
    controls[1] = {1'b0, dec_valid};
    controls[2] = {1'b0, dec_last};
    controls[3] = {1'b0, dec_fail};
    controls[4] = {1'b0, s_axi_awready};
    controls[5] = {1'b0, s_axi_wready};
    controls[6] = {1'b0, s_axi_bvalid};
    controls[7] = s_axi_bresp;
    controls[8] = {1'b0, s_axi_arready};
    controls[9] = {1'b0, s_axi_rvalid};
    controls[10] = s_axi_rresp;
    controls[11] = {1'b0, irq};
  end

  int samples;
  int failures;

  // Outputs are read 0.73 of a core period after each rising edge of clk, away from every edge.
  task automatic check_cycles(input string phase, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(0.73 * PERIOD_NS);
      samples++;
      for (int index = 0; index < 12; index++) begin
        if ($isunknown(controls[index])) begin
          failures++;
          if (failures <= 20) begin
            $error("%s, cycle %0d: %s is unknown (%b)", phase, cycle, names[index], controls[index]);
          end
        end
      end
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    samples = 0;
    failures = 0;

    // both resets from power-up, judged once each domain has entered reset
    wait_cycles(ENTRY_CYCLES);
    check_cycles("both resets held", RESET_CYCLES);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    check_cycles("idle after both resets", IDLE_CYCLES);

    // core reset alone
    rst_n = 1'b0;
    wait_cycles(ENTRY_CYCLES);
    check_cycles("core reset held", RESET_CYCLES);
    rst_n = 1'b1;
    check_cycles("idle after core reset", IDLE_CYCLES);

    // axi reset alone
    axi_rst_n = 1'b0;
    wait_cycles(ENTRY_CYCLES);
    check_cycles("axi reset held", RESET_CYCLES);
    axi_rst_n = 1'b1;
    check_cycles("idle after axi reset", IDLE_CYCLES);

    if (failures == 0) begin
      $display("RESET X PASS: %0d samples of 12 control outputs, none unknown", samples);
    end else begin
      $display("RESET X FAIL: %0d unknown values in %0d samples", failures, samples);
    end
    $finish;
  end

endmodule
