// Twiddle multiplier
module chn_fft_twiddle #(
  parameter int WIDTH      = 20,
  parameter int INDEX_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  restart,
  input  logic [INDEX_BITS-1:0] lookup_pos,
  input  logic                  in_valid,
  input  logic                  in_filled,
  input  logic [5:0]            in_pos,
  input  logic [WIDTH-1:0]      in_i,
  input  logic [WIDTH-1:0]      in_q,
  output logic                  out_valid,
  output logic                  out_filled,
  output logic [5:0]            out_pos,
  output logic [WIDTH-1:0]      out_i,
  output logic [WIDTH-1:0]      out_q
);

  localparam int DIGITS = 8;
  localparam int ROWS = 2 * DIGITS + 3;
  localparam int HIGH_WIDTH = WIDTH + 1;

  // A sum of two products fits in WIDTH + 15 bits, because the cosine and
  // sine of one twiddle add up to less than 2^15 in magnitude.
  localparam int SUM_WIDTH = WIDTH + 15;

  // Look up the twiddle of the next word
  logic [15:0] cosine;
  logic [15:0] sine;

  if (INDEX_BITS == 6) begin : g_table64
    always_comb begin
      case (lookup_pos)
        6'd0: cosine = 16'sd16384;
        6'd1: cosine = 16'sd16384;
        6'd2: cosine = 16'sd16384;
        6'd3: cosine = 16'sd16384;
        6'd4: cosine = 16'sd16384;
        6'd5: cosine = 16'sd16384;
        6'd6: cosine = 16'sd16384;
        6'd7: cosine = 16'sd16384;
        6'd8: cosine = 16'sd16384;
        6'd9: cosine = 16'sd16384;
        6'd10: cosine = 16'sd16384;
        6'd11: cosine = 16'sd16384;
        6'd12: cosine = 16'sd16384;
        6'd13: cosine = 16'sd16384;
        6'd14: cosine = 16'sd16384;
        6'd15: cosine = 16'sd16384;
        6'd16: cosine = 16'sd16384;
        6'd17: cosine = 16'sd16069;
        6'd18: cosine = 16'sd15137;
        6'd19: cosine = 16'sd13623;
        6'd20: cosine = 16'sd11585;
        6'd21: cosine = 16'sd9102;
        6'd22: cosine = 16'sd6270;
        6'd23: cosine = 16'sd3196;
        6'd24: cosine = 16'sd0;
        6'd25: cosine = -16'sd3196;
        6'd26: cosine = -16'sd6270;
        6'd27: cosine = -16'sd9102;
        6'd28: cosine = -16'sd11585;
        6'd29: cosine = -16'sd13623;
        6'd30: cosine = -16'sd15137;
        6'd31: cosine = -16'sd16069;
        6'd32: cosine = 16'sd16384;
        6'd33: cosine = 16'sd16305;
        6'd34: cosine = 16'sd16069;
        6'd35: cosine = 16'sd15679;
        6'd36: cosine = 16'sd15137;
        6'd37: cosine = 16'sd14449;
        6'd38: cosine = 16'sd13623;
        6'd39: cosine = 16'sd12665;
        6'd40: cosine = 16'sd11585;
        6'd41: cosine = 16'sd10394;
        6'd42: cosine = 16'sd9102;
        6'd43: cosine = 16'sd7723;
        6'd44: cosine = 16'sd6270;
        6'd45: cosine = 16'sd4756;
        6'd46: cosine = 16'sd3196;
        6'd47: cosine = 16'sd1606;
        6'd48: cosine = 16'sd16384;
        6'd49: cosine = 16'sd15679;
        6'd50: cosine = 16'sd13623;
        6'd51: cosine = 16'sd10394;
        6'd52: cosine = 16'sd6270;
        6'd53: cosine = 16'sd1606;
        6'd54: cosine = -16'sd3196;
        6'd55: cosine = -16'sd7723;
        6'd56: cosine = -16'sd11585;
        6'd57: cosine = -16'sd14449;
        6'd58: cosine = -16'sd16069;
        6'd59: cosine = -16'sd16305;
        6'd60: cosine = -16'sd15137;
        6'd61: cosine = -16'sd12665;
        6'd62: cosine = -16'sd9102;
        6'd63: cosine = -16'sd4756;
      endcase
    end

    always_comb begin
      case (lookup_pos)
        6'd0: sine = 16'sd0;
        6'd1: sine = 16'sd0;
        6'd2: sine = 16'sd0;
        6'd3: sine = 16'sd0;
        6'd4: sine = 16'sd0;
        6'd5: sine = 16'sd0;
        6'd6: sine = 16'sd0;
        6'd7: sine = 16'sd0;
        6'd8: sine = 16'sd0;
        6'd9: sine = 16'sd0;
        6'd10: sine = 16'sd0;
        6'd11: sine = 16'sd0;
        6'd12: sine = 16'sd0;
        6'd13: sine = 16'sd0;
        6'd14: sine = 16'sd0;
        6'd15: sine = 16'sd0;
        6'd16: sine = 16'sd0;
        6'd17: sine = -16'sd3196;
        6'd18: sine = -16'sd6270;
        6'd19: sine = -16'sd9102;
        6'd20: sine = -16'sd11585;
        6'd21: sine = -16'sd13623;
        6'd22: sine = -16'sd15137;
        6'd23: sine = -16'sd16069;
        6'd24: sine = -16'sd16384;
        6'd25: sine = -16'sd16069;
        6'd26: sine = -16'sd15137;
        6'd27: sine = -16'sd13623;
        6'd28: sine = -16'sd11585;
        6'd29: sine = -16'sd9102;
        6'd30: sine = -16'sd6270;
        6'd31: sine = -16'sd3196;
        6'd32: sine = 16'sd0;
        6'd33: sine = -16'sd1606;
        6'd34: sine = -16'sd3196;
        6'd35: sine = -16'sd4756;
        6'd36: sine = -16'sd6270;
        6'd37: sine = -16'sd7723;
        6'd38: sine = -16'sd9102;
        6'd39: sine = -16'sd10394;
        6'd40: sine = -16'sd11585;
        6'd41: sine = -16'sd12665;
        6'd42: sine = -16'sd13623;
        6'd43: sine = -16'sd14449;
        6'd44: sine = -16'sd15137;
        6'd45: sine = -16'sd15679;
        6'd46: sine = -16'sd16069;
        6'd47: sine = -16'sd16305;
        6'd48: sine = 16'sd0;
        6'd49: sine = -16'sd4756;
        6'd50: sine = -16'sd9102;
        6'd51: sine = -16'sd12665;
        6'd52: sine = -16'sd15137;
        6'd53: sine = -16'sd16305;
        6'd54: sine = -16'sd16069;
        6'd55: sine = -16'sd14449;
        6'd56: sine = -16'sd11585;
        6'd57: sine = -16'sd7723;
        6'd58: sine = -16'sd3196;
        6'd59: sine = 16'sd1606;
        6'd60: sine = 16'sd6270;
        6'd61: sine = 16'sd10394;
        6'd62: sine = 16'sd13623;
        6'd63: sine = 16'sd15679;
      endcase
    end
  end else begin : g_table16
    always_comb begin
      case (lookup_pos)
        4'd0: cosine = 16'sd16384;
        4'd1: cosine = 16'sd16384;
        4'd2: cosine = 16'sd16384;
        4'd3: cosine = 16'sd16384;
        4'd4: cosine = 16'sd16384;
        4'd5: cosine = 16'sd11585;
        4'd6: cosine = 16'sd0;
        4'd7: cosine = -16'sd11585;
        4'd8: cosine = 16'sd16384;
        4'd9: cosine = 16'sd15137;
        4'd10: cosine = 16'sd11585;
        4'd11: cosine = 16'sd6270;
        4'd12: cosine = 16'sd16384;
        4'd13: cosine = 16'sd6270;
        4'd14: cosine = -16'sd11585;
        4'd15: cosine = -16'sd15137;
      endcase
    end

    always_comb begin
      case (lookup_pos)
        4'd0: sine = 16'sd0;
        4'd1: sine = 16'sd0;
        4'd2: sine = 16'sd0;
        4'd3: sine = 16'sd0;
        4'd4: sine = 16'sd0;
        4'd5: sine = -16'sd11585;
        4'd6: sine = -16'sd16384;
        4'd7: sine = -16'sd11585;
        4'd8: sine = 16'sd0;
        4'd9: sine = -16'sd6270;
        4'd10: sine = -16'sd11585;
        4'd11: sine = -16'sd15137;
        4'd12: sine = 16'sd0;
        4'd13: sine = -16'sd15137;
        4'd14: sine = -16'sd11585;
        4'd15: sine = 16'sd6270;
      endcase
    end
  end

  // Register the twiddle
  logic [15:0] cosine_reg;
  logic [15:0] sine_reg;

  always_ff @(posedge clk) begin
    cosine_reg <= cosine;
    sine_reg <= sine;
  end

  // Form the partial products of I (cosine, -sine) and Q (sine, cosine)
  logic [DIGITS:0][SUM_WIDTH-1:0] rows_i_cosine;
  logic [DIGITS:0][SUM_WIDTH-1:0] rows_q_sine;
  logic [DIGITS:0][SUM_WIDTH-1:0] rows_i_sine;
  logic [DIGITS:0][SUM_WIDTH-1:0] rows_q_cosine;

  chn_booth_rows #(.MULTIPLIER_W(16), .MULTIPLICAND_W(WIDTH), .WIDTH(SUM_WIDTH)) u_rows_i_cosine (
    .multiplier   (cosine_reg),
    .carry_in     (1'b0),
    .negate       (1'b0),
    .multiplicand (in_i),
    .rows         (rows_i_cosine)
  );

  chn_booth_rows #(.MULTIPLIER_W(16), .MULTIPLICAND_W(WIDTH), .WIDTH(SUM_WIDTH)) u_rows_q_sine (
    .multiplier   (sine_reg),
    .carry_in     (1'b0),
    .negate       (1'b1),
    .multiplicand (in_q),
    .rows         (rows_q_sine)
  );

  chn_booth_rows #(.MULTIPLIER_W(16), .MULTIPLICAND_W(WIDTH), .WIDTH(SUM_WIDTH)) u_rows_i_sine (
    .multiplier   (sine_reg),
    .carry_in     (1'b0),
    .negate       (1'b0),
    .multiplicand (in_i),
    .rows         (rows_i_sine)
  );

  chn_booth_rows #(.MULTIPLIER_W(16), .MULTIPLICAND_W(WIDTH), .WIDTH(SUM_WIDTH)) u_rows_q_cosine (
    .multiplier   (cosine_reg),
    .carry_in     (1'b0),
    .negate       (1'b0),
    .multiplicand (in_q),
    .rows         (rows_q_cosine)
  );

  // Compress each sum of products and the rounding constant to three rows
  logic [ROWS-1:0][SUM_WIDTH-1:0] rows [2];
  logic [2:0][SUM_WIDTH-1:0]      partial [2];

  assign rows[0] = {SUM_WIDTH'(8192), rows_q_sine, rows_i_cosine};
  assign rows[1] = {SUM_WIDTH'(8192), rows_q_cosine, rows_i_sine};

  for (genvar c = 0; c < 2; c++) begin : g_first_tree
    chn_csa_tree #(.ROWS_IN(ROWS), .ROWS_OUT(3), .WIDTH(SUM_WIDTH)) u_tree (
      .rows_in  (rows[c]),
      .rows_out (partial[c])
    );
  end

  // Register the first stage
  logic [2:0][SUM_WIDTH-1:0] reduced [2];
  logic                      reduced_valid;
  logic                      reduced_filled;
  logic [5:0]                reduced_pos;

  always_ff @(posedge clk) begin
    reduced[0] <= partial[0];
    reduced[1] <= partial[1];
    reduced_pos <= in_pos;
  end

  // Compress to two rows and resolve the carry into bit 14
  logic [1:0][SUM_WIDTH-1:0] pair [2];
  logic [14:0]               low [2];

  for (genvar c = 0; c < 2; c++) begin : g_last_tree
    chn_csa_tree #(.ROWS_IN(3), .ROWS_OUT(2), .WIDTH(SUM_WIDTH)) u_tree (
      .rows_in  (reduced[c]),
      .rows_out (pair[c])
    );

    assign low[c] = {1'b0, pair[c][0][13:0]} + {1'b0, pair[c][1][13:0]};
  end

  // Register the second stage
  logic [HIGH_WIDTH-1:0] high_sum [2];
  logic [HIGH_WIDTH-1:0] high_carry [2];
  logic                  low_carry [2];
  logic                  compressed_valid;
  logic                  compressed_filled;
  logic [5:0]            compressed_pos;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      high_sum[c] <= pair[c][0][SUM_WIDTH-1:14];
      high_carry[c] <= pair[c][1][SUM_WIDTH-1:14];
      low_carry[c] <= low[c][14];
    end
    compressed_pos <= reduced_pos;
  end

  // Add and saturate to the stage width
  logic [HIGH_WIDTH-1:0] total [2];
  logic [WIDTH-1:0]      limited [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      total[c] = high_sum[c] + high_carry[c] + HIGH_WIDTH'(low_carry[c]);
      if (total[c][WIDTH] == total[c][WIDTH-1]) begin
        limited[c] = total[c][WIDTH-1:0];
      end else begin
        limited[c] = {total[c][WIDTH], {(WIDTH - 1){~total[c][WIDTH]}}};
      end
    end
  end

  always_ff @(posedge clk) begin
    out_i <= limited[0];
    out_q <= limited[1];
    out_pos <= compressed_pos;
  end

  // Carry the valid and filled bits
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      reduced_valid <= 1'b0;
      reduced_filled <= 1'b0;
      compressed_valid <= 1'b0;
      compressed_filled <= 1'b0;
      out_valid <= 1'b0;
      out_filled <= 1'b0;
    end else begin
      reduced_valid <= in_valid;
      reduced_filled <= in_filled;
      compressed_valid <= reduced_valid;
      compressed_filled <= reduced_filled;
      out_valid <= compressed_valid;
      out_filled <= compressed_filled;
    end
  end

endmodule
