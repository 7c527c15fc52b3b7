// Radix-4 Booth partial products
module chn_booth_rows #(
  parameter int MULTIPLIER_W   = 16,
  parameter int MULTIPLICAND_W = 16,
  parameter int WIDTH          = 33,
  localparam int ROWS          = MULTIPLIER_W / 2 + 1
) (
  input  logic [MULTIPLIER_W-1:0]    multiplier,
  input  logic                       carry_in,
  input  logic                       negate,
  input  logic [MULTIPLICAND_W-1:0]  multiplicand,
  output logic [ROWS-1:0][WIDTH-1:0] rows
);

  localparam int DIGITS = MULTIPLIER_W / 2;
  localparam int PP_W = MULTIPLICAND_W + 1;

  // Each row carries its sign bit inverted in place of a sign extension, and
  // the last row takes the sign bit's weight away again for every row.
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (WIDTH'(1) << (PP_W - 1 + 2 * j));
    end
    return total;
  endfunction

  // The bit below the multiplier adds one more multiplicand to the product.
  logic [MULTIPLIER_W:0] window;
  logic [DIGITS-1:0]     negative;

  assign window = {multiplier, carry_in};

  for (genvar j = 0; j < DIGITS; j++) begin : digit
    logic [2:0]       bits;
    logic             one;
    logic             two;
    logic [PP_W-1:0]  magnitude;
    logic [PP_W-1:0]  selected;
    logic [WIDTH-1:0] placed;

    // recode three multiplier bits
    assign bits = window[2*j+2:2*j];
    assign one = bits[1] ^ bits[0];
    assign two = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    assign negative[j] = bits[2] ^ negate;

    // select the multiple, one's complement when negative
    assign magnitude = one ? {multiplicand[MULTIPLICAND_W-1], multiplicand}
                     : two ? {multiplicand, 1'b0}
                     : '0;
    assign selected = magnitude ^ {PP_W{negative[j]}};
    assign placed = WIDTH'({!selected[PP_W-1], selected[PP_W-2:0]}) << (2 * j);

    // place the previous digit's +1 in the free bits below this row
    if (j == 0) begin : first_row
      assign rows[j] = placed;
    end else begin : later_row
      assign rows[j] = placed | (WIDTH'(negative[j-1]) << (2 * j - 2));
    end
  end

  assign rows[DIGITS] = sign_correction() + (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));

endmodule
