// Radix-2^2 FFT
module chn_fft (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        test_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [17:0] in_i,
  input  logic [17:0] in_q,
  input  logic [63:0] in_tag,
  output logic        out_valid,
  output logic        out_first,
  output logic [5:0]  out_pos,
  output logic [23:0] out_i,
  output logic [23:0] out_q,
  output logic [63:0] out_tag
);

  // Accept samples from the first frame start after a reset or restart
  logic        running;
  logic        primed;
  logic        accept;
  logic [5:0]  next_pos;
  logic        input_valid;
  logic        input_filled;
  logic [5:0]  input_pos;
  logic [17:0] input_i;
  logic [17:0] input_q;

  assign accept = in_valid && (running || in_first);
  assign next_pos = in_first ? 6'd0 : input_pos + 6'd1;

  // Mark samples from the 64th on, whose outputs are whole frames
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      running <= 1'b0;
      primed <= 1'b0;
      input_valid <= 1'b0;
      input_filled <= 1'b0;
    end else begin
      running <= running || accept;
      primed <= primed || (accept && next_pos == 6'd63);
      input_valid <= accept;
      input_filled <= accept && (primed || next_pos == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_pos <= next_pos;
    end
    input_i <= in_i;
    input_q <= in_q;
  end

  // Hold the tag of the frame that leaves next
  // The copy is taken as the frame's last sample enters and holds for at
  // least 64 cycles, which is longer than the pipeline.
  logic [63:0] frame_tag;

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      frame_tag <= in_tag;
    end
    if (input_valid && input_pos == 6'd63) begin
      out_tag <= frame_tag;
    end
  end

  // Combine samples 32 apart
  logic        stage1_valid;
  logic        stage1_filled;
  logic [5:0]  stage1_pos;
  logic [18:0] stage1_i;
  logic [18:0] stage1_q;

  chn_fft_butterfly #(
    .PHASE_BIT (5),
    .WIDTH     (18),
    .ROTATE    (1'b0)
  ) u_stage1 (
    .clk        (clk),
    .rst        (rst),
    .restart    (restart),
    .test_en    (test_en),
    .in_valid   (input_valid),
    .in_filled  (input_filled),
    .in_pos     (input_pos),
    .in_i       (input_i),
    .in_q       (input_q),
    .ahead_pos  (),
    .out_valid  (stage1_valid),
    .out_filled (stage1_filled),
    .out_pos    (stage1_pos),
    .out_i      (stage1_i),
    .out_q      (stage1_q)
  );

  // Combine samples 16 apart, with -j on the second half
  logic [5:0]  stage2_ahead;
  logic        stage2_valid;
  logic        stage2_filled;
  logic [5:0]  stage2_pos;
  logic [19:0] stage2_i;
  logic [19:0] stage2_q;

  chn_fft_butterfly #(
    .PHASE_BIT (4),
    .WIDTH     (19),
    .ROTATE    (1'b1)
  ) u_stage2 (
    .clk        (clk),
    .rst        (rst),
    .restart    (restart),
    .test_en    (test_en),
    .in_valid   (stage1_valid),
    .in_filled  (stage1_filled),
    .in_pos     (stage1_pos),
    .in_i       (stage1_i),
    .in_q       (stage1_q),
    .ahead_pos  (stage2_ahead),
    .out_valid  (stage2_valid),
    .out_filled (stage2_filled),
    .out_pos    (stage2_pos),
    .out_i      (stage2_i),
    .out_q      (stage2_q)
  );

  // Rotate by the first twiddles, looked up a cycle ahead of the data
  logic        twiddle1_valid;
  logic        twiddle1_filled;
  logic [5:0]  twiddle1_pos;
  logic [19:0] twiddle1_i;
  logic [19:0] twiddle1_q;

  chn_fft_twiddle #(
    .WIDTH      (20),
    .INDEX_BITS (6)
  ) u_twiddle1 (
    .clk        (clk),
    .rst        (rst),
    .restart    (restart),
    .lookup_pos (stage2_ahead),
    .in_valid   (stage2_valid),
    .in_filled  (stage2_filled),
    .in_pos     (stage2_pos),
    .in_i       (stage2_i),
    .in_q       (stage2_q),
    .out_valid  (twiddle1_valid),
    .out_filled (twiddle1_filled),
    .out_pos    (twiddle1_pos),
    .out_i      (twiddle1_i),
    .out_q      (twiddle1_q)
  );

  // Combine samples 8 apart
  logic        stage3_valid;
  logic        stage3_filled;
  logic [5:0]  stage3_pos;
  logic [20:0] stage3_i;
  logic [20:0] stage3_q;

  chn_fft_butterfly #(
    .PHASE_BIT (3),
    .WIDTH     (20),
    .ROTATE    (1'b0)
  ) u_stage3 (
    .clk        (clk),
    .rst        (rst),
    .restart    (restart),
    .test_en    (test_en),
    .in_valid   (twiddle1_valid),
    .in_filled  (twiddle1_filled),
    .in_pos     (twiddle1_pos),
    .in_i       (twiddle1_i),
    .in_q       (twiddle1_q),
    .ahead_pos  (),
    .out_valid  (stage3_valid),
    .out_filled (stage3_filled),
    .out_pos    (stage3_pos),
    .out_i      (stage3_i),
    .out_q      (stage3_q)
  );

  // Combine samples 4 apart, with -j on the second half
  logic [5:0]  stage4_ahead;
  logic        stage4_valid;
  logic        stage4_filled;
  logic [5:0]  stage4_pos;
  logic [21:0] stage4_i;
  logic [21:0] stage4_q;

  chn_fft_butterfly #(
    .PHASE_BIT (2),
    .WIDTH     (21),
    .ROTATE    (1'b1)
  ) u_stage4 (
    .clk        (clk),
    .rst        (rst),
    .restart    (restart),
    .test_en    (test_en),
    .in_valid   (stage3_valid),
    .in_filled  (stage3_filled),
    .in_pos     (stage3_pos),
    .in_i       (stage3_i),
    .in_q       (stage3_q),
    .ahead_pos  (stage4_ahead),
    .out_valid  (stage4_valid),
    .out_filled (stage4_filled),
    .out_pos    (stage4_pos),
    .out_i      (stage4_i),
    .out_q      (stage4_q)
  );

  // Rotate by the second twiddles, indexed within each 16-point sequence
  logic        twiddle2_valid;
  logic        twiddle2_filled;
  logic [5:0]  twiddle2_pos;
  logic [21:0] twiddle2_i;
  logic [21:0] twiddle2_q;

  chn_fft_twiddle #(
    .WIDTH      (22),
    .INDEX_BITS (4)
  ) u_twiddle2 (
    .clk        (clk),
    .rst        (rst),
    .restart    (restart),
    .lookup_pos (stage4_ahead[3:0]),
    .in_valid   (stage4_valid),
    .in_filled  (stage4_filled),
    .in_pos     (stage4_pos),
    .in_i       (stage4_i),
    .in_q       (stage4_q),
    .out_valid  (twiddle2_valid),
    .out_filled (twiddle2_filled),
    .out_pos    (twiddle2_pos),
    .out_i      (twiddle2_i),
    .out_q      (twiddle2_q)
  );

  // Combine samples 2 apart
  logic        stage5_valid;
  logic        stage5_filled;
  logic [5:0]  stage5_pos;
  logic [22:0] stage5_i;
  logic [22:0] stage5_q;

  chn_fft_butterfly #(
    .PHASE_BIT (1),
    .WIDTH     (22),
    .ROTATE    (1'b0)
  ) u_stage5 (
    .clk        (clk),
    .rst        (rst),
    .restart    (restart),
    .test_en    (test_en),
    .in_valid   (twiddle2_valid),
    .in_filled  (twiddle2_filled),
    .in_pos     (twiddle2_pos),
    .in_i       (twiddle2_i),
    .in_q       (twiddle2_q),
    .ahead_pos  (),
    .out_valid  (stage5_valid),
    .out_filled (stage5_filled),
    .out_pos    (stage5_pos),
    .out_i      (stage5_i),
    .out_q      (stage5_q)
  );

  // Combine neighbouring samples, with -j on the second half
  logic stage6_filled;

  chn_fft_butterfly #(
    .PHASE_BIT (0),
    .WIDTH     (23),
    .ROTATE    (1'b1)
  ) u_stage6 (
    .clk        (clk),
    .rst        (rst),
    .restart    (restart),
    .test_en    (test_en),
    .in_valid   (stage5_valid),
    .in_filled  (stage5_filled),
    .in_pos     (stage5_pos),
    .in_i       (stage5_i),
    .in_q       (stage5_q),
    .ahead_pos  (),
    .out_valid  (),
    .out_filled (stage6_filled),
    .out_pos    (out_pos),
    .out_i      (out_i),
    .out_q      (out_q)
  );

  // Present whole frames only
  assign out_valid = stage6_filled;
  assign out_first = stage6_filled && out_pos == 6'd0;

  // Check that frame starts come every 64 samples
  always_ff @(posedge clk) begin
    if (!rst && !restart) begin
      assert (!(in_valid && in_first && running) || input_pos == 6'd63);
    end
  end

endmodule
