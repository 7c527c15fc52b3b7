// Single-port RAM model, 256 x 64
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // write, or read when not writing
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

  // Check the input phase
  // In a zero-delay simulation a register on the macro's clock moves its output in the time step of the rising
  // edge. Report an enabled edge whose inputs moved in the low phase before it, because a falling edge or
  // another clock launched them, and no path of that kind is timed into the macro. Values set at time 0 are a
  // simulator's start, not a move.
  realtime fall_time = -1.0;
  realtime move_time = -1.0;

  always @(negedge clk) fall_time = $realtime;

  // Wait on the inputs in a process, because Verilator takes an always block's inputs from its body
  initial begin
    forever begin
      @(ce_in or we_in or addr_in or wd_in);
      if ($realtime > 0.0) move_time = $realtime;
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && fall_time >= 0.0 && move_time >= fall_time && move_time < $realtime) begin
      $error("%m: inputs moved at %0t, in the low phase before the enabled clock edge at %0t", move_time, $realtime);
    end
  end

endmodule
