// Clock switch, glitch-free on clock 0
module chn_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic select0;
  logic enable0;

  // Bring the select into the clock 0 domain
  chn_sync u_select0 (
    .clk (clk0),
    .rst (1'b0),
    .d   (~sel),
    .q   (select0)
  );

  // Change the clock 0 enable on the falling edge, so that clock 0 is cut and restored only
  // between pulses. The switch runs ahead of every domain reset and needs none, as the enable
  // settles three cycles after clock 0 starts.
  always_ff @(negedge clk0) begin
    enable0 <= select0;
  end

  // Pass clock 1 once clock 0 is off, and cut it as soon as the select falls. Clock 1 has no
  // enable of its own, since it may be stopped at any time and such an enable could stay stuck,
  // so clock 1 must stay low from a change of the select until clock 0 has switched.
  assign clk_out = (clk0 & enable0) | (clk1 & sel & ~enable0);

endmodule
