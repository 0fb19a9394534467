module ldpc_syndrome (
  input  logic         clk,

  input  logic [127:0] change,

  input  logic [31:0]  flip_a_hit,
  input  logic [5:0]   flip_a_even_amount,
  input  logic [5:0]   flip_a_odd_amount,

  input  logic [31:0]  flip_b_hit,
  input  logic [5:0]   flip_b_even_amount,
  input  logic [5:0]   flip_b_odd_amount,

  input  logic [31:0]  set_hit,
  input  logic [63:0]  set_bits,

  output logic         zero
);

  // each bus carries both columns of a pair in the target layer's row order
  logic [63:0] a_even;
  logic [63:0] a_odd;
  logic [63:0] b_even;
  logic [63:0] b_odd;
  logic [63:0] bus_a;
  logic [63:0] bus_b;

  ldpc_rotator #(.WIDTH(1)) u_rotate_a_even (.data(change[63:0]), .amount(flip_a_even_amount), .rotated(a_even));
  ldpc_rotator #(.WIDTH(1)) u_rotate_a_odd (.data(change[127:64]), .amount(flip_a_odd_amount), .rotated(a_odd));
  ldpc_rotator #(.WIDTH(1)) u_rotate_b_even (.data(change[63:0]), .amount(flip_b_even_amount), .rotated(b_even));
  ldpc_rotator #(.WIDTH(1)) u_rotate_b_odd (.data(change[127:64]), .amount(flip_b_odd_amount), .rotated(b_odd));

  assign bus_a = a_even ^ a_odd;
  assign bus_b = b_even ^ b_odd;

  // check bits
  logic [63:0] slice_q [32];
  logic [31:0] slice_nonzero;

  for (genvar layer = 0; layer < 32; layer++) begin : u_slice
    always_ff @(posedge clk) begin
      if (set_hit[layer]) begin
        slice_q[layer] <= set_bits;
      end else if (flip_a_hit[layer]) begin
        slice_q[layer] <= slice_q[layer] ^ bus_a;
      end else if (flip_b_hit[layer]) begin
        slice_q[layer] <= slice_q[layer] ^ bus_b;
      end
    end

    assign slice_nonzero[layer] = |slice_q[layer];
  end

  assign zero = !(|slice_nonzero);

endmodule
