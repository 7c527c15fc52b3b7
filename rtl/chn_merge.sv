// Merge switch
module chn_merge (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        test_en,
  input  logic        rd_en,
  input  logic        rd_first,
  input  logic [5:0]  rd_bin,
  input  logic [63:0] rd_tag,
  input  logic [23:0] rd_i,
  input  logic [23:0] rd_q,
  input  logic [3:0]  scale,
  input  logic        enable,
  input  logic        map_sel,
  output logic        map_active,
  output logic        map_pending,
  input  logic        map_we,
  input  logic [6:0]  map_waddr,
  input  logic [63:0] map_wdata,
  input  logic        fifo_hold,
  input  logic        fifo_full,
  output logic        fifo_we,
  output logic [63:0] fifo_wdata,
  output logic [10:0] fifo_wtag,
  output logic        fifo_overflow,
  input  logic        overflow_clear
);

  localparam int WIDTH = 33;
  localparam int PRODUCT_ROWS = 9;
  localparam int TREE_ROWS = 2 * PRODUCT_ROWS + 1;
  localparam int SPLIT_ROWS = 6;

  // frame start
  logic map_sel_q;
  logic frame_start;
  logic frame_send;
  logic send_now;
  logic bin_send;
  logic read_set;
  logic swap;
  logic stream_break;
  logic word_lost;

  assign frame_start = rd_en & rd_first;
  assign send_now = enable & !fifo_hold;
  assign bin_send = rd_en & (rd_first ? send_now : frame_send);
  assign read_set = frame_start ? map_sel_q : map_active;
  assign swap = frame_start & (map_sel_q != map_active);

  // The select is taken one cycle after the pending flag sees it, so that a
  // map write passed by the register check lands before any swap to its set.
  assign map_pending = (map_sel != map_active) | (map_sel_q != map_active);

  always_ff @(posedge clk) begin
    if (rst) begin
      map_sel_q <= 1'b0;
      map_active <= 1'b0;
      frame_send <= 1'b0;
    end else begin
      map_sel_q <= map_sel;
      if (frame_start) begin
        map_active <= map_sel_q;
        frame_send <= send_now;
      end
    end
  end

  // map macro
  logic [63:0] map_word;

  chn_regfile_128x64 u_map (
    .wclk  (clk),
    .we    (map_we),
    .waddr (map_waddr),
    .wdata (map_wdata),
    .rclk  (clk),
    .re    (rd_en),
    .raddr ({read_set, rd_bin}),
    .rdata (map_word)
  );

  // control pipeline, indexed by cycle
  logic [5:1] valid_at;
  logic [5:1] first_at;
  logic [5:1] odd_at;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_at <= '0;
    end else begin
      valid_at <= {valid_at[4:1], bin_send};
    end
  end

  always_ff @(posedge clk) begin
    first_at <= {first_at[4:1], rd_first};
    odd_at <= {odd_at[4:1], rd_bin[0]};
  end

  // Cycle 1: scale the reorder data
  logic [3:0] shift;

  always_ff @(posedge clk) begin
    shift <= (scale > 4'd8) ? 4'd8 : scale;
  end

  // The round bit is not added here. It enters the Booth recoding of the
  // rotator as the bit below the multiplier, which adds it exactly. The
  // saturation tests are made on the unshifted value for every shift at once,
  // which keeps them off the shifter's path.
  function automatic logic [16:0] scale_value(input logic [23:0] value, input logic [3:0] amount);
    logic [24:0] shifted;
    logic [23:0] moved;
    logic [8:0]  high_set;
    logic [8:0]  high_clear;
    logic [8:0]  low_full;
    logic        above;
    logic        below;

    for (int s = 0; s <= 8; s++) begin
      moved = value >> s;
      high_set[s] = (value[22:15] & (8'hff << s)) != '0;
      high_clear[s] = (~value[22:15] & (8'hff << s)) != '0;
      low_full[s] = &moved[14:0];
    end
    shifted = 25'($signed({value, 1'b0}) >>> amount);
    above = !value[23] && (high_set[amount] || low_full[amount]);
    below = value[23] && high_clear[amount];
    if (above) begin
      return {16'h7fff, 1'b0};
    end else if (below) begin
      return {16'h8000, 1'b0};
    end else begin
      return shifted[16:0];
    end
  endfunction

  logic [15:0] scaled_i;
  logic [15:0] scaled_q;
  logic        round_i;
  logic        round_q;
  logic [15:0] phasor_i;
  logic [15:0] phasor_q;
  logic [4:0]  bin_map_at2;

  always_ff @(posedge clk) begin
    {scaled_i, round_i} <= scale_value(rd_i, shift);
    {scaled_q, round_q} <= scale_value(rd_q, shift);
    phasor_i <= map_word[15:0];
    phasor_q <= map_word[31:16];
    bin_map_at2 <= map_word[36:32];
  end

  // Cycle 2: partial products of the rotator
  logic [PRODUCT_ROWS-1:0][WIDTH-1:0] rows_i_by_i;
  logic [PRODUCT_ROWS-1:0][WIDTH-1:0] rows_q_by_q;
  logic [PRODUCT_ROWS-1:0][WIDTH-1:0] rows_i_by_q;
  logic [PRODUCT_ROWS-1:0][WIDTH-1:0] rows_q_by_i;
  logic [WIDTH-1:0]                   rounding;

  assign rounding = WIDTH'(8192);

  chn_booth_rows #(.MULTIPLIER_W(16), .MULTIPLICAND_W(16), .WIDTH(WIDTH)) u_rows_i_by_i (
    .multiplier   (scaled_i),
    .carry_in     (round_i),
    .negate       (1'b0),
    .multiplicand (phasor_i),
    .rows         (rows_i_by_i)
  );

  chn_booth_rows #(.MULTIPLIER_W(16), .MULTIPLICAND_W(16), .WIDTH(WIDTH)) u_rows_q_by_q (
    .multiplier   (scaled_q),
    .carry_in     (round_q),
    .negate       (1'b1),
    .multiplicand (phasor_q),
    .rows         (rows_q_by_q)
  );

  chn_booth_rows #(.MULTIPLIER_W(16), .MULTIPLICAND_W(16), .WIDTH(WIDTH)) u_rows_i_by_q (
    .multiplier   (scaled_i),
    .carry_in     (round_i),
    .negate       (1'b0),
    .multiplicand (phasor_q),
    .rows         (rows_i_by_q)
  );

  chn_booth_rows #(.MULTIPLIER_W(16), .MULTIPLICAND_W(16), .WIDTH(WIDTH)) u_rows_q_by_i (
    .multiplier   (scaled_q),
    .carry_in     (round_q),
    .negate       (1'b0),
    .multiplicand (phasor_i),
    .rows         (rows_q_by_i)
  );

  // order rows by weight, so that each compressor takes rows of one span
  logic [TREE_ROWS-1:0][WIDTH-1:0] ordered_i;
  logic [TREE_ROWS-1:0][WIDTH-1:0] ordered_q;

  for (genvar j = 0; j < PRODUCT_ROWS; j++) begin : weight
    assign ordered_i[2 * j] = rows_i_by_i[j];
    assign ordered_i[2 * j + 1] = rows_q_by_q[j];
    assign ordered_q[2 * j] = rows_i_by_q[j];
    assign ordered_q[2 * j + 1] = rows_q_by_i[j];
  end

  assign ordered_i[TREE_ROWS-1] = rounding;
  assign ordered_q[TREE_ROWS-1] = rounding;

  // compress the first levels
  logic [SPLIT_ROWS-1:0][WIDTH-1:0] partial_i;
  logic [SPLIT_ROWS-1:0][WIDTH-1:0] partial_q;
  logic [SPLIT_ROWS-1:0][WIDTH-1:0] partial_i_at3;
  logic [SPLIT_ROWS-1:0][WIDTH-1:0] partial_q_at3;
  logic [4:0]                       bin_map_at3;

  chn_csa_tree #(.ROWS_IN(TREE_ROWS), .ROWS_OUT(SPLIT_ROWS), .WIDTH(WIDTH)) u_tree_i_first (
    .rows_in  (ordered_i),
    .rows_out (partial_i)
  );

  chn_csa_tree #(.ROWS_IN(TREE_ROWS), .ROWS_OUT(SPLIT_ROWS), .WIDTH(WIDTH)) u_tree_q_first (
    .rows_in  (ordered_q),
    .rows_out (partial_q)
  );

  always_ff @(posedge clk) begin
    partial_i_at3 <= partial_i;
    partial_q_at3 <= partial_q;
    bin_map_at3 <= bin_map_at2;
  end

  // Cycle 3: compress to two rows
  logic [1:0][WIDTH-1:0] pair_rows_i;
  logic [1:0][WIDTH-1:0] pair_rows_q;
  logic [1:0][WIDTH-1:0] pair_rows_i_at4;
  logic [1:0][WIDTH-1:0] pair_rows_q_at4;
  logic [4:0]            bin_map_at4;

  chn_csa_tree #(.ROWS_IN(SPLIT_ROWS), .ROWS_OUT(2), .WIDTH(WIDTH)) u_tree_i_last (
    .rows_in  (partial_i_at3),
    .rows_out (pair_rows_i)
  );

  chn_csa_tree #(.ROWS_IN(SPLIT_ROWS), .ROWS_OUT(2), .WIDTH(WIDTH)) u_tree_q_last (
    .rows_in  (partial_q_at3),
    .rows_out (pair_rows_q)
  );

  always_ff @(posedge clk) begin
    pair_rows_i_at4 <= pair_rows_i;
    pair_rows_q_at4 <= pair_rows_q;
    bin_map_at4 <= bin_map_at3;
  end

  // Cycle 4: add, drop 14 bits and saturate
  function automatic logic [15:0] finish_value(input logic [WIDTH-1:0] sum);
    logic [18:0] kept;

    kept = sum[WIDTH-1:14];
    if (kept[18:15] == {4{kept[15]}}) begin
      return kept[15:0];
    end else if (kept[18]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  logic [WIDTH-1:0] sum_i;
  logic [WIDTH-1:0] sum_q;
  logic [15:0]      rotated_i;
  logic [15:0]      rotated_q;
  logic [4:0]       bin_map_at5;

  chn_prefix_adder #(.WIDTH(WIDTH)) u_add_i (
    .a   (pair_rows_i_at4[0]),
    .b   (pair_rows_i_at4[1]),
    .sum (sum_i)
  );

  chn_prefix_adder #(.WIDTH(WIDTH)) u_add_q (
    .a   (pair_rows_q_at4[0]),
    .b   (pair_rows_q_at4[1]),
    .sum (sum_q)
  );

  always_ff @(posedge clk) begin
    rotated_i <= finish_value(sum_i);
    rotated_q <= finish_value(sum_q);
    bin_map_at5 <= bin_map_at4;
  end

  // Cycle 5: hold the even bin, which pairs with the odd bin a cycle later
  logic [15:0] even_i;
  logic [15:0] even_q;
  logic [4:0]  even_map;

  always_ff @(posedge clk) begin
    even_i <= rotated_i;
    even_q <= rotated_q;
    even_map <= bin_map_at5;
  end

  // descriptor of the frame, loaded at its first bin
  logic        descriptor_clk;
  logic [63:0] frame_tag;
  logic        frame_break;

  chn_clock_gate u_descriptor_gate (
    .clk     (clk),
    .en      (frame_start),
    .test_en (test_en),
    .gclk    (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    frame_tag <= rd_tag;
    frame_break <= stream_break | swap;
  end

  // FIFO write
  logic descriptor_write;
  logic pair_write;
  logic write_strobe;
  logic write_lost;

  assign descriptor_write = valid_at[5] & first_at[5];
  assign pair_write = valid_at[5] & odd_at[5];

  // Skip the rest of a frame once one of its words is lost, so that a frame
  // reaches the FIFO whole or not at all and the writer resumes at a descriptor.
  assign write_strobe = descriptor_write | (pair_write & !word_lost);
  assign write_lost = write_strobe & (fifo_full | fifo_hold);
  assign fifo_we = write_strobe & !fifo_full & !fifo_hold;

  always_comb begin
    if (descriptor_write) begin
      fifo_wdata = {frame_tag[62:31], 1'b0, frame_tag[30:0]};
      fifo_wtag = {1'b1, frame_tag[63], frame_break | word_lost, 8'b0};
    end else begin
      fifo_wdata = {even_i, even_q, rotated_i, rotated_q};
      fifo_wtag = {1'b0, even_map[4], even_map[3:0], bin_map_at5[4], bin_map_at5[3:0]};
    end
  end

  // A restart marks the next frame that starts after it, because frames that
  // started before it came from complete blocks of the old stream. A lost word
  // marks the next descriptor written.
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_break <= 1'b1;
      word_lost <= 1'b0;
      fifo_overflow <= 1'b0;
    end else begin
      if (restart) begin
        stream_break <= 1'b1;
      end else if (frame_start) begin
        stream_break <= !send_now;
      end
      if (write_lost) begin
        word_lost <= 1'b1;
      end else if (descriptor_write) begin
        word_lost <= 1'b0;
      end
      if (write_strobe & fifo_full & !fifo_hold) begin
        fifo_overflow <= 1'b1;
      end else if (overflow_clear) begin
        fifo_overflow <= 1'b0;
      end
    end
  end

  // Check merge latency
  logic [6:1] sent_even;
  logic [5:1] sent_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_even <= '0;
      sent_odd <= '0;
    end else begin
      sent_even <= {sent_even[5:1], bin_send & !rd_bin[0]};
      sent_odd <= {sent_odd[4:1], bin_send & rd_bin[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (pair_write == sent_even[6]);
      assert (pair_write == sent_odd[5]);
    end
  end

endmodule
