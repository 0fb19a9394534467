module ldpc_check_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         launch,
  input  logic         launch_write,
  input  logic [7:0]   launch_address,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  logic       enable_q;
  logic       write_q;
  logic [7:0] address_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= launch;
      write_q <= launch && launch_write;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      address_q <= launch_address;
    end
  end

  // lanes 16m to 16m+15 in macro m
  for (genvar macro = 0; macro < 4; macro++) begin : u_macro
    sram_256x128 u_memory (
      .clk(clk),
      .test_enable(test_enable),
      .enable(enable_q),
      .write(write_q),
      .address(address_q),
      .write_data(write_data[128*macro +: 128]),
      .read_data(read_data[128*macro +: 128])
    );
  end

endmodule
