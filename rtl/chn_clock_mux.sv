// Glitch-free clock switch
module chn_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic [1:0] other_off;
  logic       enable0;
  logic       enable1_sync;
  logic       enable1;

  // Clear the clk1 enable at once when clk1 is deselected. The switch is made
  // with clk1 low, and clk1 may then stop, so its enable must not wait for an edge.
  always_ff @(negedge clk1 or negedge sel) begin
    if (!sel) begin
      enable1_sync <= 1'b0;
      enable1 <= 1'b0;
    end else begin
      enable1_sync <= !enable0;
      enable1 <= enable1_sync;
    end
  end

  // enable clk0 once clk1 is off, changing only while clk0 is low
  always_ff @(negedge clk0) begin
    other_off <= {other_off[0], !enable1};
    enable0 <= !sel & other_off[1];
  end

  assign clk_out = (clk0 & enable0) | (clk1 & enable1);

endmodule
