`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 5.0;

  int shifts;
  int seed;

  logic clk;
  logic axi_clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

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

  retry_decoder dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .axi_clk      (axi_clk),
    .axi_rst_n    (1'b1),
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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // both clocks in phase at the shift rate
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk = ~clk;
      axi_clk = ~axi_clk;
    end
  end

  // Inputs are applied and outputs read at falling edges. A chain of n flops shows the inputs of line k
  // at its scan_out in line k + n, inverted when n is odd.
  initial begin
    if (!$value$plusargs("shifts=%d", shifts)) begin
      shifts = 3400;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    scan_en = 1'b1;
    scan_in = 'x;
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT DONE %0d", shifts);
    $finish;
  end

endmodule
