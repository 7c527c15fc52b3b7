// On-chip clock controller
module chn_occ (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  // Take scan_en only while scan_clk is low. scan_en changes in the high
  // phase, so the select below never changes under a high scan_clk.
  logic shift;

  always_latch begin
    if (!scan_clk) begin
      shift = scan_en;
    end
  end

  // see the end of shift in the functional clock domain
  logic [2:0] shift_sync;
  logic [1:0] pulses_left;

  always_ff @(posedge func_clk) begin
    shift_sync <= {shift_sync[1:0], shift};
  end

  // count exactly two functional cycles after each shift
  always_ff @(posedge func_clk) begin
    if (shift_sync[1]) begin
      pulses_left <= 2'd0;
    end else if (shift_sync[2]) begin
      pulses_left <= 2'd2;
    end else if (pulses_left != 2'd0) begin
      pulses_left <= pulses_left - 2'd1;
    end
  end

  // gate the functional clock for the capture pulses
  logic capture_clk;

  chn_clock_gate u_capture_gate (
    .clk     (func_clk),
    .en      (pulses_left != 2'd0),
    .test_en (1'b0),
    .gclk    (capture_clk)
  );

  // pass scan_clk in shift and the capture pulses otherwise
  logic test_clk;

  assign test_clk = shift ? scan_clk : capture_clk;

  // return to the functional clock when test mode ends
  chn_clock_mux u_mode_mux (
    .clk0    (func_clk),
    .clk1    (test_clk),
    .sel     (test_mode),
    .clk_out (clk_out)
  );

endmodule
