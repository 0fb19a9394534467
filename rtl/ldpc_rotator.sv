module ldpc_rotator #(
  parameter int WIDTH = 8
) (
  input  logic [64*WIDTH-1:0] data,
  input  logic [5:0]          amount,
  output logic [64*WIDTH-1:0] rotated
);

  // element r of the result is element (r + amount) mod 64 of the input
  logic [64*WIDTH-1:0] level [7];

  always_comb begin
    level[0] = data;
    for (int stage = 0; stage < 6; stage++) begin
      for (int element = 0; element < 64; element++) begin
        level[stage+1][element*WIDTH +: WIDTH] = amount[stage]
          ? level[stage][((element + (1 << stage)) % 64)*WIDTH +: WIDTH]
          : level[stage][element*WIDTH +: WIDTH];
      end
    end
    rotated = level[6];
  end

endmodule
