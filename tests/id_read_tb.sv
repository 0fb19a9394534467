`timescale 1ns/1ps

module id_read_tb;

  localparam real PERIOD_NS = 0.889;
  localparam real DRIVE_NS = 0.2;
  localparam real SAMPLE_NS = 0.649;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 16;
  localparam int TIMEOUT_CYCLES = 200;
  localparam logic [1:0] OKAY = 2'b00;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic smp_ready;
  logic dec_valid;
  logic [63:0] dec_data;
  logic dec_last;
  logic dec_fail;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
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
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arprot (3'd0),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // axi_clk at half the rate, rising with every other rising edge of clk
  initial begin
    forever begin
      #(PERIOD_NS / 2);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  // Inputs change DRIVE_NS after a rising edge of axi_clk and outputs are read SAMPLE_NS before the next one.
  task automatic axi_cycle();
    @(posedge axi_clk);
    #(DRIVE_NS);
  endtask

  task automatic axi_sample();
    #(2 * PERIOD_NS - DRIVE_NS - SAMPLE_NS);
  endtask

  logic [31:0] expected;
  logic [31:0] data;
  logic [1:0] response;
  bit address_taken;
  bit answered;

  initial begin
    if (!$value$plusargs("id=%h", expected)) begin
      $fatal(1, "no expected ID given (+id=HEX)");
    end

    // both resets, released together
    repeat (RESET_CYCLES) axi_cycle();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) axi_cycle();

    // AXI4-Lite read of ID at 0x000
    s_axi_araddr = 12'h000;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    address_taken = 1'b0;
    answered = 1'b0;
    for (int cycle = 0; cycle < TIMEOUT_CYCLES && !answered; cycle++) begin
      axi_sample();
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_taken = 1'b1;
      end
      if (s_axi_rvalid === 1'b1) begin
        answered = 1'b1;
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      axi_cycle();
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_rready = 1'b0;

    if (!answered) begin
      $error("no read response for ID within %0d cycles of axi_clk", TIMEOUT_CYCLES);
    end else if (response !== OKAY) begin
      $error("ID read with response %b, expected OKAY", response);
    end else if (data !== expected) begin
      $error("ID read 0x%08h, expected 0x%08h", data, expected);
    end else begin
      $display("ID read 0x%08h as expected", data);
    end
    $finish;
  end

endmodule
