module ldpc_lane_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         write_launch,
  input  logic         write_buffer,
  input  logic [5:0]   write_address,
  input  logic         read_launch,
  input  logic         read_buffer,
  input  logic [5:0]   read_address,
  input  logic [511:0] write_data,
  output logic [511:0] read_data_0,
  output logic [511:0] read_data_1
);

  logic [1:0] enable_q;
  logic [1:0] write_q;
  logic [5:0] address_q [2];
  logic [511:0] read_data [2];

  assign read_data_0 = read_data[0];
  assign read_data_1 = read_data[1];

  // pass one writes one buffer while pass two reads the other
  for (genvar buffer = 0; buffer < 2; buffer++) begin : u_buffer
    logic write_here;
    logic read_here;

    assign write_here = write_launch && (write_buffer == 1'(buffer));
    assign read_here = read_launch && (read_buffer == 1'(buffer));

    always_ff @(posedge clk) begin
      if (reset) begin
        enable_q[buffer] <= 1'b0;
        write_q[buffer] <= 1'b0;
      end else begin
        enable_q[buffer] <= write_here || read_here;
        write_q[buffer] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        address_q[buffer] <= write_address;
      end else if (read_here) begin
        address_q[buffer] <= read_address;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset) begin
        one_access: assert (!(write_here && read_here));
      end
    end

    // lanes 0 to 31 in the first macro, 32 to 63 in the second
    for (genvar half = 0; half < 2; half++) begin : u_half
      sram_64x256 u_memory (
        .clk(clk),
        .test_enable(test_enable),
        .enable(enable_q[buffer]),
        .write(write_q[buffer]),
        .address(address_q[buffer]),
        .write_data(write_data[256*half +: 256]),
        .read_data(read_data[buffer][256*half +: 256])
      );
    end
  end

endmodule
