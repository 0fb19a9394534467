module axi_lite_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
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
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_strobe,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_read_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        aw_ready;
  logic        w_ready;
  logic        ar_ready;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:0] read_address;
  logic        b_valid;
  logic        r_valid;
  logic        busy;
  logic        read_turn;
  logic [1:0]  response_code;

  logic write_pending;
  logic read_pending;
  logic issue_write;
  logic issue_read;

  // a ready register low means its channel holds an unserved request
  assign write_pending = ~aw_ready & ~w_ready & ~b_valid;
  assign read_pending = ~ar_ready & ~r_valid;

  // read and write alternate when both wait
  assign issue_read = ~busy & read_pending & (read_turn | ~write_pending);
  assign issue_write = ~busy & write_pending & ~issue_read;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      aw_ready <= 1'b1;
      w_ready <= 1'b1;
      ar_ready <= 1'b1;
      b_valid <= 1'b0;
      r_valid <= 1'b0;
      busy <= 1'b0;
      read_turn <= 1'b0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_valid <= issue_read | issue_write;

      if (s_axi_awvalid & aw_ready)
        aw_ready <= 1'b0;
      if (s_axi_wvalid & w_ready)
        w_ready <= 1'b0;
      if (s_axi_arvalid & ar_ready)
        ar_ready <= 1'b0;

      if (issue_read | issue_write) begin
        busy <= 1'b1;
        access_write <= issue_write;
        read_turn <= issue_write;
      end

      if (response_valid) begin
        b_valid <= access_write;
        r_valid <= ~access_write;
      end

      if (b_valid & s_axi_bready) begin
        b_valid <= 1'b0;
        aw_ready <= 1'b1;
        w_ready <= 1'b1;
        busy <= 1'b0;
      end

      if (r_valid & s_axi_rready) begin
        r_valid <= 1'b0;
        ar_ready <= 1'b1;
        busy <= 1'b0;
      end
    end
  end

  // request and response holding registers
  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid & aw_ready)
      write_address <= s_axi_awaddr;
    if (s_axi_wvalid & w_ready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (s_axi_arvalid & ar_ready)
      read_address <= s_axi_araddr;

    if (issue_read | issue_write) begin
      access_address <= issue_write ? write_address : read_address;
      access_write_data <= write_data;
      access_strobe <= write_strobe;
    end
  end

  // response ports
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      response_code <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else if (response_valid) begin
      response_code <= response_error ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata <= response_error ? 32'd0 : response_read_data;
    end
  end

  assign s_axi_bresp = response_code;
  assign s_axi_rresp = response_code;

  assign s_axi_awready = aw_ready & ~axi_reset;
  assign s_axi_wready = w_ready & ~axi_reset;
  assign s_axi_arready = ar_ready & ~axi_reset;
  assign s_axi_bvalid = b_valid & ~axi_reset;
  assign s_axi_rvalid = r_valid & ~axi_reset;

endmodule
