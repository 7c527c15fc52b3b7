// Parallel prefix adder
module chn_prefix_adder #(
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Kogge-Stone carry tree, so that the depth grows with the log of the width
  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS:0][WIDTH-1:0] propagate_bits;

  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  for (genvar l = 0; l < LEVELS; l++) begin : level
    for (genvar i = 0; i < WIDTH; i++) begin : bit_position
      if (i >= (1 << l)) begin : combine
        assign generate_bits[l+1][i] = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][i - (1 << l)]);
        assign propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][i - (1 << l)];
      end else begin : keep
        assign generate_bits[l+1][i] = generate_bits[l][i];
        assign propagate_bits[l+1][i] = propagate_bits[l][i];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
