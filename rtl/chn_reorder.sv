// Reorder buffer
module chn_reorder (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [5:0]  in_pos,
  input  logic [23:0] in_i,
  input  logic [23:0] in_q,
  input  logic [63:0] in_tag,
  output logic        rd_en,
  output logic        rd_first,
  output logic [5:0]  rd_bin,
  output logic [63:0] rd_tag,
  output logic [23:0] rd_i,
  output logic [23:0] rd_q
);

  // write side
  logic       writing;
  logic       write_slot;
  logic       write_now;
  logic       frame_done;
  logic [5:0] write_bin;

  assign write_now = in_valid & !restart & (in_first | writing);
  assign frame_done = write_now & (in_pos == 6'd63);
  assign write_bin = {in_pos[0], in_pos[1], in_pos[2], in_pos[3], in_pos[4], in_pos[5]};

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      writing <= 1'b0;
    end else if (write_now) begin
      writing <= !frame_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
    end else if (frame_done) begin
      write_slot <= !write_slot;
    end
  end

  // The next frame's first bin comes no earlier than the first read of this
  // frame, so one register holds the tag until rd_first.
  always_ff @(posedge clk) begin
    if (write_now & in_first) begin
      rd_tag <= in_tag;
    end
  end

  // read side
  logic read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= 1'b0;
      rd_first <= 1'b0;
      rd_bin <= '0;
      read_slot <= 1'b0;
    end else if (frame_done) begin
      rd_en <= 1'b1;
      rd_first <= 1'b1;
      rd_bin <= '0;
      read_slot <= write_slot;
    end else begin
      rd_first <= 1'b0;
      if (rd_bin == 6'd63) begin
        rd_en <= 1'b0;
      end
      if (rd_en) begin
        rd_bin <= rd_bin + 6'd1;
      end
    end
  end

  // frame buffer
  logic [63:0] read_word;

  chn_regfile_128x64 u_buffer (
    .wclk  (clk),
    .we    (write_now),
    .waddr ({write_slot, write_bin}),
    .wdata ({16'd0, in_i, in_q}),
    .rclk  (clk),
    .re    (rd_en),
    .raddr ({read_slot, rd_bin}),
    .rdata (read_word)
  );

  assign rd_i = read_word[47:24];
  assign rd_q = read_word[23:0];

  // Check that a frame completes only as the previous read ends, so that the
  // slot being read is never the slot being written
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!frame_done || !rd_en || rd_bin == 6'd63);
      assert (!write_now || !rd_en || write_slot != read_slot);
    end
  end

endmodule
