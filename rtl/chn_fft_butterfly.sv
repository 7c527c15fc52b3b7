// Feedback-delay butterfly
module chn_fft_butterfly #(
  parameter int PHASE_BIT = 5,
  parameter int WIDTH     = 18,
  parameter bit ROTATE    = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             restart,
  input  logic             test_en,
  input  logic             in_valid,
  input  logic             in_filled,
  input  logic [5:0]       in_pos,
  input  logic [WIDTH-1:0] in_i,
  input  logic [WIDTH-1:0] in_q,
  output logic [5:0]       ahead_pos,
  output logic             out_valid,
  output logic             out_filled,
  output logic [5:0]       out_pos,
  output logic [WIDTH:0]   out_i,
  output logic [WIDTH:0]   out_q
);

  localparam int DELAY = 1 << PHASE_BIT;

  // Decode the position
  logic phase;
  logic rotate;

  assign phase = in_pos[PHASE_BIT];

  if (ROTATE) begin : g_rotate
    assign rotate = in_pos[PHASE_BIT+1];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // Shift the delay line on valid samples only
  logic             line_clk;
  logic [WIDTH:0]   line_i [DELAY];
  logic [WIDTH:0]   line_q [DELAY];
  logic [WIDTH:0]   line_in_i;
  logic [WIDTH:0]   line_in_q;
  logic [WIDTH:0]   head_i;
  logic [WIDTH:0]   head_q;

  chn_clock_gate u_line_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_i[0] <= line_in_i;
    line_q[0] <= line_in_q;
    for (int k = 1; k < DELAY; k++) begin
      line_i[k] <= line_i[k-1];
      line_q[k] <= line_q[k-1];
    end
  end

  assign head_i = line_i[DELAY-1];
  assign head_q = line_q[DELAY-1];

  // Sign-extend the input and swap I and Q where -j applies
  logic [WIDTH:0] wide_i;
  logic [WIDTH:0] wide_q;
  logic [WIDTH:0] swapped_i;
  logic [WIDTH:0] swapped_q;

  assign wide_i = {in_i[WIDTH-1], in_i};
  assign wide_q = {in_q[WIDTH-1], in_q};
  assign swapped_i = rotate ? wide_q : wide_i;
  assign swapped_q = rotate ? wide_i : wide_q;

  // Select the addends ahead of the adders
  // Each result is a single addition with carry-in, so no multiplexer
  // follows an adder. A subtraction adds the inverted operand and one.
  logic [WIDTH:0] out_addend_i;
  logic [WIDTH:0] out_addend_q;
  logic           out_carry_q;
  logic [WIDTH:0] line_base_i;
  logic [WIDTH:0] line_base_q;
  logic [WIDTH:0] line_addend_i;
  logic [WIDTH:0] line_addend_q;
  logic           line_carry_i;
  logic           line_carry_q;

  always_comb begin
    if (phase) begin
      out_addend_i = swapped_i;
      out_addend_q = swapped_q ^ {(WIDTH + 1){rotate}};
      out_carry_q = rotate;
      line_base_i = head_i;
      line_base_q = head_q;
      line_addend_i = ~swapped_i;
      line_addend_q = swapped_q ^ {(WIDTH + 1){!rotate}};
      line_carry_i = 1'b1;
      line_carry_q = !rotate;
    end else begin
      out_addend_i = '0;
      out_addend_q = '0;
      out_carry_q = 1'b0;
      line_base_i = '0;
      line_base_q = '0;
      line_addend_i = wide_i;
      line_addend_q = wide_q;
      line_carry_i = 1'b0;
      line_carry_q = 1'b0;
    end
  end

  // Add
  logic [WIDTH:0] result_i;
  logic [WIDTH:0] result_q;

  assign result_i = head_i + out_addend_i;
  assign result_q = head_q + out_addend_q + (WIDTH + 1)'(out_carry_q);
  assign line_in_i = line_base_i + line_addend_i + (WIDTH + 1)'(line_carry_i);
  assign line_in_q = line_base_q + line_addend_q + (WIDTH + 1)'(line_carry_q);

  // Register the output
  assign ahead_pos = in_pos - 6'(DELAY);

  always_ff @(posedge clk) begin
    out_i <= result_i;
    out_q <= result_q;
    out_pos <= ahead_pos;
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      out_valid <= 1'b0;
      out_filled <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_filled <= in_filled;
    end
  end

endmodule
