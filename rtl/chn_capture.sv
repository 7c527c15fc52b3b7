// Capture bus stages
module chn_capture (
  input  logic         clk,
  input  logic [255:0] cap_in,
  output logic [255:0] cap_out
);

  // The stages have no reset, so the bus moves on during a dsp reset too.
  logic [255:0] stage1_q;
  logic [255:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= cap_in;
    stage2_q <= stage1_q;
  end

  assign cap_out = stage2_q;

endmodule
