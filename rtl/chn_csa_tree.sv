// Carry-save adder tree
module chn_csa_tree #(
  parameter int ROWS_IN  = 9,
  parameter int ROWS_OUT = 2,
  parameter int WIDTH    = 33
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  // count rows after each level of 3:2 compressors
  function automatic int rows_at(int level);
    int rows;
    rows = ROWS_IN;
    for (int l = 0; l < level; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > ROWS_OUT) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic int offset_of(int level);
    int offset;
    offset = 0;
    for (int l = 0; l < level; l++) begin
      offset += rows_at(l);
    end
    return offset;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LAST = offset_of(LEVELS);
  localparam int NODES = LAST + ROWS_OUT;

  // Level l keeps its rows at node[offset_of(l) +: rows_at(l)].
  logic [NODES-1:0][WIDTH-1:0] node;

  assign node[ROWS_IN-1:0] = rows_in;

  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int IN = offset_of(l);
    localparam int OUT = offset_of(l + 1);
    localparam int GROUPS = rows_at(l) / 3;
    localparam int PASS = rows_at(l) - 3 * GROUPS;

    // compress each group of three rows to two
    for (genvar g = 0; g < GROUPS; g++) begin : group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] half;

      assign a = node[IN + 3 * g];
      assign b = node[IN + 3 * g + 1];
      assign c = node[IN + 3 * g + 2];
      assign half = a ^ b;
      assign node[OUT + 2 * g] = half ^ c;
      assign node[OUT + 2 * g + 1] = ((a & b) | (half & c)) << 1;
    end

    // pass the remaining rows on
    for (genvar r = 0; r < PASS; r++) begin : pass
      assign node[OUT + 2 * GROUPS + r] = node[IN + 3 * GROUPS + r];
    end
  end

  assign rows_out = node[LAST +: ROWS_OUT];

endmodule
