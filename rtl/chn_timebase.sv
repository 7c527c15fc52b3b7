// Time base
module chn_timebase (
  input  logic        clk,
  input  logic        rst,
  input  logic        pps,
  input  logic        seconds_we,
  input  logic [31:0] seconds_wdata,
  output logic [31:0] ts_seconds,
  output logic [30:0] ts_fraction,
  output logic        ts_valid,
  output logic        load_pending
);

  // synchronize the pulse and find its rising edge
  logic       pps_synced;
  logic       pps_last;
  logic [2:1] edge_at;

  chn_sync u_pps_sync (
    .clk (clk),
    .rst (rst),
    .d   (pps),
    .q   (pps_synced)
  );

  // Delay the edge two cycles, so that fraction 0 lands on the sample presented
  // at the ports four cycles after the first flop saw the pulse. The input stage
  // reads the time base one cycle after the sample is presented.
  always_ff @(posedge clk) begin
    if (rst) begin
      pps_last <= 1'b0;
      edge_at <= '0;
    end else begin
      pps_last <= pps_synced;
      edge_at <= {edge_at[1], pps_synced & !pps_last};
    end
  end

  // arm one seconds load per register write
  logic [31:0] load_value;

  always_ff @(posedge clk) begin
    if (seconds_we) begin
      load_value <= seconds_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
    end else if (seconds_we) begin
      load_pending <= 1'b1;
    end else if (edge_at[2]) begin
      load_pending <= 1'b0;
    end
  end

  // count seconds and cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      ts_seconds <= '0;
      ts_fraction <= '0;
      ts_valid <= 1'b0;
    end else if (edge_at[2]) begin
      ts_fraction <= '0;
      if (load_pending) begin
        ts_seconds <= load_value;
        ts_valid <= 1'b1;
      end else begin
        ts_seconds <= ts_seconds + 32'd1;
      end
    end else begin
      ts_fraction <= ts_fraction + 31'd1;
    end
  end

endmodule
