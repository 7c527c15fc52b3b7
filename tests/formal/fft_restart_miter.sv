// FFT restart miter
module fft_restart_miter (
  input logic        rst_next,
  input logic        restart_next,
  input logic        valid_next,
  input logic        first_next,
  input logic [17:0] i_next,
  input logic [17:0] q_next,
  input logic [63:0] tag_next
);

  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // Filter outputs, registered as in chn_pfb
  logic        rst;
  logic        restart;
  logic        valid;
  logic        first;
  logic [17:0] in_i;
  logic [17:0] in_q;
  logic [63:0] in_tag;

  always_ff @(posedge clk) begin
    rst <= rst_next;
    restart <= restart_next;
    valid <= valid_next;
    first <= first_next;
    in_i <= i_next;
    in_q <= q_next;
    in_tag <= tag_next;
  end

  // Copy a takes the filter's valid as written, copy b as mutant 6 leaves it. scan_en is low in functional mode.
  logic        a_valid;
  logic        b_valid;
  logic        a_first;
  logic        b_first;
  logic [5:0]  a_pos;
  logic [5:0]  b_pos;
  logic [23:0] a_i;
  logic [23:0] b_i;
  logic [23:0] a_q;
  logic [23:0] b_q;
  logic [63:0] a_tag;
  logic [63:0] b_tag;

  chn_fft a (
    .clk       (clk),
    .rst       (rst),
    .restart   (restart),
    .test_en   (1'b0),
    .in_valid  (valid & !restart),
    .in_first  (first),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_tag    (in_tag),
    .out_valid (a_valid),
    .out_first (a_first),
    .out_pos   (a_pos),
    .out_i     (a_i),
    .out_q     (a_q),
    .out_tag   (a_tag)
  );

  chn_fft b (
    .clk       (clk),
    .rst       (rst),
    .restart   (restart),
    .test_en   (1'b0),
    .in_valid  (valid),
    .in_first  (first),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_tag    (in_tag),
    .out_valid (b_valid),
    .out_first (b_first),
    .out_pos   (b_pos),
    .out_i     (b_i),
    .out_q     (b_q),
    .out_tag   (b_tag)
  );

  // Reorder buffers behind each copy
  logic        a_rd_en;
  logic        b_rd_en;
  logic        a_rd_first;
  logic        b_rd_first;
  logic [5:0]  a_rd_bin;
  logic [5:0]  b_rd_bin;
  logic [63:0] a_rd_tag;
  logic [63:0] b_rd_tag;

  chn_reorder a_reorder (
    .clk      (clk),
    .rst      (rst),
    .restart  (restart),
    .in_valid (a_valid),
    .in_first (a_first),
    .in_pos   (a_pos),
    .in_i     (a_i),
    .in_q     (a_q),
    .in_tag   (a_tag),
    .rd_en    (a_rd_en),
    .rd_first (a_rd_first),
    .rd_bin   (a_rd_bin),
    .rd_tag   (a_rd_tag),
    .rd_i     (),
    .rd_q     ()
  );

  chn_reorder b_reorder (
    .clk      (clk),
    .rst      (rst),
    .restart  (restart),
    .in_valid (b_valid),
    .in_first (b_first),
    .in_pos   (b_pos),
    .in_i     (b_i),
    .in_q     (b_q),
    .in_tag   (b_tag),
    .rd_en    (b_rd_en),
    .rd_first (b_rd_first),
    .rd_bin   (b_rd_bin),
    .rd_tag   (b_rd_tag),
    .rd_i     (),
    .rd_q     ()
  );

  // Reorder buffer registers and macro pins
  always_comb begin
    assert (a_rd_en == b_rd_en && a_rd_first == b_rd_first && a_rd_bin == b_rd_bin && a_rd_tag == b_rd_tag);
    assert (a_reorder.writing == b_reorder.writing && a_reorder.write_slot == b_reorder.write_slot);
    assert (a_reorder.read_slot == b_reorder.read_slot && a_reorder.write_now == b_reorder.write_now);
    assert (!a_reorder.write_now || (a_reorder.write_bin == b_reorder.write_bin && a_i == b_i && a_q == b_q));
  end

  // FFT outputs
  always_comb begin
    assert (a_valid == b_valid && a_first == b_first);
    assert (!a_valid || (a_pos == b_pos && a_i == b_i && a_q == b_q && a_tag == b_tag));
  end

  // Reachable differences
  always_comb begin
    cover (!a.running && a.input_pos != b.input_pos);
    cover (!a.running && a.frame_tag != b.frame_tag);
  end

  // Input stage
  // Only the position and the frame tag can differ, and only until the next frame start sets running.
  always_comb begin
    assert (a.running == b.running && a.primed == b.primed);
    assert (a.input_valid == b.input_valid && a.input_filled == b.input_filled);
    assert (!a.input_valid || a.running);
    assert (!a.input_filled || a.input_valid);
    assert (!a.running || (a.input_pos == b.input_pos && a.frame_tag == b.frame_tag));
    assert (a.input_i == b.input_i && a.input_q == b.input_q && a.out_tag == b.out_tag);
  end

  // Butterfly stage1
  always_comb begin
    assert (a.u_stage1.out_valid == b.u_stage1.out_valid && a.u_stage1.out_filled == b.u_stage1.out_filled);
    assert (!a.u_stage1.out_filled || a.u_stage1.out_valid);
    assert (!a.u_stage1.out_valid || (a.u_stage1.out_pos == b.u_stage1.out_pos && a.u_stage1.out_i == b.u_stage1.out_i && a.u_stage1.out_q == b.u_stage1.out_q));
    assert (a.u_stage1.u_line_gate.enable_latched == b.u_stage1.u_line_gate.enable_latched);
    for (int k = 0; k < 32; k++) begin
      assert (a.u_stage1.line_i[k] == b.u_stage1.line_i[k] && a.u_stage1.line_q[k] == b.u_stage1.line_q[k]);
    end
  end

  // Butterfly stage2
  always_comb begin
    assert (a.u_stage2.out_valid == b.u_stage2.out_valid && a.u_stage2.out_filled == b.u_stage2.out_filled);
    assert (!a.u_stage2.out_filled || a.u_stage2.out_valid);
    assert (!a.u_stage2.out_valid || (a.u_stage2.out_pos == b.u_stage2.out_pos && a.u_stage2.out_i == b.u_stage2.out_i && a.u_stage2.out_q == b.u_stage2.out_q));
    assert (a.u_stage2.u_line_gate.enable_latched == b.u_stage2.u_line_gate.enable_latched);
    for (int k = 0; k < 16; k++) begin
      assert (a.u_stage2.line_i[k] == b.u_stage2.line_i[k] && a.u_stage2.line_q[k] == b.u_stage2.line_q[k]);
    end
  end

  // Butterfly stage3
  always_comb begin
    assert (a.u_stage3.out_valid == b.u_stage3.out_valid && a.u_stage3.out_filled == b.u_stage3.out_filled);
    assert (!a.u_stage3.out_filled || a.u_stage3.out_valid);
    assert (!a.u_stage3.out_valid || (a.u_stage3.out_pos == b.u_stage3.out_pos && a.u_stage3.out_i == b.u_stage3.out_i && a.u_stage3.out_q == b.u_stage3.out_q));
    assert (a.u_stage3.u_line_gate.enable_latched == b.u_stage3.u_line_gate.enable_latched);
    for (int k = 0; k < 8; k++) begin
      assert (a.u_stage3.line_i[k] == b.u_stage3.line_i[k] && a.u_stage3.line_q[k] == b.u_stage3.line_q[k]);
    end
  end

  // Butterfly stage4
  always_comb begin
    assert (a.u_stage4.out_valid == b.u_stage4.out_valid && a.u_stage4.out_filled == b.u_stage4.out_filled);
    assert (!a.u_stage4.out_filled || a.u_stage4.out_valid);
    assert (!a.u_stage4.out_valid || (a.u_stage4.out_pos == b.u_stage4.out_pos && a.u_stage4.out_i == b.u_stage4.out_i && a.u_stage4.out_q == b.u_stage4.out_q));
    assert (a.u_stage4.u_line_gate.enable_latched == b.u_stage4.u_line_gate.enable_latched);
    for (int k = 0; k < 4; k++) begin
      assert (a.u_stage4.line_i[k] == b.u_stage4.line_i[k] && a.u_stage4.line_q[k] == b.u_stage4.line_q[k]);
    end
  end

  // Butterfly stage5
  always_comb begin
    assert (a.u_stage5.out_valid == b.u_stage5.out_valid && a.u_stage5.out_filled == b.u_stage5.out_filled);
    assert (!a.u_stage5.out_filled || a.u_stage5.out_valid);
    assert (!a.u_stage5.out_valid || (a.u_stage5.out_pos == b.u_stage5.out_pos && a.u_stage5.out_i == b.u_stage5.out_i && a.u_stage5.out_q == b.u_stage5.out_q));
    assert (a.u_stage5.u_line_gate.enable_latched == b.u_stage5.u_line_gate.enable_latched);
    for (int k = 0; k < 2; k++) begin
      assert (a.u_stage5.line_i[k] == b.u_stage5.line_i[k] && a.u_stage5.line_q[k] == b.u_stage5.line_q[k]);
    end
  end

  // Butterfly stage6
  always_comb begin
    assert (a.u_stage6.out_valid == b.u_stage6.out_valid && a.u_stage6.out_filled == b.u_stage6.out_filled);
    assert (!a.u_stage6.out_filled || a.u_stage6.out_valid);
    assert (!a.u_stage6.out_valid || (a.u_stage6.out_pos == b.u_stage6.out_pos && a.u_stage6.out_i == b.u_stage6.out_i && a.u_stage6.out_q == b.u_stage6.out_q));
    assert (a.u_stage6.u_line_gate.enable_latched == b.u_stage6.u_line_gate.enable_latched);
    for (int k = 0; k < 1; k++) begin
      assert (a.u_stage6.line_i[k] == b.u_stage6.line_i[k] && a.u_stage6.line_q[k] == b.u_stage6.line_q[k]);
    end
  end

  // Twiddle twiddle1
  always_comb begin
    assert (a.u_twiddle1.reduced_valid == b.u_twiddle1.reduced_valid && a.u_twiddle1.reduced_filled == b.u_twiddle1.reduced_filled);
    assert (a.u_twiddle1.compressed_valid == b.u_twiddle1.compressed_valid && a.u_twiddle1.compressed_filled == b.u_twiddle1.compressed_filled);
    assert (a.u_twiddle1.out_valid == b.u_twiddle1.out_valid && a.u_twiddle1.out_filled == b.u_twiddle1.out_filled);
    assert (!a.u_twiddle1.reduced_filled || a.u_twiddle1.reduced_valid);
    assert (!a.u_twiddle1.compressed_filled || a.u_twiddle1.compressed_valid);
    assert (!a.u_twiddle1.out_filled || a.u_twiddle1.out_valid);
    assert (!a.u_stage2.out_valid || (a.u_twiddle1.cosine_reg == b.u_twiddle1.cosine_reg && a.u_twiddle1.sine_reg == b.u_twiddle1.sine_reg));
    assert (!a.u_twiddle1.reduced_valid || (a.u_twiddle1.reduced[0] == b.u_twiddle1.reduced[0] && a.u_twiddle1.reduced[1] == b.u_twiddle1.reduced[1]));
    assert (!a.u_twiddle1.reduced_valid || a.u_twiddle1.reduced_pos == b.u_twiddle1.reduced_pos);
    assert (!a.u_twiddle1.compressed_valid || (a.u_twiddle1.high_sum[0] == b.u_twiddle1.high_sum[0] && a.u_twiddle1.high_sum[1] == b.u_twiddle1.high_sum[1]));
    assert (!a.u_twiddle1.compressed_valid || (a.u_twiddle1.high_carry[0] == b.u_twiddle1.high_carry[0] && a.u_twiddle1.high_carry[1] == b.u_twiddle1.high_carry[1]));
    assert (!a.u_twiddle1.compressed_valid || (a.u_twiddle1.low_carry[0] == b.u_twiddle1.low_carry[0] && a.u_twiddle1.low_carry[1] == b.u_twiddle1.low_carry[1]));
    assert (!a.u_twiddle1.compressed_valid || a.u_twiddle1.compressed_pos == b.u_twiddle1.compressed_pos);
    assert (!a.u_twiddle1.out_valid || (a.u_twiddle1.out_i == b.u_twiddle1.out_i && a.u_twiddle1.out_q == b.u_twiddle1.out_q && a.u_twiddle1.out_pos == b.u_twiddle1.out_pos));
  end

  // Twiddle twiddle2
  always_comb begin
    assert (a.u_twiddle2.reduced_valid == b.u_twiddle2.reduced_valid && a.u_twiddle2.reduced_filled == b.u_twiddle2.reduced_filled);
    assert (a.u_twiddle2.compressed_valid == b.u_twiddle2.compressed_valid && a.u_twiddle2.compressed_filled == b.u_twiddle2.compressed_filled);
    assert (a.u_twiddle2.out_valid == b.u_twiddle2.out_valid && a.u_twiddle2.out_filled == b.u_twiddle2.out_filled);
    assert (!a.u_twiddle2.reduced_filled || a.u_twiddle2.reduced_valid);
    assert (!a.u_twiddle2.compressed_filled || a.u_twiddle2.compressed_valid);
    assert (!a.u_twiddle2.out_filled || a.u_twiddle2.out_valid);
    assert (!a.u_stage4.out_valid || (a.u_twiddle2.cosine_reg == b.u_twiddle2.cosine_reg && a.u_twiddle2.sine_reg == b.u_twiddle2.sine_reg));
    assert (!a.u_twiddle2.reduced_valid || (a.u_twiddle2.reduced[0] == b.u_twiddle2.reduced[0] && a.u_twiddle2.reduced[1] == b.u_twiddle2.reduced[1]));
    assert (!a.u_twiddle2.reduced_valid || a.u_twiddle2.reduced_pos == b.u_twiddle2.reduced_pos);
    assert (!a.u_twiddle2.compressed_valid || (a.u_twiddle2.high_sum[0] == b.u_twiddle2.high_sum[0] && a.u_twiddle2.high_sum[1] == b.u_twiddle2.high_sum[1]));
    assert (!a.u_twiddle2.compressed_valid || (a.u_twiddle2.high_carry[0] == b.u_twiddle2.high_carry[0] && a.u_twiddle2.high_carry[1] == b.u_twiddle2.high_carry[1]));
    assert (!a.u_twiddle2.compressed_valid || (a.u_twiddle2.low_carry[0] == b.u_twiddle2.low_carry[0] && a.u_twiddle2.low_carry[1] == b.u_twiddle2.low_carry[1]));
    assert (!a.u_twiddle2.compressed_valid || a.u_twiddle2.compressed_pos == b.u_twiddle2.compressed_pos);
    assert (!a.u_twiddle2.out_valid || (a.u_twiddle2.out_i == b.u_twiddle2.out_i && a.u_twiddle2.out_q == b.u_twiddle2.out_q && a.u_twiddle2.out_pos == b.u_twiddle2.out_pos));
  end

  // Products and compressor trees, cut
  // The script replaces chn_booth_rows and chn_csa_tree by free values, because a solver cannot equate two copies
  // of a multiplier in reasonable time. Equal operands in both copies still give equal rows, so the cut only adds
  // behaviour.
  always_comb begin
    if (a.u_twiddle1.cosine_reg == b.u_twiddle1.cosine_reg && a.u_twiddle1.in_i == b.u_twiddle1.in_i) assume (a.u_twiddle1.rows_i_cosine == b.u_twiddle1.rows_i_cosine);
    if (a.u_twiddle1.sine_reg == b.u_twiddle1.sine_reg && a.u_twiddle1.in_q == b.u_twiddle1.in_q) assume (a.u_twiddle1.rows_q_sine == b.u_twiddle1.rows_q_sine);
    if (a.u_twiddle1.sine_reg == b.u_twiddle1.sine_reg && a.u_twiddle1.in_i == b.u_twiddle1.in_i) assume (a.u_twiddle1.rows_i_sine == b.u_twiddle1.rows_i_sine);
    if (a.u_twiddle1.cosine_reg == b.u_twiddle1.cosine_reg && a.u_twiddle1.in_q == b.u_twiddle1.in_q) assume (a.u_twiddle1.rows_q_cosine == b.u_twiddle1.rows_q_cosine);
    for (int c = 0; c < 2; c++) begin
      if (a.u_twiddle1.rows[c] == b.u_twiddle1.rows[c]) assume (a.u_twiddle1.partial[c] == b.u_twiddle1.partial[c]);
      if (a.u_twiddle1.reduced[c] == b.u_twiddle1.reduced[c]) assume (a.u_twiddle1.pair[c] == b.u_twiddle1.pair[c]);
    end
  end

  always_comb begin
    if (a.u_twiddle2.cosine_reg == b.u_twiddle2.cosine_reg && a.u_twiddle2.in_i == b.u_twiddle2.in_i) assume (a.u_twiddle2.rows_i_cosine == b.u_twiddle2.rows_i_cosine);
    if (a.u_twiddle2.sine_reg == b.u_twiddle2.sine_reg && a.u_twiddle2.in_q == b.u_twiddle2.in_q) assume (a.u_twiddle2.rows_q_sine == b.u_twiddle2.rows_q_sine);
    if (a.u_twiddle2.sine_reg == b.u_twiddle2.sine_reg && a.u_twiddle2.in_i == b.u_twiddle2.in_i) assume (a.u_twiddle2.rows_i_sine == b.u_twiddle2.rows_i_sine);
    if (a.u_twiddle2.cosine_reg == b.u_twiddle2.cosine_reg && a.u_twiddle2.in_q == b.u_twiddle2.in_q) assume (a.u_twiddle2.rows_q_cosine == b.u_twiddle2.rows_q_cosine);
    for (int c = 0; c < 2; c++) begin
      if (a.u_twiddle2.rows[c] == b.u_twiddle2.rows[c]) assume (a.u_twiddle2.partial[c] == b.u_twiddle2.partial[c]);
      if (a.u_twiddle2.reduced[c] == b.u_twiddle2.reduced[c]) assume (a.u_twiddle2.pair[c] == b.u_twiddle2.pair[c]);
    end
  end

endmodule

// Reorder macro, left empty
module chn_regfile_128x64 (
  input  logic        wclk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);
endmodule
