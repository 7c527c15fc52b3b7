// Input register and commutator
module chn_input (
  input  logic        clk,
  input  logic        rst,
  input  logic [13:0] smp_i,
  input  logic [13:0] smp_q,
  input  logic        smp_valid,
  input  logic        smp_sync,
  input  logic        accept_ok,
  input  logic [31:0] ts_seconds,
  input  logic [30:0] ts_fraction,
  input  logic        ts_valid,
  output logic        in_valid,
  output logic        in_first,
  output logic [5:0]  in_branch,
  output logic [13:0] in_i,
  output logic [13:0] in_q,
  output logic [63:0] in_tag,
  output logic        restart,
  output logic [15:0] restart_count
);

  // port registers
  logic [13:0] sample_i;
  logic [13:0] sample_q;
  logic        sample_valid;
  logic        sample_sync;

  always_ff @(posedge clk) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      sample_sync <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      sample_sync <= smp_sync;
    end
  end

  // Samples are refused in the restart cycle too, because the filter starts
  // its sweep and drops accept_ok only a cycle later.
  logic       running;
  logic [5:0] position;
  logic       take;
  logic       misplaced;
  logic       accept;
  logic       block_start;

  assign take = sample_valid & accept_ok & !restart;
  assign misplaced = running & take & sample_sync & (position != 6'd0);
  assign accept = take & (running ? !misplaced : sample_sync);
  assign block_start = accept & (position == 6'd0);

  // advance the position on every accepted sample
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      position <= '0;
      restart <= 1'b0;
      restart_count <= '0;
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      restart <= misplaced;
      in_valid <= accept;
      in_first <= block_start;
      if (misplaced) begin
        running <= 1'b0;
        position <= '0;
        restart_count <= restart_count + 16'd1;
      end else if (accept) begin
        running <= 1'b1;
        position <= position + 6'd1;
      end
    end
  end

  // hand the sample to the filter
  always_ff @(posedge clk) begin
    in_branch <= position;
    in_i <= sample_i;
    in_q <= sample_q;
  end

  // The time base in this cycle belongs to the sample presented a cycle ago.
  always_ff @(posedge clk) begin
    if (block_start) begin
      in_tag <= {ts_valid, ts_seconds, ts_fraction};
    end
  end

endmodule
