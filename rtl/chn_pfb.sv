// Polyphase filter
module chn_pfb #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        test_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [5:0]  in_branch,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,
  input  logic [63:0] in_tag,
  output logic        accept_ok,
  input  logic        coef_sel,
  output logic        coef_active,
  output logic        coef_pending,
  input  logic        coef_we,
  input  logic [6:0]  coef_waddr,
  input  logic [63:0] coef_wdata,
  output logic        pfb_valid,
  output logic        pfb_first,
  output logic [17:0] pfb_i,
  output logic [17:0] pfb_q,
  output logic [63:0] pfb_tag
);

  localparam int COEF_W = (TAPS == 5) ? 12 : 16;
  localparam int SHIFT = (TAPS == 5) ? 9 : 13;
  localparam int SUM_W = 14 + COEF_W + 2;
  localparam int HISTORY_W = 14 * (TAPS - 1);
  localparam int PRODUCT_ROWS = 8;
  localparam int TREE_ROWS = TAPS * PRODUCT_ROWS + 1;
  localparam int SPLIT_ROWS = (TAPS == 3) ? 6 : (TAPS == 4) ? 7 : 9;
  localparam int KEPT_W = SUM_W - SHIFT;

  // history sweep after reset and restart
  logic       sweep_active;
  logic [5:0] sweep_address;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 6'd1;
      if (sweep_address == 6'd63) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign accept_ok = !sweep_active;

  // coefficient set, swapped at the first sample of a block
  logic coef_sel_q;
  logic block_start;
  logic read_set;

  assign block_start = in_valid & in_first;
  assign read_set = block_start ? coef_sel_q : coef_active;

  // The select is taken one cycle after the pending flag sees it, so that a
  // coefficient write passed by the register check lands before any swap to its set.
  assign coef_pending = (coef_sel != coef_active) | (coef_sel_q != coef_active);

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_sel_q <= 1'b0;
      coef_active <= 1'b0;
    end else begin
      coef_sel_q <= coef_sel;
      if (block_start) begin
        coef_active <= coef_sel_q;
      end
    end
  end

  // count blocks after the sweep, whose first TAPS - 1 have no full history
  logic [2:0] blocks_seen;
  logic       block_ready;
  logic       history_full;

  assign history_full = (blocks_seen == 3'(TAPS - 1));

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      blocks_seen <= '0;
      block_ready <= 1'b0;
    end else if (block_start) begin
      block_ready <= history_full;
      if (!history_full) begin
        blocks_seen <= blocks_seen + 3'd1;
      end
    end
  end

  // tag of the block
  logic tag_clk;

  chn_clock_gate u_tag_gate (
    .clk     (clk),
    .en      (block_start),
    .test_en (test_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    pfb_tag <= in_tag;
  end

  // Cycle A: read history and coefficients
  logic [63:0] history_i_word;
  logic [63:0] history_q_word;
  logic [63:0] coef_word;
  logic        history_we;
  logic [5:0]  history_waddr;
  logic [63:0] history_i_wdata;
  logic [63:0] history_q_wdata;

  chn_regfile_64x64 u_history_i (
    .wclk  (clk),
    .we    (history_we),
    .waddr (history_waddr),
    .wdata (history_i_wdata),
    .rclk  (clk),
    .re    (in_valid),
    .raddr (in_branch),
    .rdata (history_i_word)
  );

  chn_regfile_64x64 u_history_q (
    .wclk  (clk),
    .we    (history_we),
    .waddr (history_waddr),
    .wdata (history_q_wdata),
    .rclk  (clk),
    .re    (in_valid),
    .raddr (in_branch),
    .rdata (history_q_word)
  );

  chn_regfile_128x64 u_coef (
    .wclk  (clk),
    .we    (coef_we),
    .waddr (coef_waddr),
    .wdata (coef_wdata),
    .rclk  (clk),
    .re    (in_valid),
    .raddr ({read_set, in_branch}),
    .rdata (coef_word)
  );

  // control pipeline, indexed by cycle after A
  logic [5:1] valid_at;
  logic [2:1] write_at;
  logic [5:1] first_at;
  logic [5:0] branch_b;
  logic [5:0] branch_c;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      valid_at <= '0;
      write_at <= '0;
      first_at <= '0;
    end else begin
      valid_at <= {valid_at[4:1], in_valid & (in_first ? history_full : block_ready)};
      write_at <= {write_at[1], in_valid};
      first_at <= {first_at[4:1], block_start};
    end
  end

  always_ff @(posedge clk) begin
    branch_b <= in_branch;
    branch_c <= branch_b;
  end

  // Cycle B: carry the sample along to meet the macro data
  logic [13:0]          sample_i_b;
  logic [13:0]          sample_q_b;
  logic [13:0]          sample_i_c;
  logic [13:0]          sample_q_c;
  logic [HISTORY_W-1:0] history_i_c;
  logic [HISTORY_W-1:0] history_q_c;
  logic [TAPS*COEF_W-1:0] coef_c;

  always_ff @(posedge clk) begin
    sample_i_b <= in_i;
    sample_q_b <= in_q;
    sample_i_c <= sample_i_b;
    sample_q_c <= sample_q_b;
    history_i_c <= history_i_word[HISTORY_W-1:0];
    history_q_c <= history_q_word[HISTORY_W-1:0];
    coef_c <= coef_word[TAPS*COEF_W-1:0];
  end

  // Cycle C: write the shifted history back, or zeros during the sweep
  always_comb begin
    if (sweep_active) begin
      history_we = 1'b1;
      history_waddr = sweep_address;
      history_i_wdata = '0;
      history_q_wdata = '0;
    end else begin
      history_we = write_at[2];
      history_waddr = branch_c;
      history_i_wdata = 64'({history_i_c[HISTORY_W-15:0], sample_i_c});
      history_q_wdata = 64'({history_q_c[HISTORY_W-15:0], sample_q_c});
    end
  end

  // gather the samples of every tap, newest first
  logic [TAPS-1:0][13:0] taps_i;
  logic [TAPS-1:0][13:0] taps_q;

  assign taps_i = {history_i_c, sample_i_c};
  assign taps_q = {history_q_c, sample_q_c};

  // partial products of every tap
  logic [TAPS-1:0][PRODUCT_ROWS-1:0][SUM_W-1:0] rows_i;
  logic [TAPS-1:0][PRODUCT_ROWS-1:0][SUM_W-1:0] rows_q;
  logic [SUM_W-1:0]                             rounding;

  assign rounding = SUM_W'(1) << (SHIFT - 1);

  for (genvar t = 0; t < TAPS; t++) begin : tap
    chn_booth_rows #(.MULTIPLIER_W(14), .MULTIPLICAND_W(COEF_W), .WIDTH(SUM_W)) u_rows_i (
      .multiplier   (taps_i[t]),
      .carry_in     (1'b0),
      .negate       (1'b0),
      .multiplicand (coef_c[COEF_W*t +: COEF_W]),
      .rows         (rows_i[t])
    );

    chn_booth_rows #(.MULTIPLIER_W(14), .MULTIPLICAND_W(COEF_W), .WIDTH(SUM_W)) u_rows_q (
      .multiplier   (taps_q[t]),
      .carry_in     (1'b0),
      .negate       (1'b0),
      .multiplicand (coef_c[COEF_W*t +: COEF_W]),
      .rows         (rows_q[t])
    );
  end

  // order rows by weight, so that each compressor takes rows of one span
  logic [TREE_ROWS-1:0][SUM_W-1:0] ordered_i;
  logic [TREE_ROWS-1:0][SUM_W-1:0] ordered_q;

  for (genvar j = 0; j < PRODUCT_ROWS; j++) begin : weight
    for (genvar t = 0; t < TAPS; t++) begin : tap_row
      assign ordered_i[j * TAPS + t] = rows_i[t][j];
      assign ordered_q[j * TAPS + t] = rows_q[t][j];
    end
  end

  assign ordered_i[TREE_ROWS-1] = rounding;
  assign ordered_q[TREE_ROWS-1] = rounding;

  // compress the first levels
  logic [SPLIT_ROWS-1:0][SUM_W-1:0] partial_i;
  logic [SPLIT_ROWS-1:0][SUM_W-1:0] partial_q;
  logic [SPLIT_ROWS-1:0][SUM_W-1:0] partial_i_d;
  logic [SPLIT_ROWS-1:0][SUM_W-1:0] partial_q_d;

  chn_csa_tree #(.ROWS_IN(TREE_ROWS), .ROWS_OUT(SPLIT_ROWS), .WIDTH(SUM_W)) u_tree_i_first (
    .rows_in  (ordered_i),
    .rows_out (partial_i)
  );

  chn_csa_tree #(.ROWS_IN(TREE_ROWS), .ROWS_OUT(SPLIT_ROWS), .WIDTH(SUM_W)) u_tree_q_first (
    .rows_in  (ordered_q),
    .rows_out (partial_q)
  );

  always_ff @(posedge clk) begin
    partial_i_d <= partial_i;
    partial_q_d <= partial_q;
  end

  // Cycle D: compress to two rows
  logic [1:0][SUM_W-1:0] pair_i;
  logic [1:0][SUM_W-1:0] pair_q;
  logic [1:0][SUM_W-1:0] pair_i_e;
  logic [1:0][SUM_W-1:0] pair_q_e;

  chn_csa_tree #(.ROWS_IN(SPLIT_ROWS), .ROWS_OUT(2), .WIDTH(SUM_W)) u_tree_i_last (
    .rows_in  (partial_i_d),
    .rows_out (pair_i)
  );

  chn_csa_tree #(.ROWS_IN(SPLIT_ROWS), .ROWS_OUT(2), .WIDTH(SUM_W)) u_tree_q_last (
    .rows_in  (partial_q_d),
    .rows_out (pair_q)
  );

  always_ff @(posedge clk) begin
    pair_i_e <= pair_i;
    pair_q_e <= pair_q;
  end

  // Cycle E: add, drop SHIFT bits and saturate to 18
  function automatic logic [17:0] finish_value(input logic [SUM_W-1:0] sum);
    logic [KEPT_W-1:0] kept;

    kept = sum[SUM_W-1:SHIFT];
    if (kept[KEPT_W-1:17] == {(KEPT_W - 17){kept[17]}}) begin
      return kept[17:0];
    end else if (kept[KEPT_W-1]) begin
      return 18'h20000;
    end else begin
      return 18'h1ffff;
    end
  endfunction

  logic [SUM_W-1:0] sum_i;
  logic [SUM_W-1:0] sum_q;

  chn_prefix_adder #(.WIDTH(SUM_W)) u_add_i (
    .a   (pair_i_e[0]),
    .b   (pair_i_e[1]),
    .sum (sum_i)
  );

  chn_prefix_adder #(.WIDTH(SUM_W)) u_add_q (
    .a   (pair_q_e[0]),
    .b   (pair_q_e[1]),
    .sum (sum_q)
  );

  always_ff @(posedge clk) begin
    pfb_i <= finish_value(sum_i);
    pfb_q <= finish_value(sum_q);
  end

  // The output is held back in the restart cycle itself, so that nothing of
  // the dropped block reaches a transform that is being cleared.
  assign pfb_valid = valid_at[5] & !restart;
  assign pfb_first = first_at[5];

endmodule
