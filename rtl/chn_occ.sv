// On-chip clock controller
module chn_occ (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic       shift_latched;
  logic       shift_seen;
  logic [1:0] pulses_left;
  logic       capture_enable;
  logic       capture_clock;
  logic       test_clock;

  // Latch scan_en while scan_clk is low, so the clock select changes only in that phase
  always_latch begin
    if (!scan_clk) begin
      shift_latched = scan_en;
    end
  end

  // Follow the latched scan_en in the functional clock domain
  chn_sync u_shift_seen (
    .clk (func_clk),
    .rst (1'b0),
    .d   (shift_latched),
    .q   (shift_seen)
  );

  // Load two pulses during shift and release them once shift ends. The count needs no reset,
  // because every capture follows a shift that loads it.
  always_ff @(posedge func_clk) begin
    if (shift_seen) begin
      pulses_left <= 2'd2;
    end else if (pulses_left != 2'd0) begin
      pulses_left <= pulses_left - 2'd1;
    end
  end

  assign capture_enable = ~shift_seen & (pulses_left != 2'd0);

  chn_clock_gate u_capture_gate (
    .clk     (func_clk),
    .en      (capture_enable),
    .test_en (1'b0),
    .gclk    (capture_clock)
  );

  // Pass scan_clk while shifting and the capture pulses otherwise
  assign test_clock = shift_latched ? scan_clk : capture_clock;

  // Return to the functional clock outside test mode
  chn_clock_mux u_mode (
    .clk0    (func_clk),
    .clk1    (test_clock),
    .sel     (test_mode),
    .clk_out (clk_out)
  );

endmodule
