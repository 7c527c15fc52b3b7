// Clock for a multiclock proof
module formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  // Toggle on every solver step
  always @($global_clock) clk <= !clk;

endmodule
